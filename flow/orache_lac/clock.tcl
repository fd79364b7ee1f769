# Top level clock tree

set port_net [[$block findBTerm clk] getNet]
set feed_master [[ord::get_db] findMaster $clock_root_buffer]
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]

# Add one delay stage on a clock net, between its driver and all its loads
proc add_delay_stage {input name} {
  global block delay_master
  set source [$input getNet]
  set delay [odb::dbInst_create $block $delay_master $name]
  set delay_net [odb::dbNet_create $block "${name}_net"]
  $delay_net setSigType CLOCK
  lassign [[$input getInst] getLocation] x y
  $delay setLocation [expr {$x - [$delay_master getWidth]}] $y
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $delay_net
  $input connect $delay_net
  return [$delay findITerm A]
}

# Move the whole register tree behind one buffer beside the clock port, the head of the
# root's delay chain
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set tree_root [odb::dbInst_create $block $feed_master clkbuf_tree_root]
set tree_net [odb::dbNet_create $block clknet_tree_root]
$tree_net setSigType CLOCK
$tree_root setLocation [expr {[$port_box xMax] + round(2.0 * $dbu)}] [expr {[$port_box yMin] + round(0.27 * $dbu)}]
$tree_root setPlacementStatus PLACED
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$tree_root findITerm A] connect $port_net
[$tree_root findITerm Y] connect $tree_net

# Feed each partition clock pin through a buffer of its own beside the pin, from a
# partition root beside the clock port
set partition_root [odb::dbInst_create $block $feed_master clkbuf_partition_root]
set partition_net [odb::dbNet_create $block clknet_partition_root]
$partition_net setSigType CLOCK
$partition_root setLocation [expr {[$port_box xMax] + round(2.0 * $dbu)}] [$port_box yMin]
$partition_root setPlacementStatus PLACED
[$partition_root findITerm A] connect $port_net
[$partition_root findITerm Y] connect $partition_net
set feeds {}
foreach entry $partition_clocks {
  lassign $entry iterm original
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [$inst_box yMin] < [$inst_box yMax] - $pin_y} {
    set feed_y [expr {[$inst_box yMin] - round(2.0 * $dbu) - [$feed_master getHeight]}]
  } else {
    set feed_y [expr {[$inst_box yMax] + round(2.0 * $dbu)}]
  }
  set name "clkbuf_partition_[llength $feeds]"
  set feed [odb::dbInst_create $block $feed_master $name]
  set feed_net [odb::dbNet_create $block "clknet_partition_[llength $feeds]"]
  $feed_net setSigType CLOCK
  $feed setLocation [$pin_box xMin] $feed_y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $partition_net
  [$feed findITerm Y] connect $feed_net
  $iterm connect $feed_net
  lappend feeds [list $iterm $feed]
}

# Buffer the feeds every 60 um, so that their delay is mostly cells and scales between the
# corners as the spine's tree does. Wire-heavy feeds left the partitions late at FF (run r08).
global_connect
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Legalize the new buffers before balancing. Those placed over a partition move up to 60 um
# to the nearest row, which left the outer pins 42 ps after the inner ones (run r10).
detailed_placement
estimate_parasitics -placement

# Delay the nearer partitions' feeds until every partition pin sees the latest arrival.
# A stage takes about 20 ps at the slow corner; two rounds take up the change in load.
proc partition_arrivals {{corner SS}} {
  global feeds
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $feeds {
    set pin [sta::find_pin [[lindex $entry 0] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend arrivals [expr {[dict get $times clk $corner] * 1e12}]
  }
  return $arrivals
}
set stage_delay 20.0
set stage_count 0
foreach round {1 2} {
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach entry $feeds arrival $arrivals {
    set feed [lindex $entry 1]
    set stages [expr {int(($latest - $arrival) / $stage_delay + 0.5)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_delay_stage [$feed findITerm A] "clkbuf_partition_delay_[incr stage_count]"
    }
  }
  estimate_parasitics -placement
}
foreach entry $feeds arrival [partition_arrivals] fast [partition_arrivals FF] {
  puts [format "clock: partition pin %s at %.1f ps, %.1f ps at FF" [[lindex $entry 0] getName] $arrival $fast]
}

# Spine registers' mean arrival less the partitions' registers' arrival, the pins' mean
# arrival plus the partition's own insertion delay, at each corner
proc spine_offsets {} {
  global partition_insertion
  set offsets {}
  foreach corner {SS FF} {
    set pins [partition_arrivals $corner]
    set partition [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $partition_insertion $corner]}]
    dict set offsets $corner [expr {[mean_clock_arrival clk $corner] - $partition}]
  }
  return $offsets
}
proc largest_offset {offsets} {
  set largest 0.0
  dict for {corner offset} $offsets {
    set largest [expr {max($largest, abs($offset))}]
  }
  return $largest
}

# Delay the register tree until the spine's registers see the clock when the partitions'
# registers do, at both corners. Stages are added while they bring the worse corner closer.
# The insertion delays came from the partition's routed database, because one balanced to
# the clock-tree database's estimate left the partitions 77 ps late at FF (run r08).
set root_input [$tree_root findITerm A]
set root_stages 0
set offsets [spine_offsets]
while {$root_stages < 30} {
  set root_input [add_delay_stage $root_input "clkbuf_root_delay_[incr root_stages]"]
  estimate_parasitics -placement
  set trial [spine_offsets]
  if {[largest_offset $trial] >= [largest_offset $offsets]} {
    set next [[[$root_input getInst] findITerm Y] getNet]
    set source [$root_input getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $source
    }
    $root_input disconnect
    odb::dbInst_destroy [$root_input getInst]
    odb::dbNet_destroy $next
    incr root_stages -1
    estimate_parasitics -placement
    break
  }
  set offsets $trial
}
detailed_placement
estimate_parasitics -placement
global_connect
set offsets [spine_offsets]
puts [format "clock: %d delay stages at the root, spine registers %+.1f ps from the partitions' at SS and %+.1f ps at FF" \
  $root_stages [dict get $offsets SS] [dict get $offsets FF]]
puts [format "clock: partition insertion %.1f ps at SS and %.1f ps at FF" \
  [dict get $partition_insertion SS] [dict get $partition_insertion FF]]
