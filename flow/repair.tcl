# Post-route repair stage

source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/eco.tcl
if {$slvt_swap} {
  lappend vt_list SLVT
}
source flow/platform.tcl
source flow/fences.tcl
source flow/fixed_wires.tcl
source flow/routed_wires.tcl
set report_prefix repair
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set start_time [clock seconds]

# Hold margin in ps at FF. The stage times the routed wires much as sign-off does (r34's
# worst hold path: -1.9 ps here, -1.8 ps in sign-off), so the margin only covers the nets
# that it routes again.
if {![info exists repair_hold_margin]} {
  set repair_hold_margin 1.0
}

# Slew buffer, and the length of routed path in um that it is given to drive
if {![info exists slew_buffer]} {
  set slew_buffer BUFx4_ASAP7_75t_R
}
if {![info exists slew_reach]} {
  set slew_reach 150.0
}

# Repair in two rounds, the first on the ECO's database and the second on the first's. The
# wires that a round adds can slow a neighbour in the same bundle past the slew limit, as a
# second round on r34's repaired partition showed.
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
set input [expr {$round == 1 ? "$build/5_eco.odb" : "$build/5_repair_1.odb"}]
set output "$build/5_repair_$round.odb"
puts "repair: round $round on $input"

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corners

# Time the routed wires. The copies come first, because extraction rewrites every wire in
# place and the detailed router then finds the rewritten wires' pins unconnected.
set saved_wires [save_wires]
read_routed_parasitics $build/5_repair_${round}_before.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set before [report_figures "before"]

# Pins over the slew limit at SS, and stop if the report and the count disagree
proc slew_violators {figures} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] < [dict get $figures slew]} {
    puts "repair: [llength $pins] slew violations read from the report against [dict get $figures slew] counted"
    exit 1
  }
  return $pins
}
set slew_pins [slew_violators $before]

# Hold paths below the margin at FF, as pin names, because any edit invalidates the paths
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -sort_by_slack -slack_max $repair_hold_margin \
  -group_path_count 1000 -endpoint_path_count 1] {
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins [get_full_name $pin]
  }
  if {[lindex $pins 0] ne [get_full_name [get_property $path_end endpoint]]} {
    set pins [lreverse $pins]
  }
  lappend hold_paths [list $startpoint $pins]
}
puts "repair: [llength $hold_paths] hold endpoints below $repair_hold_margin ps at FF, [llength $slew_pins] pins over the slew limit at SS"

# Copy the database through when there is nothing to repair. The copy keeps the ECO
# database's date unless it is touched, and make would then run the stage every time.
if {[llength $hold_paths] == 0 && [llength $slew_pins] == 0} {
  file copy -force $input $output
  file mtime $output [clock seconds]
  puts "repair: nothing to repair, $input copied unchanged to $output"
  exit
}

# Leave the block with global routes only while it is edited. The incremental global route
# drops the wire of every net that an edit touches, so the wires stay aside and only the
# changed nets lose theirs.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Load the guides that the routed wires follow
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
source $platform_dir/setRC.tcl
set known_cells [cell_names]
set pins_before [net_pins 1]
global_route -start_incremental

# Whether two cells have the same footprint and the same pin shapes
proc same_pins {master other} {
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set match [$other findMTerm [$mterm getName]]
    if {$match eq "NULL"} {
      return 0
    }
    foreach side {mterm match} {
      set shapes($side) {}
      foreach mpin [[set $side] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($side) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $shapes(mterm)] ne [lsort $shapes(match)]} {
      return 0
    }
  }
  return 1
}

# Slower cells of one footprint for a cell: its own function in a slower threshold first,
# which keeps every wire, then a delay cell of the same width, whose nets are routed again
set slower_cells {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
proc slower_masters {master} {
  global slower_cells
  set db [ord::get_db]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> function flavour]} {
    return {}
  }
  set masters {}
  set order {SL L R}
  foreach slower [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set other [$db findMaster ${function}_ASAP7_75t_$slower]
    if {[same_pins $master $other] && [llength [get_lib_cells -quiet */[$other getName]]] > 0} {
      lappend masters $other
    }
  }
  if {[dict exists $slower_cells $function]} {
    set other [$db findMaster [dict get $slower_cells $function]_ASAP7_75t_R]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [llength [get_lib_cells -quiet */[$other getName]]] > 0} {
      lappend masters $other
    }
  }
  return $masters
}


# Repair hold by swapping the cells of each path, from its endpoint back, to slower cells
# of the same footprint while setup through the cell keeps its margin. An endpoint that is
# still short gets a delay cell in front of its pin.
set swaps 0
set swapped [dict create]
set hold_cells 0
foreach entry $hold_paths {
  lassign $entry startpoint pins
  set endpoint [sta::find_pin [lindex $pins 0]]
  if {[$endpoint is_top_level_port]} {
    set endpoint_inst ""
    set box [[$block findBTerm [get_full_name $endpoint]] getBBox]
  } else {
    set endpoint_inst [[sta::sta_to_db_pin $endpoint] getInst]
    set box [[sta::sta_to_db_pin $endpoint] getBBox]
  }
  foreach name $pins {
    if {[get_property $endpoint slack_min] >= $repair_hold_margin} break
    if {$name eq $startpoint} break
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $endpoint_inst || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    foreach master [slower_masters [$inst getMaster]] {
      set old [$inst getMaster]
      set hold_slack [get_property $endpoint slack_min]
      $inst swapMaster $master
      if {[get_property $endpoint slack_min] > $hold_slack && [instance_slack $inst max] >= $setup_margin} {
        incr swaps
        dict set swapped [$inst getName] 1
        puts [format "repair: %s %s to %s, hold %.1f to %.1f ps at %s" [$inst getName] [$old getName] [$master getName] \
          $hold_slack [get_property $endpoint slack_min] [get_full_name $endpoint]]
        if {[get_property $endpoint slack_min] >= $repair_hold_margin} break
      } else {
        $inst swapMaster $old
      }
    }
  }
  if {[get_property $endpoint slack_min] >= $repair_hold_margin} continue
  if {$endpoint_inst eq ""} {
    puts [format "repair: output %s left at %.1f ps of hold" [get_full_name $endpoint] [get_property $endpoint slack_min]]
    continue
  }

  # Try each delay cell in front of the endpoint, and keep the first that holds setup
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set hold_slack [get_property $endpoint slack_min]
  foreach cell [lreverse $hold_patch_cells] {
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $endpoint] \
      -location $location -buffer_name repair_hold]
    if {[get_property $endpoint slack_min] >= $repair_hold_margin && [get_property $endpoint slack_max] >= $setup_margin} {
      incr hold_cells
      puts [format "repair: %s before %s, hold %.1f to %.1f ps" $cell [get_full_name $endpoint] $hold_slack [get_property $endpoint slack_min]]
      break
    }
    remove_buffers [list $buffer]
  }
}
puts "repair: $swaps cells swapped and $hold_cells delay cells added for hold"

# Points of a wire as nodes, joined by its segments, in database units. A via joins its
# layers at one point. A segment is cut at every node that lies on it, because the
# router writes a branch as a path of its own that may start inside another segment.
proc wire_graph {wire} {
  global wire_ops
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set segments {}
  set last ""
  while {1} {
    set op [lindex $wire_ops [$decoder next]]
    switch $op {
      PATH {
        set last ""
      }
      JUNCTION - SHORT - VWIRE {
        set last [dict get $points [$decoder getJunctionValue]]
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {$last ne "" && $point ne $last} {
          lappend segments [list {*}$last {*}$point]
        }
        set last $point
      }
      VIA - TECH_VIA {
        dict set points [$decoder getJunctionId] $last
      }
      END_DECODE {
        break
      }
    }
  }
  set nodes [lsort -unique [dict values $points]]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    foreach node $nodes {
      lassign $node x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend cuts $node
      }
    }
    set cuts [lsort -unique -integer -index [expr {$x1 == $x2 ? 1 : 0}] $cuts]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      set a [lindex $cuts [expr {$i - 1}]]
      set b [lindex $cuts $i]
      set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  return $edges
}

# Node of a wire nearest to a pin
proc nearest_node {edges box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e18
  foreach node [dict keys $edges] {
    set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $node
    }
  }
  return $best
}

# Routed path between two nodes of a wire's tree, as a list of nodes
proc wire_path {edges from to} {
  set parent [dict create $from ""]
  set stack [list $from]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach edge [dict get $edges $node] {
      set next [lindex $edge 0]
      if {[dict exists $parent $next]} continue
      dict set parent $next $node
      lappend stack $next
    }
  }
  if {![dict exists $parent $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
  }
  return $path
}

proc path_length {path} {
  set total 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x1 y1
    lassign [lindex $path $i] x2 y2
    incr total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $total
}

# Point at a given distance along a path
proc path_point {path distance} {
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x1 y1
    lassign [lindex $path $i] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $length >= $distance} {
      set share [expr {($distance - $walked) / double(max($length, 1))}]
      return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
    }
    incr walked $length
  }
  return [lindex $path end]
}

# Move a point into the core, and off the macros and their halos to the nearest side that
# is free of every macro
proc off_macros {x y} {
  global keepout
  set block [ord::get_db_block]
  set halo [expr {round(($keepout + 1.0) * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set inside {{boxes x y} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        return $box
      }
    }
    return ""
  }}
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set box [apply $inside $boxes $x $y]
  if {$box ne ""} {
    lassign $box x1 y1 x2 y2
    set moves {}
    foreach {distance mx my} [list [expr {$x - $x1}] $x1 $y [expr {$x2 - $x}] $x2 $y [expr {$y - $y1}] $x $y1 [expr {$y2 - $y}] $x $y2] {
      if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
      if {[apply $inside $boxes $mx $my] ne ""} continue
      lappend moves [list $distance $mx $my]
    }
    if {[llength $moves] > 0} {
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Split each net whose pins exceed the slew limit with a buffer on its routed path, off the
# macros, that drives only the pins over the limit. The buffer goes as near the driver as
# leaves it at most slew_reach um of the path, and at the middle on longer paths. Placed
# halfway along the 138 um paths of two lookup channel nets, the halves ran beside a
# third net of that bundle and took it from 255 to 375 ps; with the buffers at the
# drivers it came to 236 ps.
set slew_buffer_cell [lindex [get_lib_cells */$slew_buffer] 0]
set slew_nets [dict create]
foreach name $slew_pins {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    puts "repair: slew pin $name is no cell input, left alone"
    continue
  }
  dict lappend slew_nets [[$iterm getNet] getName] $iterm
}
set slew_buffers 0
dict for {net_name loads} $slew_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [$bterm getBBox]
  }
  if {$driver eq "" || ![dict exists $saved_wires $net_name]} {
    puts "repair: net $net_name has no driver or no routed wire, left alone"
    continue
  }
  set edges [wire_graph [dict get $saved_wires $net_name]]
  set path [wire_path $edges [nearest_node $edges $driver] [nearest_node $edges [[lindex $loads 0] getBBox]]]
  if {[llength $path] == 0} {
    puts "repair: no routed path found on $net_name, left alone"
    continue
  }
  set length [path_length $path]
  set distance [expr {max(0, min($length / 2, $length - $slew_reach * $dbu))}]
  lassign [off_macros {*}[path_point $path $distance]] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
  insert_buffer -buffer_cell $slew_buffer_cell -load_pins $load_pins -location $location -buffer_name repair_slew
  incr slew_buffers
  puts [format "repair: %s split by %s at (%.2f, %.2f) um, %.1f um along its %.1f um routed path" \
    $net_name $slew_buffer [lindex $location 0] [lindex $location 1] [expr {$distance / double($dbu)}] [expr {$length / double($dbu)}]]
}

# Legalize the new cells around every old one, which stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $known_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
settle_fences $known_cells
set requested [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $known_cells [$inst getName]]} {
    dict set requested [$inst getName] [$inst getLocation]
  }
}
if {[dict size $requested] > 0} {
  detailed_placement -max_displacement {20 10}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
dict for {name place} $requested {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "repair: %s placed %.2f um from where it was asked for" $name \
    [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]]
}

# Route again globally the nets whose pins changed
global_route -end_incremental -congestion_report_file $build/5_repair_${round}_congestion.rpt
set changed [dict create]
dict for {name shapes} [net_pins 1] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $shapes} {
    dict set changed $name 1
  }
}
set kept [restore_wires $saved_wires $changed]
puts "repair: [dict size $changed] nets to route, $kept routed wires kept"

# Find the signal nets on cells within 1 um of a new or swapped cell. Their kept wires may
# lie over the new pins, so the router is free to move them.
set reach [expr {round(1.0 * $dbu)}]
set areas {}
foreach inst [$block getInsts] {
  if {[dict exists $known_cells [$inst getName]] && ![dict exists $swapped [$inst getName]]} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set near [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        dict set near [$net getName] [wire_summary $net]
      }
    }
    break
  }
}

# Free also the signal nets whose route guides cross those areas. A fixed wire that passed
# over a new buffer's input pin left the router a short on M2 that it could not remove
# (run r36, on the delay line's read data).
set bin [expr {5 * $dbu}]
set area_bins [dict create]
foreach area $areas {
  lassign $area x1 y1 x2 y2
  for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
    for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
      dict lappend area_bins "$column $row" $area
    }
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[dict exists $changed [$net getName]] || [dict exists $near [$net getName]] || [$net getWire] eq "NULL"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set hit 0
    foreach column [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
      foreach row [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
        if {![dict exists $area_bins "$column $row"]} continue
        foreach area [dict get $area_bins "$column $row"] {
          lassign $area x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} {
      dict set near [$net getName] [wire_summary $net]
      incr crossing
      break
    }
  }
}
puts "repair: $crossing kept wires whose guides cross the changes left movable too"

# Fix every other kept wire, clock wires among them, so that the router leaves them alone.
# Among movable wires the router reworked kept nets far from the changes, and two nets
# beside the channel buffers went over the slew limit.
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $near [$net getName]]} continue
  if {[set_wire_type $net FIXED]} {
    lappend fixed_nets $net
  }
}
puts "repair: [dict size $near] kept wires beside the changes left movable, [llength $fixed_nets] fixed"

# Keep vias off the macros' west and east edges, as the ECO's route does
set edge_blockages {}
if {[info exists macro_edge_keepout]} {
  lassign $macro_edge_keepout layer_name half_width
  set layer [[$db getTech] findLayer $layer_name]
  set half [expr {round($half_width * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      lappend edge_blockages [odb::dbObstruction_create $block $layer [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]]
    }
  }
}

# Route the changed nets among the kept wires
file delete -force $build/5_repair_${round}_drc.rpt
set failed [catch {detailed_route -output_drc $build/5_repair_${round}_drc.rpt -output_maze $build/5_repair_${round}_maze.log -verbose 1 -droute_end_iter 24} message]
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
if {$failed} {
  puts "repair: detailed route failed ($message)"
  exit 1
}

# Give the fixed wires back their usual type, and count the movable ones that the router changed
foreach net $fixed_nets {
  set_wire_type $net ROUTED
}
set moved 0
dict for {name summary} $near {
  if {[wire_summary [$block findNet $name]] ne $summary} {
    incr moved
  }
}
puts "repair: $moved of [dict size $near] movable kept wires changed by the router"

set markers 0
if {[file exists $build/5_repair_${round}_drc.rpt]} {
  set file [open $build/5_repair_${round}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "repair: detailed route ended with $markers violations"

# Time the new wires, and put the router's own wires back after extraction
set routed_wires [save_wires]
read_routed_parasitics $build/5_repair_${round}.spef
set after [report_figures "after"]
restore_wires $routed_wires {}


# Swap to SLVT the drivers of pins still over the slew limit, which changes no wire, within
# the level's SLVT share. A swap that takes hold through the cell below zero is taken back.
# The lookup channel's nets run round the SRAMs as one bundle, and a net routed again
# beside it can slow a neighbour: one went from 281 to 324 ps.
if {$slvt_swap && [dict get $after slew] > 0} {
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
  set driver_swaps 0
  foreach name [slew_violators $after] {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} continue
      set target [$db findMaster ${stem}_SL]
      if {![same_pins $master $target] || [llength [get_lib_cells -quiet */${stem}_SL]] == 0} continue
      if {$slvt_cells + 1 > $slvt_limit * $cells} continue
      set hold_slack [instance_slack $inst min]
      $inst swapMaster $target
      if {[instance_slack $inst min] < min(0.0, $hold_slack)} {
        $inst swapMaster $master
        continue
      }
      incr driver_swaps
      incr slvt_cells
      puts "repair: [$inst getName] [$master getName] to [$target getName] for the slew at $name"
    }
  }
  set after [report_figures "after $driver_swaps threshold swaps"]
}

# Fail on router markers or on a figure that got worse
set worse {}
foreach figure {setup_wns hold_wns} {
  if {[dict get $after $figure] < min(0.0, [dict get $before $figure])} {
    lappend worse [string map {_wns " WNS"} $figure]
  }
}
foreach figure {hold_endpoints slew} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    lappend worse [string map {_ " "} $figure]
  }
}
if {$markers > 0 || [llength $worse] > 0} {
  write_db $build/5_repair_${round}_failed.odb
  puts "repair: $markers router violations, worse: [join $worse {, }], database kept as $build/5_repair_${round}_failed.odb"
  exit 1
}
write_db $output
puts [format "repair: wrote %s in %.1f min" $output [expr {([clock seconds] - $start_time) / 60.0}]]
