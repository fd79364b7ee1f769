# Pipe partition clock tree: a clock feed of the macros' own, and late leaves rehung
#
# The clock stage hangs each macro clock buffer on a level-4 net above the macro's
# registers. The macro clock pins lie on the north edge of the SRAM row, 85 to 100 um
# from those nets, and that wire made every register on them 55 to 100 ps late (run r21).
# Here the macro buffers that stand in one channel between two macros share a feed of
# their own: a tap buffer beside the driver of the register tree's root net, delay stages
# beside it, repeaters along the channel, and a channel driver that the macro buffers hang
# on. The tap adds one input pin and a short stub to the root net, so the register tree
# keeps the balance that it was built with, and the macro clocks are set to their advance
# ahead of their registers by the number of delay stages.

# Feed stages and the macro buffers take the largest clock buffer: each macro clock pin
# loads 25 fF, which the smallest took 60 ps to drive at the slow corner. The delay
# stages take the smallest, for finer steps.
set feed_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set pad_master $macro_buffer_master
# Longest wire between two stages of a feed, in um
set feed_spacing 60.0
# Macro buffers whose x lies within this of the group's first one share a feed, in um
set feed_group_width 16.0
set feed_max_pads 8

proc feed_um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc mean_arrival_of {clock_pins} {
  set sum 0.0
  foreach clock_pin $clock_pins {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$clock_pin getName]]]}]
  }
  return [expr {$sum / [llength $clock_pins]}]
}

# Register arrivals at the slow corner: minimum, mean and maximum, in ps
proc register_spread {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name $pin] in {clk wclk rclk}} continue
    lappend arrivals [clock_arrival [sta::find_pin [get_full_name $pin]]]
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end] [llength $arrivals]]
}

proc report_spread {label} {
  lassign [register_spread] low mean high count
  puts [format "clock: %s, %d registers from %.1f to %.1f ps, mean %.1f ps" $label $count $low $high $mean]
}

report_spread "registers before the macro feed"

# Group the macro buffers by channel
set joins_by_x [lsort -command {apply {{a b} {
  set xa [lindex [[lindex $a 1] getLocation] 0]
  set xb [lindex [[lindex $b 1] getLocation] 0]
  expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}}} $macro_joins]
set groups {}
set group {}
set group_x 0
foreach join $joins_by_x {
  set x [lindex [[lindex $join 1] getLocation] 0]
  if {[llength $group] > 0 && [feed_um [expr {$x - $group_x}]] > $feed_group_width} {
    lappend groups $group
    set group {}
  }
  if {[llength $group] == 0} {
    set group_x $x
  }
  lappend group $join
}
if {[llength $group] > 0} {
  lappend groups $group
}

# The root net of the register tree, the highest net above the macros' registers that a
# cell drives
set first_pins [lindex [lindex $macro_joins 0] 2]
set root ""
foreach net [tree_ancestors [[lindex $first_pins 0] getNet]] {
  if {[$net getFirstOutput] ne "NULL"} {
    set root $net
  }
}
if {$root eq ""} {
  error "clock: no driven root net above the macros' registers"
}
set root_driver [[$root getFirstOutput] getInst]
lassign [$root_driver getLocation] root_x root_y
set root_x [expr {$root_x + [[$root_driver getMaster] getWidth]}]
puts "clock: macro feeds tap [$root getName] beside [$root_driver getName]"

proc feed_cell {name x y {master ""}} {
  global block feed_master
  if {$master eq ""} {
    set master $feed_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc feed_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Chain a list of cells from a net, returning the last output net
proc chain_cells {from cells prefix} {
  set net $from
  set index 0
  foreach cell $cells {
    [$cell findITerm A] connect $net
    set net [feed_net "${prefix}_[incr index]"]
    [$cell findITerm Y] connect $net
  }
  return $net
}

set feeds {}
set feed_index 0
foreach group $groups {
  incr feed_index
  set clock_pins {}
  set sum_x 0
  set min_y ""
  foreach join $group {
    lassign $join iterm buffer pins advance
    lappend clock_pins {*}$pins
    lassign [$buffer getLocation] x y
    incr sum_x $x
    if {$min_y eq "" || $y < $min_y} {
      set min_y $y
    }
  }
  set drive_x [expr {$sum_x / [llength $group]}]
  set drive_y [expr {$min_y - round(2.16 * $dbu)}]

  # Repeaters along the way: east or west at the tap's height, then north up the channel
  set leg_x [expr {abs($drive_x - $root_x)}]
  set leg_y [expr {abs($drive_y - $root_y)}]
  set length [feed_um [expr {$leg_x + $leg_y}]]
  set repeaters [expr {max(0, int(ceil($length / $feed_spacing)) - 1)}]
  set points {}
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {($leg_x + $leg_y) * $step / double($repeaters + 1)}]
    if {$along <= $leg_x} {
      set x [expr {$root_x + ($drive_x > $root_x ? 1 : -1) * $along}]
      set y $root_y
    } else {
      set x $drive_x
      set y [expr {$root_y + ($drive_y > $root_y ? 1 : -1) * ($along - $leg_x)}]
    }
    lappend points [list $x $y]
  }
  set tap [feed_cell "clkbuf_feed_${feed_index}_tap" $root_x $root_y]
  set stages [list $tap]
  set index 0
  foreach point $points {
    lappend stages [feed_cell "clkbuf_feed_${feed_index}_rep_[incr index]" {*}$point]
  }
  set driver [feed_cell "clkbuf_feed_${feed_index}_drive" $drive_x $drive_y]
  lappend stages $driver
  set out [chain_cells $root $stages "clknet_feed_${feed_index}"]
  foreach join $group {
    set buffer [lindex $join 1]
    $buffer swapMaster $feed_master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $out
  }
  lappend feeds [dict create index $feed_index group $group tap $tap pads {} clock_pins $clock_pins \
    length $length repeaters $repeaters]
}
global_connect
estimate_parasitics -placement

# Mean arrival at a feed's macro pins against its target, in ps
proc feed_error {feed} {
  set sum 0.0
  set target_sum 0.0
  foreach join [dict get $feed group] {
    lassign $join iterm buffer pins advance
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$iterm getName]]]}]
    set target_sum [expr {$target_sum + [mean_arrival_of $pins] - $advance}]
  }
  set count [llength [dict get $feed group]]
  return [list [expr {$sum / $count}] [expr {$target_sum / $count}]]
}

# Add delay stages beside each tap until the feed's macro pins come within half a stage
# of their target. Each stage is a small buffer beside the tap, with no wire to speak of,
# and a stage that overshoots further than the feed was short is taken back.
for {set round 0} {$round < $feed_max_pads} {incr round} {
  set changed 0
  set updated {}
  foreach feed $feeds {
    lassign [feed_error $feed] arrival target
    set pads [dict get $feed pads]
    set stage 20.0
    if {[dict exists $feed stage]} {
      set stage [dict get $feed stage]
    }
    if {![dict exists $feed done] && $target - $arrival > 0.5 * $stage && [llength $pads] < $feed_max_pads} {
      # Put the new stage between the tap and the next cell
      set tap [dict get $feed tap]
      set tap_out [[$tap findITerm Y] getNet]
      lassign [$tap getLocation] x y
      set pad [feed_cell "clkbuf_feed_[dict get $feed index]_pad_[expr {[llength $pads] + 1}]" \
        [expr {$x + ([llength $pads] + 1) * [$pad_master getWidth]}] $y $pad_master]
      set pad_out [feed_net "clknet_feed_[dict get $feed index]_pad_[expr {[llength $pads] + 1}]"]
      foreach iterm [$tap_out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $pad_out
        }
      }
      [$pad findITerm A] connect $tap_out
      [$pad findITerm Y] connect $pad_out
      dict lappend feed pads $pad
      dict set feed last_arrival $arrival
      set changed 1
    } elseif {[dict exists $feed last_arrival]} {
      dict unset feed last_arrival
    }
    lappend updated $feed
  }
  set feeds $updated
  if {!$changed} break
  estimate_parasitics -placement
  # Measure each feed's stage delay from the step that it just took
  set undone 0
  set updated {}
  foreach feed $feeds {
    if {[dict exists $feed last_arrival]} {
      lassign [feed_error $feed] arrival target
      set step [expr {$arrival - [dict get $feed last_arrival]}]
      if {$step > 5.0} {
        dict set feed stage $step
      }
      # Take the stage back if it overshot further than the feed was short
      if {$arrival - $target > $target - [dict get $feed last_arrival]} {
        set pad [lindex [dict get $feed pads] end]
        set pad_in [[$pad findITerm A] getNet]
        set pad_out [[$pad findITerm Y] getNet]
        foreach iterm [$pad_out getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $pad_in
          }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_out
        dict set feed pads [lrange [dict get $feed pads] 0 end-1]
        dict set feed done 1
        set undone 1
      }
    }
    lappend updated $feed
  }
  set feeds $updated
  if {$undone} {
    estimate_parasitics -placement
  }
}

foreach feed $feeds {
  lassign [feed_error $feed] arrival target
  puts [format "clock: macro feed %d, %d macro pins, %.0f um with %d repeaters and %d delay stages, at %.1f ps, %.1f ps from its target" \
    [dict get $feed index] [llength [dict get $feed group]] [dict get $feed length] [dict get $feed repeaters] \
    [llength [dict get $feed pads]] $arrival [expr {$arrival - $target}]]
}
foreach join $macro_joins {
  lassign $join iterm buffer pins advance
  set target [expr {[mean_arrival_of $pins] - $advance}]
  set arrival [clock_arrival [sta::find_pin [$iterm getName]]]
  puts [format "clock: %s at %.1f ps, %.1f ps from its target" [$iterm getName] $arrival [expr {$arrival - $target}]]
}
report_spread "registers after the macro feed"

# Rising clock arrival at a pin at SS and FF, in ps
proc corner_arrivals {iterm} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise 1]
  return [dict create SS [expr {[dict get $times clk SS] * 1e12}] FF [expr {[dict get $times clk FF] * 1e12}]]
}

# Offset of each leaf's registers from the mean register arrival, the larger of SS and FF, in ps
proc leaf_offsets {leaf_sinks} {
  sta::worst_slack_cmd max
  set means [dict create SS [mean_clock_arrival clk SS] FF [mean_clock_arrival clk FF]]
  set offsets [dict create]
  dict for {leaf sink} $leaf_sinks {
    set times [corner_arrivals $sink]
    set worst 0.0
    foreach corner {SS FF} {
      set offset [expr {[dict get $times $corner] - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets $leaf $worst
  }
  return $offsets
}

# Rehang late register leaves on a nearer net of the same tree. The tree builder hung some
# leaves of the byte shifter and the lookup on a buffer about 100 um away, so that their
# registers came up to 100 ps after the mean once routed, and the shifter's flop-to-flop
# hold paths missed by 52 ps at FF (runs r18 and r20). The leaves are judged on the
# platform's clock wire estimate, because the M5 estimate of the tree stage gave the far
# shifter leaves 80 ps over the near ones where extraction of the routed tree gave 103 ps
# (the platform's estimate gave 136 ps).
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set leaf_sinks [dict create]
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_macro_* $name] || [string match clkbuf_feed_* $name]} continue
  set output [[$inst findITerm Y] getNet]
  if {[string match clkbuf_leaf_* $name]} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict set leaf_sinks $inst $iterm
        break
      }
    }
  } else {
    lappend tree_nets $output
  }
}

# Each round predicts every late leaf's arrival on the nearby nets of its tree from the
# driver's arrival and the leaf's own delay, moves each leaf to the best one, and then
# takes back every move that the new estimate shows to be worse than before. A move costs
# one timing update, where trying each net in turn took a minute a leaf.
set late_limit 15.0
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set moves_per_net 3
set offsets [leaf_offsets $leaf_sinks]
set first_offsets $offsets
set rehung [dict create]
set refused [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set means [dict create SS [mean_clock_arrival clk SS] FF [mean_clock_arrival clk FF]]
  set net_loads [dict create]
  set moved {}
  dict for {leaf offset} $offsets {
    if {$offset <= $late_limit} continue
    set input [$leaf findITerm A]
    set original [$input getNet]
    set root [lindex [tree_ancestors $original] end]
    set leaf_arrivals [corner_arrivals $input]
    set sink_arrivals [corner_arrivals [dict get $leaf_sinks $leaf]]
    lassign [$leaf getLocation] leaf_x leaf_y

    set best ""
    set best_score [expr {abs($offset) - 5.0}]
    foreach net $tree_nets {
      if {$net eq $original || [dict exists $refused "[$leaf getName] [$net getName]"]} continue
      if {[dict exists $net_loads $net] && [dict get $net_loads $net] >= $moves_per_net} continue
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance > $reach} continue
      if {[lindex [tree_ancestors $net] end] ne $root} continue
      set driver_arrivals [corner_arrivals $driver]

      # Add the new wire as a distributed line on the platform's clock estimate, and its load on the driver
      set length [expr {double($distance) / $dbu}]
      set wire_allowance [expr {3.0 + 0.0037 * $length * $length + 0.07 * $length}]
      set score 0.0
      foreach corner {SS FF} {
        set predicted [expr {[dict get $driver_arrivals $corner] + $wire_allowance + [dict get $sink_arrivals $corner] \
          - [dict get $leaf_arrivals $corner] - [dict get $means $corner]}]
        set score [expr {max($score, abs($predicted))}]
      }
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq ""} continue
    $input disconnect
    $input connect $best
    dict incr net_loads $best
    lappend moved [list $leaf $original $best]
  }
  if {[llength $moved] == 0} break

  # Take back the moves that came out worse, and those onto a net above a leaf that they
  # made late
  estimate_parasitics -placement
  set trial [leaf_offsets $leaf_sinks]
  set loaded_nets [dict create]
  dict for {leaf offset} $trial {
    if {$offset > max($late_limit, [dict get $offsets $leaf]) + 2.0} {
      foreach net [tree_ancestors [[$leaf findITerm A] getNet]] {
        dict set loaded_nets $net 1
      }
    }
  }
  set undone 0
  foreach move $moved {
    lassign $move leaf original best
    if {[dict exists $loaded_nets $best] || abs([dict get $trial $leaf]) >= abs([dict get $offsets $leaf])} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $original
      dict set refused "[$leaf getName] [$best getName]" 1
      incr undone
    } else {
      dict set rehung $leaf $best
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
    set offsets [leaf_offsets $leaf_sinks]
  } else {
    set offsets $trial
  }
  puts "clock: round $round moved [llength $moved] late leaves and took back $undone"
}
dict for {leaf net} $rehung {
  puts [format "clock: %s on %s, %+.1f to %+.1f ps from the mean" [$leaf getName] [$net getName] \
    [dict get $first_offsets $leaf] [dict get $offsets $leaf]]
}
set values [dict values $offsets]
puts [format "clock: %d late leaves rehung, register leaves now %+.1f to %+.1f ps from the mean" \
  [dict size $rehung] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

set_wire_rc -clock -layer M5

# Remove tree buffers that the moves left without loads
set pruned 0
foreach net $tree_nets {
  if {[llength [$net getITerms]] > 1} continue
  set driver [[$net getFirstOutput] getInst]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr pruned
}
estimate_parasitics -placement
if {$pruned > 0} {
  puts "clock: $pruned tree buffers without loads removed"
}
report_spread "registers after the leaves were rehung"
