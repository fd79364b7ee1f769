# Mark a net's routed wire FIXED or ROUTED, shape for shape
#
# The detailed router takes a net whose wire is FIXED as routed and leaves it alone, where it
# rips up and moves a ROUTED wire that it started from, clock trunks among them (run r21).
# The wire type is stored on each path of the wire's encoding, so the wire is written again
# path by path with the new type.

# Decoder and encoder operation codes, in the order of odb's dbWireDecoder::OpCode
set wire_ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

proc set_wire_type {net type} {
  global wire_ops
  set old [$net getWire]
  if {$old eq "NULL"} {
    return 0
  }
  # Decode the whole wire first, then write the new one in place of the old
  set decoder [odb::dbWireDecoder]
  $decoder begin $old
  set ops {}
  while {1} {
    set op [lindex $wire_ops [$decoder next]]
    switch $op {
      PATH {
        lappend ops [list PATH [$decoder getLayer]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer]]
      }
      SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer]]
      }
      VWIRE {
        lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer]]
      }
      POINT {
        lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
      }
      RECT {
        # The decoder's getRect takes its four offsets by reference, which Tcl can't pass,
        # so they are read from the four data words of the operation
        set index [$decoder getJunctionId]
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          lappend offsets [$old getData [expr {$index + $k}]]
        }
        lappend ops [list RECT $offsets]
      }
      ITERM {
        lappend ops [list ITERM [$decoder getITerm]]
      }
      BTERM {
        lappend ops [list BTERM [$decoder getBTerm]]
      }
      RULE {
        lappend ops [list RULE [$decoder getRule]]
      }
      END_DECODE {
        break
      }
      default {
        error "fixed_wires: unknown wire operation $op on [$net getName]"
      }
    }
  }

  # A path's rule follows its opening operation, so look one ahead
  set wire_type $type
  odb::dbWire_destroy $old
  set new [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  set junctions [dict create]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set entry [lindex $ops $i]
    set op [lindex $entry 0]
    set rule ""
    if {$op in {PATH JUNCTION SHORT VWIRE} && $i + 1 < $count && [lindex $ops [expr {$i + 1}] 0] eq "RULE"} {
      set rule [lindex $ops [expr {$i + 1}] 1]
    }
    switch $op {
      PATH {
        if {$i == 0} {
          $encoder begin $new
        }
        if {$rule ne ""} {
          $encoder newPath [lindex $entry 1] $wire_type $rule
        } else {
          $encoder newPath [lindex $entry 1] $wire_type
        }
      }
      JUNCTION {
        set junction [dict get $junctions [lindex $entry 1]]
        if {$rule ne ""} {
          $encoder newPath $junction $wire_type $rule
        } else {
          $encoder newPath $junction $wire_type
        }
      }
      SHORT {
        set junction [dict get $junctions [lindex $entry 1]]
        if {$rule ne ""} {
          $encoder newPathShort $junction [lindex $entry 2] $wire_type $rule
        } else {
          $encoder newPathShort $junction [lindex $entry 2] $wire_type
        }
      }
      VWIRE {
        set junction [dict get $junctions [lindex $entry 1]]
        if {$rule ne ""} {
          $encoder newPathVirtualWire $junction [lindex $entry 2] $wire_type $rule
        } else {
          $encoder newPathVirtualWire $junction [lindex $entry 2] $wire_type
        }
      }
      POINT {
        dict set junctions [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3]]
      }
      POINT_EXT {
        dict set junctions [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]]
      }
      VIA {
        dict set junctions [lindex $entry 1] [$encoder addVia [lindex $entry 2]]
      }
      TECH_VIA {
        dict set junctions [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]]
      }
      RECT {
        $encoder addRect {*}[lindex $entry 1]
      }
      ITERM {
        $encoder addITerm [lindex $entry 1]
      }
      BTERM {
        $encoder addBTerm [lindex $entry 1]
      }
      RULE {
      }
    }
  }
  $encoder end
  return 1
}

# Wire length on each layer and count of each via, in database units, to tell a wire that
# the router changed from one that it kept however it writes it back
proc wire_summary {net} {
  global wire_ops
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set sums [dict create]
  set last ""
  set layer ""
  while {1} {
    set op [lindex $wire_ops [$decoder next]]
    switch $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          dict incr sums $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr sums [$via getName]
        # The path goes on in the via's other layer
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      END_DECODE {
        break
      }
    }
  }
  return [lsort -stride 2 $sums]
}
