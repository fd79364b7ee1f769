# Detailed routing stage

source flow/$::env(BLOCK)/setup.tcl
source flow/platform.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_1_global.odb

# Route every net on the global route's guides, in at most 32 passes. The partition's route
# of run r32 reached 2 markers at pass 26 and held them through pass 53 (two hours), while
# the routes of runs r27 and r28 converged in 14 and 10 passes. The partition's ECO routes
# every signal net again anyway, and the stage's marker count is the bar that the ECO's
# route must meet, so markers left here are reported and never hidden.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log -verbose 1 -droute_end_iter 32
write_db $build/5_route.odb
