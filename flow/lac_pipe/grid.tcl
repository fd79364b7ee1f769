# Pipe partition power grid

set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set core_x [expr {[[$grid_block getCoreArea] xMin] / double($grid_dbu)}]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and M5 straps that serve as the supply pins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set pair_width [expr {2 * $strap_width + $strap_spacing}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# Keep the start of an extra pair at least 0.6 um from any other pair's start
set min_gap 0.6

# Add a strap pair near each end of the short row segments in the macro pin channels. The
# macro clock buffers sit there, and the regular pitch leaves such a segment one pair or
# none, so the rails alone carried their current over several microns.
set segments {}
foreach row [$grid_block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($grid_dbu)}]
  set right [expr {[$box xMax] / double($grid_dbu)}]
  if {$right - $left < 2 * $strap_pitch} {
    lappend segments [list $left $right]
  }
}
set segments [lsort -unique $segments]
set channel_offsets {}
foreach segment $segments {
  lassign $segment left right

  # Find the regular pairs that stand wholly over this segment, and so have stacks into it
  set inside {}
  set k [expr {int(floor(($left - $core_x - $strap_offset) / $strap_pitch))}]
  while {$core_x + $strap_offset + $k * $strap_pitch < $right} {
    set start [expr {$core_x + $strap_offset - $strap_width / 2 + $k * $strap_pitch}]
    if {$start >= $left + 0.05 && $start + $pair_width <= $right - 0.05} {
      lappend inside [expr {$start + $pair_width / 2}]
    }
    incr k
  }

  foreach {start inward} [list [expr {$left + 0.5}] 1 [expr {$right - 0.5 - $pair_width}] -1] {
    set offset [expr {$strap_offset + 0.048 * round(($start + $strap_width / 2 - $core_x - $strap_offset) / 0.048)}]

    # Step inward off a regular pair that stands at the segment's edge
    set phase [expr {fmod($offset - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
    set gap [expr {min($phase, $strap_pitch - $phase)}]
    if {$gap < $min_gap} {
      set offset [expr {$offset + $inward * 0.048 * ceil(($min_gap - $gap) / 0.048)}]
    }

    # Skip the end if a regular pair over the segment is already close to it
    set center [expr {$core_x + $offset - $strap_width / 2 + $pair_width / 2}]
    set near 0
    foreach regular $inside {
      if {abs($regular - $center) < 1.5} {
        set near 1
      }
    }
    if {!$near} {
      lappend channel_offsets $offset
    }
  }
}
puts "grid: [llength $channel_offsets] strap pairs for [llength $segments] short row segments"

# Add strap pairs every 1.632 um (34 tracks) across each macro that is narrower than two
# regular pitches, centred on it. One or two regular pairs crossed such a macro, so its
# whole current came through a few vias and long runs of its own M4 stripes. The pairs
# run the full height to join the rails below the macro.
set macro_strap_pitch 1.632
set macro_offsets {}
set macro_bottom [dict create]
set macro_masters {}
foreach inst [$grid_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macro_masters [$master getName]
  set width [expr {[$master getWidth] / double($grid_dbu)}]
  if {$width >= 2 * $strap_pitch} continue
  set left [expr {[[$inst getBBox] xMin] / double($grid_dbu)}]
  set pairs [expr {int(($width - $pair_width) / $macro_strap_pitch) + 1}]
  set margin [expr {($width - ($pairs - 1) * $macro_strap_pitch - $pair_width) / 2}]
  for {set k 0} {$k < $pairs} {incr k} {
    set start [expr {$left + $margin + $k * $macro_strap_pitch}]
    set offset [expr {$strap_offset + 0.048 * round(($start + $strap_width / 2 - $core_x - $strap_offset) / 0.048)}]
    lappend macro_offsets $offset
    dict set macro_bottom $offset [[$inst getBBox] yMin]
  }
}

# Drop the extra pairs that would crowd a regular pair or each other
set extra_offsets {}
foreach offset [lsort -real [concat $channel_offsets $macro_offsets]] {
  set phase [expr {fmod($offset - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
  if {min($phase, $strap_pitch - $phase) < $min_gap - 1e-6} continue
  if {[llength $extra_offsets] > 0 && $offset - [lindex $extra_offsets end] < $min_gap} continue
  lappend extra_offsets $offset
}
foreach offset $extra_offsets {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [format %.3f $offset] -number_of_straps 1
}
puts "grid: [llength $extra_offsets] extra strap pairs in all"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the macros' M4 stripes to the straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# End the macro pairs a row below their macro. Run down to the south edge, their via stacks
# at every rail walled the band's west entrance, and global routing overflowed there (run r15).
# The pairs are supply pins, which the top feeds from above, so they need no rails. The
# stacks' M3 and M4 landing pads go with their cuts, or they stay behind as floating metal
# that still blocks M4 (run r16).
set trimmed 0
set removed 0
dict for {offset bottom} $macro_bottom {
  if {$offset ni $extra_offsets} continue
  set x1 [expr {round(($core_x + $offset - $strap_width) * $grid_dbu)}]
  set x2 [expr {round(($core_x + $offset + $pair_width + $strap_width) * $grid_dbu)}]
  set y_end [expr {$bottom - round(0.54 * $grid_dbu)}]
  foreach net_name {VDD VSS} {
    set net [$grid_block findNet $net_name]
    set stack {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x1 || [$box xMax] > $x2} continue
        if {[$box isVia]} {
          if {[$box yMax] < $y_end} {
            lappend stack $box
          }
        } elseif {[[$box getTechLayer] getName] in {M3 M4} && [$box yMax] < $y_end} {
          lappend stack $box
        } elseif {[[$box getTechLayer] getName] eq "M5" && [$box yMin] < $y_end} {
          lappend straps [list $swire $box]
        }
      }
    }
    foreach box $stack {
      odb::dbSBox_destroy $box
      incr removed
    }
    foreach entry $straps {
      lassign $entry swire box
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box xMax] [$box yMax]] left right top
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $left $y_end $right $top STRIPE
      incr trimmed
    }
    # Shorten the pin shapes alike. A pin holds the shapes of many straps, so it is written
    # again with all of them, or the other straps stop being pins (run r18 kept one).
    set bterm [$grid_block findBTerm $net_name]
    foreach pin [$bterm getBPins] {
      set shapes {}
      set touched 0
      foreach box [$pin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] < $y_end} {
          lset shape 2 $y_end
          set touched 1
        }
        lappend shapes $shape
      }
      if {!$touched} continue
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}
puts "grid: $trimmed macro straps ended below their macros, $removed cuts and pads under them removed"
