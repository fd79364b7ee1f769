# Full route over the repaired database

source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/eco.tcl
if {$slvt_swap} {
  lappend vt_list SLVT
}
source flow/platform.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set start_time [clock seconds]

# Let the router check every wire, the kept ones among them. The ECO and the rounds route
# their new nets among fixed kept wires, and the router does not report what they break. In
# run r36 it laid a new M4 segment on a fixed wire of another net in the partition, and left an
# M3 corner-spacing fault in the top's spine after the ECO, both without a marker. Sign-off found
# them, and this pass on a copy removed the partition's short in 6 passes. The pass runs even
# when neither round changed the database, because the ECO's routes need it too.
read_db $build/5_repair_2.odb
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
file delete -force $build/5_repair_route_drc.rpt
detailed_route -output_drc $build/5_repair_route_drc.rpt -output_maze $build/5_repair_route_maze.log -verbose 1 -droute_end_iter 8

# Stop on any marker left, or on a missing report
if {![file exists $build/5_repair_route_drc.rpt]} {
  puts "repair_route: no router report $build/5_repair_route_drc.rpt"
  exit 1
}
set file [open $build/5_repair_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$markers > 0} {
  write_db $build/5_repair_route_failed.odb
  puts "repair_route: $markers router violations, database kept as $build/5_repair_route_failed.odb"
  exit 1
}
write_db $build/5_repair.odb
puts [format "repair_route: 0 router violations, wrote %s in %.1f min" $build/5_repair.odb [expr {([clock seconds] - $start_time) / 60.0}]]
