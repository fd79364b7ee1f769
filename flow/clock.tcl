# Clock tree stage

source flow/$::env(BLOCK)/setup.tcl
source flow/platform.tcl
source flow/fences.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Hold repair may add buffers up to this share of the cells, the tool's default unless set
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_db $build/3_place.odb
set known_cells [cell_names]
set block [ord::get_db_block]

# Slow corner for setup, fast corner for hold
define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_sdc constraints/${design}_func.sdc
set_dont_use $dont_use_cells

# Clock wires on M5, whose 19 ohm/um is well under the kit's 51 ohm/um estimate
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Take the SRAM and partition clock pins off the clock net. The tree builder would put
# them on a macro tree of their own, clocked well before the registers that drive them.
if {![info exists partition_masters]} {
  set partition_masters {}
}
set macro_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_advance $master] && $master ni $partition_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      if {$master in $partition_masters} {
        lappend partition_clocks [list $iterm [$iterm getNet]]
      } else {
        lappend macro_clocks [list $iterm [$iterm getNet]]
      }
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clocks] macro and [llength $partition_clocks] partition clock pins held back"

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# Rising clock arrival at a pin at the slow corner, in ps, from the helpers that the
# constraints load for their port budgets
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk SS]} {
    error "clock: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals clk SS] * 1e12}]
}

# Find the registers that drive an instance's inputs, through a few levels of logic
proc driving_registers {inst} {
  set registers [dict create]
  set frontier [list $inst]
  set seen [dict create $inst 1]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $seen $source]} continue
        dict set seen $source 1
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL"} {
          dict set registers $source $clock_pin
        } elseif {![[$source getMaster] isBlock]} {
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# Walk a clock net up the tree, listing the nets from the leaf to the root
proc tree_ancestors {net} {
  set chain {}
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [sta::find_pin [$driver getName]]]
}

# Move each register that macros cut off from its leaf buffer to the nearest leaf on its own
# side, under the same clock root. The tree builder clusters sinks without the macros, and
# in run r33 a leaf east of session way 3 fed seven registers in the channel west of it over
# 137 um of M2 and M3 round the SRAM, with 140 ps of clock slew at TT against 60 ps.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc crosses_box {x1 y1 x2 y2 box} {
  if {$y1 == $y2} {
    return [expr {$y1 > [$box yMin] && $y1 < [$box yMax] && min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin]}]
  }
  return [expr {$x1 > [$box xMin] && $x1 < [$box xMax] && min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin]}]
}

# A pin pair is cut off when both L-shaped routes between them cross a macro
proc cut_off {from to} {
  global macro_boxes
  lassign $from ax ay
  lassign $to bx by
  set first 0
  set second 0
  foreach box $macro_boxes {
    if {[crosses_box $ax $ay $bx $ay $box] || [crosses_box $bx $ay $bx $by $box]} {
      set first 1
    }
    if {[crosses_box $ax $ay $ax $by $box] || [crosses_box $ax $by $bx $by $box]} {
      set second 1
    }
  }
  return [expr {$first && $second}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  lappend leaves [list $net [pin_center $output] [lindex [tree_ancestors $net] end]]
}
set moved_sinks 0
set stranded_sinks 0
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
foreach leaf $leaves {
  lassign $leaf net driver root
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [pin_center $iterm]
    if {![cut_off $driver $sink]} continue
    set best ""
    set best_distance $reach
    foreach other $leaves {
      lassign $other other_net other_driver other_root
      if {$other_net eq $net || $other_root ne $root} continue
      set distance [expr {abs([lindex $other_driver 0] - [lindex $sink 0]) + abs([lindex $other_driver 1] - [lindex $sink 1])}]
      if {$distance < $best_distance && ![cut_off $other_driver $sink]} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr stranded_sinks
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
puts "clock: $moved_sinks registers cut off from their leaf by a macro moved to a leaf on their side, $stranded_sinks without one"
estimate_parasitics -placement

# Join each held-back macro clock through a buffer of its own beside the pin. The buffer
# hangs on the tree above the registers that drive the macro, at the level whose arrival
# plus the buffer's lies closest to the block's advance ahead of those registers. The
# fakeram inputs need about 50 ps of hold, which the early clock gives without hold buffers.
# The buffer and its wires take about 30 ps at the slow corner.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set macro_buffer_delay 30.0
if {![info exists macro_levels]} {
  set macro_levels 2
}
if {![info exists macro_leaf]} {
  set macro_leaf registers
}
set macro_joins {}
set joined [dict create]

foreach entry $macro_clocks {
  lassign $entry iterm original
  set inst [$iterm getInst]
  set advance [dict get $macro_clock_advance [[$inst getMaster] getName]]
  set clock_pins [driving_registers $inst]
  if {[llength $clock_pins] == 0} {
    $iterm connect $original
    puts "clock: [$inst getName]/[[$iterm getMTerm] getName] has no driving register, left on [$original getName]"
    continue
  }
  set sum 0.0
  set leaves [dict create]
  foreach clock_pin $clock_pins {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$clock_pin getName]]]}]
    if {$original in [tree_ancestors [$clock_pin getNet]]} {
      dict incr leaves [$clock_pin getNet]
    }
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set target [expr {$mean - $advance}]

  set levels $macro_levels

  # Stay on the macro's own clock. Where its registers all sit behind a clock gate, or lie
  # far from the macro as the spine's configuration registers do, take the nearest leaf of
  # the free tree instead, because a gated branch would stop the macro.
  if {[dict size $leaves] == 0 || $macro_leaf eq "nearest"} {
    set leaves [dict create]
    set pin_box [$iterm getBBox]
    set nearest ""
    set nearest_distance 1e12
    foreach other [$block getInsts] {
      if {![string match clkbuf_leaf_* [$other getName]]} continue
      set net [[$other findITerm Y] getNet]
      if {$original ni [tree_ancestors $net]} continue
      lassign [$other getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    dict set leaves $nearest 1
  }

  # Take the leaf of the most common register and the two levels above it. Higher levels
  # are far away, and the wire to the buffer then loads a whole branch of the tree.
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set pin_box [$iterm getBBox]
  set best ""
  set best_error 1e9
  foreach net [lrange [tree_ancestors $leaf] 0 $levels] {
    set error [expr {abs([net_arrival $net] + $macro_buffer_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }

  # Place the buffer just off the pin edge, on the side away from the macro
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [$macro_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
  }
  dict incr joined [$inst getName]
  set suffix "[dict size $joined]_[dict get $joined [$inst getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$suffix"]
  set feed [odb::dbNet_create $block "clknet_macro_$suffix"]
  $feed setSigType CLOCK
  $buffer setLocation $buffer_x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $feed
  $iterm connect $feed
  lappend macro_joins [list $iterm $buffer $clock_pins $advance]
  puts [format "clock: %s/%s through clkbuf_macro_%s from %s, registers at %.1f ps, target %.1f ps" \
    [$inst getName] [[$iterm getMTerm] getName] $suffix [$best getName] $mean $target]
}
global_connect
estimate_parasitics -placement

# Report each macro clock against its target. Moving a late buffer up the tree was tried
# and made the others late, because a buffer on an upper level loads the whole branch.
foreach join $macro_joins {
  lassign $join iterm buffer clock_pins advance
  set sum 0.0
  foreach clock_pin $clock_pins {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$clock_pin getName]]]}]
  }
  set target [expr {$sum / [llength $clock_pins] - $advance}]
  set arrival [clock_arrival [sta::find_pin [$iterm getName]]]
  puts [format "clock: %s at %.1f ps, %.1f ps from its target" [$iterm getName] $arrival [expr {$arrival - $target}]]
}

# Block's own clock work
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}

# Port budgets now count from the mean arrival at the registers, so read the
# constraints again with the tree in place
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners with a margin for flat timing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Free the kit's delay cells for hold repair. The dont-use pattern *xp* bars them with the
# weak drives, yet HB4xp67 gives three times the delay of BUFx2 at FF for 1.4 times its
# area, so an input's hold chain takes a third of the cells. Hold repair keeps 50 ps of
# setup slack on the paths it lengthens, because chains of delay cells lost up to 60 ps to
# slower edges and longer wires once legalized (run r18).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin 50 -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
settle_fences $known_cells
detailed_placement -max_displacement {30 90}
check_placement -verbose
global_connect

# Report both corners with estimated wires
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $build/4_cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build/4_cts_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "clock: [llength [get_cells -filter "ref_name =~ *HB*"]] hold cells, [llength [get_cells hold*]] hold buffers"

write_db $build/4_cts.odb
