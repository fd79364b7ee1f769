# Partition timing model

source flow/lac_pipe/setup.tcl
source flow/platform.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# Load one corner only, because a second corner in the session gives every view the slow clock-to-output
read_db $::env(PIPE_DB)
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Drop the port driver and the derates from the partition's constraints.
# write_timing_model counts the clock driver into every arc, and the top derates the model's arcs itself.
set source_file [open constraints/lac_pipe_func.sdc]
set model_sdc $views/lac_pipe_model_$corner.sdc
set model_file [open $model_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    puts $model_file $line
  }
}
close $source_file
close $model_file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Free scan_en so that the model keeps the shift arcs
unset_case_analysis [get_ports scan_en]

# Time with the routed wires, or with the kit's estimates before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Record the mean clock arrival at the registers at this corner, which the top's tree allows for
set insertion_file [open $views/lac_pipe_insertion_$corner.txt w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

write_timing_model -library_name lac_pipe_$corner -cell_name lac_pipe $views/lac_pipe_$corner.lib
puts "timing_model: wrote $views/lac_pipe_$corner.lib"
