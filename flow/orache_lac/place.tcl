# Top timing repair

# Stitch the spine's chains again as loops that start and end at the west edge, one band of
# rows each from north to south, in the order of their pins there. Stripes by x ended the
# eastern chains 200 um from their scan_out pins, 80 ps over the output budget (run r10).
set block [ord::get_db_block]
set spine_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend spine_flops [list $inst $x $y]
  }
}
set spine_flops [lsort -integer -decreasing -index 2 $spine_flops]
set band_chains {35 34 33 32 36 37 38 39}
set total [llength $spine_flops]
set first 0
foreach chain $band_chains {
  set last [expr {([lsearch $band_chains $chain] + 1) * $total / [llength $band_chains]}]
  set band [lrange $spine_flops $first [expr {$last - 1}]]
  set first $last

  # Run east along the band's upper half and back west along its lower half
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [concat $outward $inward] {
    set shift_input [[lindex $entry 0] findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }
  set scan_port [$block findBTerm "scan_out\[$chain\]"]
  $scan_port disconnect
  $scan_port connect $previous
  puts "place: chain $chain loops through [llength $band] flops"
}

# Remove the buffers that repair put on the old chains' hops, which now drive nothing
set removed 1
set unloaded 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr unloaded $removed
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "place: $unloaded buffers without loads removed"

# Give each spine scan port its own buffer beside the pin, as every other port has. Each
# scan input also passes one HB4xp67 delay cell beside its chain's first flop. The input's
# hold against the mean-arrival reference was met only by repair, whose two-corner view left
# it at -1.7 ps at FF in a one-corner session (and -13.3 ps routed, run r13). A delay cell
# beside the pin drove the whole wire and was resized away for slew.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set core_x [[$block getCoreArea] xMin]
foreach chain $band_chains {
  foreach {direction name} {in scan_in out scan_out} {
    set port [$block findBTerm "$name\[$chain\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $port_master "${name}_buffer_$chain"]
    set buffered [odb::dbNet_create $block "${name}_buffered_$chain"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation $core_x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    if {$direction eq "in"} {
      set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
      set delayed [odb::dbNet_create $block "scan_in_delayed_$chain"]
      $delay setLocation {*}[[[lindex [$port_net getITerms] 0] getInst] getLocation]
      $delay setPlacementStatus PLACED
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $buffered
      [$delay findITerm A] connect $buffered
      [$delay findITerm Y] connect $delayed
    } else {
      $port disconnect
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $buffered
      $port connect $buffered
    }
  }
}

# Rename the old chain ends' nets that still carry a port's name. The netlist writer names
# a port's net after the port, so the two nets merged and broke the functional paths
# behind two chain ends (run r13).
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[regsub -all {[\[\]]} [$bterm getName] _]old"
  }
}

# Build the scan enable tree again by location. Repair grew it as a chain of BUFx24s, each
# with up to 77 loads and the next one, 12 levels deep, and its last pins were 22 ps over
# the slew limit at FF after the tree stage. Clusters of at most 20 loads and 12 buffers keep
# every net short.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
  set enable_net [[$port_buffer findITerm Y] getNet]
}
set enable_loads {}
set old_buffers {}
set frontier [list $enable_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $enable_loads {
  $iterm disconnect
}

# Split a list of {object x y} in two along its wider side until each part is small enough
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set level_items {}
foreach iterm $enable_loads {
  set box [$iterm getBBox]
  lappend level_items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
set level 0
set enable_count 0
while {[llength $level_items] > 1} {
  incr level
  set limit [expr {$level == 1 ? 20 : 12}]
  set next_items {}
  foreach group [split_by_place $level_items $limit] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_[incr enable_count]"]
    set net [odb::dbNet_create $block "scan_enable_$enable_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next_items [list [$buffer findITerm A] $x $y]
  }
  set level_items $next_items
}
[lindex $level_items 0 0] connect $enable_net
puts "place: scan enable tree of $enable_count buffers in $level levels for [llength $enable_loads] loads, [llength $old_buffers] buffers removed"

# Hold scan_en low, so that repair works on the functional paths rather than on
# the scan enable tree, which has a 10 ns period in the shift mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# Legalize once and repair again. Buffers that repair puts over a partition or a template
# land up to 60 um away in the nearest free row, and the scan enable tree loses its slew.
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Report the functional mode from here on
set_case_analysis 0 [get_ports scan_en]
