# Partition timing model

source flow/lac_pipe/setup.tcl

# Read the SLVT views too, because the ECO may swap cells to SLVT
lappend vt_list SLVT
source flow/platform.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# Load one corner only, because a second corner in the session gives every view the slow clock-to-output
read_db $::env(PIPE_DB)
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Drop the port driver, the port loads and the derates from the partition's constraints.
# write_timing_model counts the clock driver into every arc, and it adds the port load to
# the load of every output table, which made the SS model of run r27 34 to 66 ps slower
# than the routed partition at its outputs. The top derates the model's arcs itself.
set source_file [open constraints/lac_pipe_func.sdc]
set model_sdc $views/lac_pipe_model_$corner.sdc
set model_file [open $model_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_timing_derate)} $line]} {
    puts $model_file $line
  }
}
close $source_file
close $model_file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Time with the routed wires, or with the kit's estimates before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/views/parasitics.tcl

  # Time from the written SPEF, as sign-off and flat timing do. The extractor's parasitics
  # timed in place gave the tree 145 ps of insertion at SS where the same parasitics read
  # back from SPEF give 236 ps, and the top balanced to the smaller figure (run r13).
  write_spef $views/lac_pipe_model_$corner.spef
  read_spef $views/lac_pipe_model_$corner.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Refuse a model whose own functional timing misses by more than the floor, or can't be read.
# The floor leaves room for the partition's listed misses inside the block (up to 61 ps of
# hold before the ECO, run r20), but not for a wrong mode or lost constraints, which missed
# by 779 ps with scan_en free.
set slack_floor {max -100.0 min -100.0}
foreach side {max min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "timing_model: no $side slack at $corner ($slack)"
    exit 1
  }
  puts [format "timing_model: %s slack %.1f ps at %s" $side $slack $corner]
  if {$slack < [dict get $slack_floor $side]} {
    puts "timing_model: $side slack [format %.1f $slack] ps at $corner is below [dict get $slack_floor $side] ps"
    exit 1
  }
}

# Record the mean clock arrival at the registers at this corner, which the top's tree allows for
set insertion_file [open $views/lac_pipe_insertion_$corner.txt w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

write_timing_model -library_name lac_pipe_$corner -cell_name lac_pipe $views/lac_pipe_$corner.lib
puts "timing_model: wrote $views/lac_pipe_$corner.lib"
