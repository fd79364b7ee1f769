# Flat timing of both levels

set corner $::env(CORNER)
set pipe_out $::env(PIPE_OUT)
set top_out $::env(TOP_OUT)
set out $::env(FLAT_OUT)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
set sdc constraints/orache_lac_$mode.sdc
file mkdir $out
puts "flat_timing: corner $corner, mode $mode, partition from $pipe_out, top from $top_out"

# Take Vt flavours and macros of both levels, with SLVT from the ECOs
source flow/lac_pipe/setup.tcl
set pipe_vts $vt_list
set pipe_macros $macro_names
source flow/orache_lac/setup.tcl
set vt_list [lsort -unique [concat $vt_list $pipe_vts SLVT]]
set macro_names [lsort -unique [concat $macro_names $pipe_macros]]
source flow/platform.tcl

# Check every input first
set libs [concat [corner_libs $corner] $macro_libs]
set netlists [list $pipe_out/layout/final.v $top_out/layout/final.v]
set pipe_spef $pipe_out/parasitics/$corner.spef
set top_spef $top_out/parasitics/$corner.spef
set missing {}
foreach path [concat $libs $netlists $pipe_spef $top_spef $sdc] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  error "missing input files: [join $missing {, }]"
}

# Read cell and SRAM views
foreach lib $libs {
  read_liberty $lib
}

# Link the top with the partition netlist
foreach netlist $netlists {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design orache_lac

# Stop on an unlinked instance. Tap cells have no view and no pins in the netlist and pass.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
  $pins finish
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty or netlist view: [join [lrange $unlinked 0 9] {, }]"
}

# Find the partition copies
set pipes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ne "lac_pipe"} {
    continue
  }
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is linked to a lac_pipe view, not to the partition netlist"
  }
  lappend pipes [get_full_name $instance]
}
if {![llength $pipes]} {
  error "orache_lac holds no lac_pipe instance"
}
puts "flat_timing: [sta::network_leaf_instance_count] leaf instances, partition copies [join $pipes { }]"

# Read each SPEF with its own divider
proc read_parasitics {} {
  global top_spef pipe_spef pipes
  set files [list $top_spef {}]
  foreach pipe $pipes {
    lappend files $pipe_spef $pipe
  }
  foreach {file path} $files {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $channel
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
  sta::set_path_divider /
}

# Read every SPEF before the first timing query. OpenSTA joins the two halves of a
# boundary net only then, and a partition SPEF read later leaves the top's driver
# without the partition's wire and load pin.
puts "flat_timing: reading parasitics"
read_parasitics

# Read the top constraints as sign-off does
set ::clock_tree_built 1
puts "flat_timing: reading $sdc"
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Set the sign-off derates again, to keep them whatever the SDC holds
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro $macro_names {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Read the parasitics again, because the nets that the SDC already timed keep their old loads
read_parasitics

# Stop on a loaded net without parasitics. Unread SRAM outputs and dummy clock loads drive nothing and pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]
    || ![regexp {unannotated drivers\.?\n(.*)Found \d+ partially} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
set loaded {}
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin_error pin [string map {\\ {}} $name]]
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
puts "flat_timing: $unannotated_count unannotated drivers, [llength $loaded] of them loaded, $partial_count partly annotated"
if {[llength $loaded] || $partial_count > 0} {
  error "the SPEF files leave [llength $loaded] loaded nets and $partial_count partial nets without parasitics: [join [lrange $loaded 0 9] {, }]"
}

# Report the whole design
set_cmd_units -time ns -capacitance fF
set side $::env(SIDE)
if {$side ni {max min}} {
  error "SIDE is $side, not max or min"
}
puts "flat_timing: timing the $side paths"
set report_file $out/paths.rpt
report_worst_slack -$side -digits 4
report_worst_slack -$side -digits 4 > $report_file
report_tns -digits 4 >> $report_file
report_checks -path_delay $side -group_path_count 50 -format end >> $report_file
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report_file
set summary [open $out/summary.tsv w]
puts $summary "design\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"

# Arrival, required time and slack of the worst transition at a leaf pin, or INF
proc leaf_timing {pin side} {
  set worst {INF INF INF}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${side}_$edge]
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $slack] || ![string is double -strict $arrival] || abs($slack) > 1e6} {
      continue
    }
    if {[lindex $worst 2] eq "INF" || $slack < [lindex $worst 2]} {
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      set worst [list [format %.6f $arrival] [format %.6f $required] [format %.6f $slack]]
    }
  }
  return $worst
}

# Time each port bit of each copy. A hierarchical pin has no slack of its own, and
# every path through it reaches a leaf load on its far side, which stands in for it.
# The partition's side of the boundary is its port buffer: the load inside for an
# input and the driver inside for an output.
set port_file [open $out/ports.tsv w]
set boundary_file [open $out/boundary.tsv w]
puts $boundary_file [join {instance port direction pin arrival_ns required_ns slack_ns} "\t"]
set clock_pins {}
foreach pipe $pipes {
  puts "flat_timing: ports of $pipe"
  set port_pins {input {} output {}}
  foreach pin [get_pins $pipe/*] {
    set direction [sta::pin_direction $pin]
    set worst INF
    set clocked 0
    set inner {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {!([$other is_leaf] || [$other is_top_level_port])} {
        continue
      }
      set inside [string match $pipe/* [get_full_name $other]]

      # Keep the port buffer inside
      if {$inside && [$other is_leaf] && [$other is_load] == ($direction eq "input")} {
        set timing [leaf_timing $other $side]
        if {![llength $inner] || ([lindex $timing 2] ne "INF"
            && ([lindex $inner 3] eq "INF" || [lindex $timing 2] < [lindex $inner 3]))} {
          set inner [concat [list [get_full_name $other]] $timing]
        }
        if {[sta::is_clock $other]} {
          dict set clock_pins $pipe $other
        }
      }

      if {![$other is_load] || $inside != ($direction eq "input")} {
        continue
      }
      if {[sta::is_clock $other]} {
        set clocked 1
      }
      set slack [get_property $other slack_$side]
      if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    $pins finish

    # Leave out the clock pin
    if {$clocked} {
      continue
    }
    dict lappend port_pins $direction $pin
    set port [get_property $pin lib_pin_name]
    puts $port_file [join [list $pipe $port $direction $worst] "\t"]
    if {![llength $inner]} {
      set inner {- INF INF INF}
    }
    puts $boundary_file [join [concat [list $pipe $port $direction] $inner] "\t"]
  }

  # Report the worst path in and out
  foreach direction {input output} {
    set through [dict get $port_pins $direction]
    if {![llength $through]} {
      continue
    }
    set ends [find_timing_paths -through $through -path_delay $side]
    set worst INF
    if {[llength $ends]} {
      set worst [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    puts $summary "$pipe $direction\t$worst"
    puts "flat_timing: $pipe ${direction}s, worst $side slack $worst ns"
    report_checks -through $through -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report_file
  }
}
close $port_file
close $boundary_file
close $summary

# Sort register clock pins by level, the top's own registers under its name
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level orache_lac
  foreach pipe $pipes {
    if {[string match $pipe/* $name]} {
      set level $pipe
      break
    }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "register clock pin $name has no clock arrival"
  }
  dict lappend arrivals $level [list $name $early $late]
}

# Record each level's mean register clock arrival, the register nearest it as port
# budgets count it, and the early and late arrival at each partition's clock pin
set clock_file [open $out/clocks.tsv w]
puts $clock_file [join {level registers mean_ns reference reference_early_ns reference_late_ns clock_pin clock_pin_early_ns clock_pin_late_ns} "\t"]
foreach level [concat orache_lac $pipes] {
  if {![dict exists $arrivals $level]} {
    error "$level has no registers on a clock"
  }
  set registers [dict get $arrivals $level]
  set total 0.0
  foreach register $registers {
    lassign $register name early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  set mean [expr {$total / [llength $registers]}]
  set nearest {}
  foreach register [lsort -index 0 $registers] {
    lassign $register name early late
    set offset [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {![llength $nearest] || $offset < [lindex $nearest 0]} {
      set nearest [list $offset $name $early $late]
    }
  }
  set row [list $level [llength $registers] [format %.4f $mean] [lindex $nearest 1] \
    [format %.4f [lindex $nearest 2]] [format %.4f [lindex $nearest 3]]]
  if {$level eq "orache_lac"} {
    lappend row - - -
  } elseif {![dict exists $clock_pins $level]} {
    error "$level/clk reaches no clock buffer inside"
  } else {
    set pin [dict get $clock_pins $level]
    lappend row [get_full_name $pin] [format %.4f [get_property $pin arrival_min_rise]] \
      [format %.4f [get_property $pin arrival_max_rise]]
  }
  puts $clock_file [join $row "\t"]
  puts "flat_timing: $level mean register clock arrival [format %.4f $mean] ns over [llength $registers] registers"
}
close $clock_file
puts "flat_timing: wrote $out/ports.tsv, $out/boundary.tsv, $out/clocks.tsv, $out/summary.tsv and $report_file"
