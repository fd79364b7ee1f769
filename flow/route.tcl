# Global routing stage

source flow/$::env(BLOCK)/setup.tcl
source flow/platform.tcl
source flow/fences.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Repair slew and load this share under the limits, so that extracted wires stay inside them
if {![info exists slew_margin]} {
  set slew_margin 0
}

# Hold repair may add buffers up to this share of the cells, the tool's default unless set
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_db $build/4_cts.odb
set known_cells [cell_names]

# Slow corner for setup, fast corner for hold, with the tree in place
define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Block's own routing settings
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}

# Global route with every layer derated, failing on any overflow
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates, and route again only the nets that moved
if {![info exists route_repair]} {
  set route_repair 1
}
if {$route_repair} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  settle_fences $known_cells
  detailed_placement -max_displacement {30 90}
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/5_route_congestion_incremental.rpt
}
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $build/5_global_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/5_1_global.odb
