# Pipe partition floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the starting utilization of the stated outline
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: core %.2f x %.2f um, %.0f um2 of cells and macros, %.1f%% used" \
  $core_width $core_height $used_area [expr {100.0 * $used_area / ($core_width * $core_height)}]]

# Inset the core so that the outer rails and their vias stay inside the die
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Find macros by master, in instance name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Delay-line register files: face-to-face pairs flush with the north edge, both in the west
# column, or with the second east of the SRAMs where the outline is too narrow for the byte
# shifter beside them. Each pair holds half of every beat, so when split, half the payload
# crosses the band on its way in and half on its way out, as many wires as with both pairs
# in the west. Stacked, both pairs would feed one channel whose mouth cannot take their nets.
set regfiles [macros_of fakeregfile_64x64]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $regfile_width + $pin_channel}]
set west_pairs [expr {$split_regfiles ? 1 : 2}]

# Keep macro pins on M4 tracks: the SRAMs sit flush north at a track, and the register
# files sit the most whole tracks below that which still clears the north edge
set sram_y [expr {$core_top - $sram_height}]
set track 0.048
set regfile_y [expr {$sram_y + $track * floor(($core_top - $regfile_height - $sram_y) / $track + 1e-6)}]
set x $margin_x
foreach {left right} [lrange $regfiles 0 [expr {2 * $west_pairs - 1}]] {
  place_at $left $x $regfile_y MY
  place_at $right [expr {$x + $regfile_width + $pin_channel}] $regfile_y R0
  set x [expr {$x + $pair_width}]
}
set west_column [expr {$x - $margin_x}]

# Session SRAMs: two face-to-face pairs flush with the north edge, east of the register files
set srams [macros_of fakeram_256x128]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_west $x
foreach {left right} $srams {
  place_at $left $x $sram_y MY
  place_at $right [expr {$x + $sram_width + $pin_channel}] $sram_y R0
  set x [expr {$x + 2 * $sram_width + $pin_channel}]
}
set sram_east $x

# The second register file pair, when split, flush north beside the SRAMs
set east_pair {}
if {$split_regfiles} {
  set east_pair [lrange $regfiles 2 3]
  lassign $east_pair left right
  place_at $left $sram_east $regfile_y MY
  place_at $right [expr {$sram_east + $regfile_width + $pin_channel}] $regfile_y R0
}

# Keep-outs on pinless edges that face open rows, none on the pin edges
set macro_boxes {}
foreach inst [concat $srams $regfiles] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getCoreArea]
set step [expr {round($keepout * $dbu)}]
foreach inst [concat $srams $regfiles] {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set pin_side [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  set strips [dict create \
    west [list [expr {$x1 - $step}] $y1 $x1 $y2] \
    east [list $x2 $y1 [expr {$x2 + $step}] $y2] \
    south [list $x1 [expr {$y1 - $step}] $x2 $y1] \
    north [list $x1 $y2 $x2 [expr {$y2 + $step}]]]
  dict for {side strip} $strips {
    if {$side eq $pin_side} continue
    lassign $strip sx1 sy1 sx2 sy2
    if {$sx1 < [$die xMin] || $sy1 < [$die yMin] || $sx2 > [$die xMax] || $sy2 > [$die yMax]} continue
    set covered 0
    foreach other $macro_boxes {
      lassign $other ox1 oy1 ox2 oy2
      if {$sx1 >= $ox1 && $sx2 <= $ox2 && $sy1 >= $oy1 && $sy2 <= $oy2} {
        set covered 1
      }
    }
    if {$covered} continue
    odb::dbBlockage_create $block $sx1 $sy1 $sx2 $sy2
  }
}

# Fence each SRAM pin channel to the cells that serve only its own pair: the SRAMs wall
# the channels on M1 to M4 up to the north edge, so any other cell placed there would
# need wires over them
proc pair_cells {pair} {
  set members [dict create]
  foreach macro $pair {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ni $pair} {
          lappend others $other
        }
      }
      if {[$iterm isOutputSignal]} {
        foreach load $others {
          dict set members [[$load getInst] getName] [$load getInst]
        }
      } elseif {[llength $others] == 1 && [[lindex $others 0] isOutputSignal]} {
        set driver [[lindex $others 0] getInst]
        dict set members [$driver getName] $driver
      }
    }
  }
  return [dict values $members]
}

set channel_members [dict create]
foreach {left right} $srams {
  dict set channel_members $left [concat $left $right [pair_cells [list $left $right]]]
}

# Add the cells that read one channel and no other, such as the per-pair half of the way
# select, and the cells that read those. Outside the fence they are pushed to the nearest
# free rows beside the SRAM block, at pin height, and their inputs then cross a whole SRAM.
# The second level holds the pair's half of the tunnel and session select (OA211 gates);
# a third would pull in the lookup result registers, which belong in the band.
proc channel_sources {inst owner} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $owner [$other getInst]]} {
        lappend sources [dict get $owner [$other getInst]]
      }
    }
  }
  return [lsort -unique $sources]
}

proc channel_owners {channel_members} {
  set owner [dict create]
  dict for {left members} $channel_members {
    foreach inst $members {
      dict set owner $inst $left
    }
  }
  return $owner
}

set owner [channel_owners $channel_members]
foreach level {1 2} {
  set readers [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] isBlock]} continue
    set sources [channel_sources $inst $owner]
    if {[llength $sources] == 1} {
      dict lappend readers [lindex $sources 0] $inst
    }
  }
  # Drop a reader fed by a new reader of the other channel, which combines the pairs
  set reader_of [dict create]
  dict for {left extra} $readers {
    foreach inst $extra {
      dict set reader_of $inst $left
    }
  }
  dict for {left extra} $readers {
    set kept {}
    foreach inst $extra {
      set mixed 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $reader_of [$driver getInst]] && [dict get $reader_of [$driver getInst]] ne $left} {
          set mixed 1
        }
      }
      if {!$mixed} {
        lappend kept $inst
      }
    }
    dict lappend channel_members $left {*}$kept
  }
  set owner [channel_owners $channel_members]
}

dict for {left members} $channel_members {
  set right [lindex $members 1]
  set west_box [$left getBBox]
  set east_box [$right getBBox]
  set region [odb::dbRegion_create $block "channel_[$left getName]"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  set group [odb::dbGroup_create $region "channel_[$left getName]"]
  foreach inst [lrange $members 2 end] {
    $group addInst $inst
  }
  puts "floorplan: [expr {[llength $members] - 2}] cells fenced beside [$left getName]"
}

# Feed every channel from its own mouth. A net that enters a channel from outside gets one
# buffer per channel, placed just under the channel, so that its run between the channels
# stays in the south band. Without it the router takes the shortest tree, level with the
# macro pins and straight over the SRAMs, where M2 and M4 are blocked (the session write
# data, address, enables and lookup key reach both pairs at the same height). Port nets
# are left out, because the mouth buffers are fixed and scan_en must still be buffered.
set member_of $owner

set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_tag]
set mouth_buffers [dict create]
set mouth_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set inside [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $member_of $inst] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      dict lappend inside [dict get $member_of $inst] $iterm
    }
  }
  if {$driver eq ""} continue
  dict for {left loads} $inside {
    if {[dict exists $member_of $driver] && [dict get $member_of $driver] eq $left} continue
    incr mouth_count
    set buffer [odb::dbInst_create $block $buffer_master "mouth_$mouth_count"]
    set feed [odb::dbNet_create $block "mouth_net_$mouth_count"]
    foreach load $loads {
      $load disconnect
      $load connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    dict lappend mouth_buffers $left $buffer
  }
}
puts "floorplan: $mouth_count nets fed through the channel mouths"

# Fence the west register files' read registers and the lookup key into the band west of the SRAMs.
# Their nets run east to the shifter and the way compares, and from anywhere higher in
# the west column the router takes them straight over the SRAMs, where M2 and M4 are blocked.
set band_box [list [expr {round(max($margin_x, $sram_west - $payload_band) * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($sram_west - $keepout) * $dbu)}] [expr {round(($sram_y - $keepout) * $dbu)}]]
set region [odb::dbRegion_create $block "payload_band"]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$band_box
set group [odb::dbGroup_create $region "payload_band"]
set members [dict create]
foreach regfile [lrange $regfiles 0 [expr {2 * $west_pairs - 1}]] {
  foreach iterm [$regfile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $regfile} {
        dict set members [[$load getInst] getName] [$load getInst]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_lookup.lookup_key*} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}

# Add the delay line's side flops for the beat qualifiers and parser results, which run
# east to the header builder. Left free they settle at mid height in the west column, and
# the stage that jumps east then crosses the SRAMs. The lookup results stay out, because
# they come from the way select under the SRAMs.
foreach inst [$block getInsts] {
  if {[regexp {^u_delay_line\.(stage|class|tags|length)_} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
# Add the drivers of the east register file pair's inputs. Timing-driven placement puts
# them beside the ingress registers at mid height, and their nets to the east pair then
# run straight over the SRAMs.
foreach regfile $east_pair {
  foreach iterm [$regfile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set members [[$driver getInst] getName] [$driver getInst]
    }
  }
}

foreach inst [dict values $members] {
  $group addInst $inst
}
puts "floorplan: [dict size $members] cells fenced in the payload band"

# Rows, cut at the macro edges, then the kit's taps and end caps
cut_rows -halo_width_x 0 -halo_width_y 0
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Place buffers by hand in the free sites of the rows under a height, between two x
# positions, the highest rows first, skipping the taps
proc place_under {buffers x1 x2 y_top} {
  set block [ord::get_db_block]
  set buffer_width [[[lindex $buffers 0] getMaster] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] <= $y_top} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spots {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > $y_top || [$row_box xMin] > $x1 || [$row_box xMax] < $x2} continue
    set site_width [[$row getSite] getWidth]
    set first [expr {[$row_box xMin] + $site_width * int(ceil(double($x1 - [$row_box xMin]) / $site_width))}]
    for {set x $first} {$x + $buffer_width <= $x2} {incr x $buffer_width} {
      set clear 1
      foreach other $taken {
        lassign $other ox1 oy1 ox2 oy2
        if {$x < $ox2 && $x + $buffer_width > $ox1 && [$row_box yMin] < $oy2 && [$row_box yMax] > $oy1} {
          set clear 0
        }
      }
      if {$clear} {
        lappend spots [list [$row_box yMin] $x [$row getOrient]]
      }
    }
  }
  set spots [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $spots]]
  if {[llength $spots] < [llength $buffers]} {
    error "floorplan: [llength $buffers] buffers but [llength $spots] free sites"
  }
  foreach buffer $buffers spot [lrange $spots 0 [expr {[llength $buffers] - 1}]] {
    lassign $spot y x orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
  }
  return [lindex $spots [expr {[llength $buffers] - 1}] 0]
}

# Place the mouth buffers in the rows just under each channel. A fence this small is not
# usable, because the placer charges every region with the fixed area of the whole core
# and diverges (GPL-0305).
dict for {left buffers} $mouth_buffers {
  set channel_x1 [[$left getBBox] xMax]
  set channel_x2 [expr {$channel_x1 + round($pin_channel * $dbu)}]
  set lowest [place_under $buffers $channel_x1 $channel_x2 [[$left getBBox] yMin]]
  puts [format "floorplan: %d mouth buffers under %s, down to y %.2f" [llength $buffers] [$left getName] [expr {$lowest / $dbu}]]
}

# Give every input net of the east register file pair a buffer at the band's east exit.
# Repair otherwise buffers these nets up the west column and across the SRAMs, the
# straight way to the east pair's pins.
set exit_buffers {}
foreach regfile $east_pair {
  foreach iterm [$regfile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[string match exit_net_* [$net getName]]} continue
    set buffer [odb::dbInst_create $block $buffer_master "exit_[expr {[llength $exit_buffers] + 1}]"]
    set feed [odb::dbNet_create $block "exit_net_[expr {[llength $exit_buffers] + 1}]"]
    foreach load [$net getITerms] {
      if {[$load getInst] in $east_pair} {
        $load disconnect
        $load connect $feed
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    lappend exit_buffers $buffer
  }
}
if {[llength $exit_buffers] > 0} {
  set exit_x1 [expr {round(($sram_east + $keepout) * $dbu)}]
  set lowest [place_under $exit_buffers $exit_x1 [expr {$exit_x1 + round($pin_channel * $dbu)}] [expr {round(($sram_y - $keepout) * $dbu)}]]
  dict set mouth_buffers east_exit $exit_buffers
  puts [format "floorplan: %d buffers at the band's east exit, down to y %.2f" [llength $exit_buffers] [expr {$lowest / $dbu}]]
}

source flow/lac_pipe/grid.tcl

# Freeze the mouth buffers only now, because global_connect skips a dont_touch cell
dict for {left buffers} $mouth_buffers {
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}

# Find ports by name pattern, in bus order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Ingress on the west edge under the register files, egress on the east edge
set_io_pin_constraint -pin_names [ports_like rx_*] -region [format "left:%.2f-%.2f" [expr {$margin_y + 1}] [expr {$regfile_y - 1}]]
set_io_pin_constraint -pin_names [ports_like tx_*] -region right:*

# Configuration words under the parser, requests under the way compare, responses under the header builder
set_io_pin_constraint -pin_names [ports_like req_config_*] -region [format "bottom:2-%.2f" [expr {$sram_west - 1}]]
set_io_pin_constraint -pin_names [concat [ports_like req_valid] [ports_like req_tunnel*]] -region [format "bottom:%.2f-%.2f" [expr {$sram_west + $sram_width}] [expr {$sram_east - $sram_width}]]
set response_east [expr {min($sram_east + 1 + $header_column, $die_width - 2)}]
set_io_pin_constraint -pin_names [ports_like rsp_*] -region [format "bottom:%.2f-%.2f" [expr {$response_east - $header_column}] $response_east]

# Reset and scan beside the requests, the clock in the middle of the south edge
set_io_pin_constraint -pin_names [concat [ports_like rst_n] [ports_like scan_*]] -region [format "bottom:%.2f-%.2f" $sram_west [expr {$sram_west + $sram_width}]]
# Keep the clock pin one track wide, because M5 may not be drawn at an even multiple of its
# minimum width (M5.W.3), and the top's DRC reads the pin's shape as drawn M5
set grid 2.16
place_pin -pin_name clk -layer M5 -location [list [expr {$grid * round($die_width / 2 / $grid) + 0.012}] 0.096] -pin_size {0.024 0.192}

# Keep the south-edge pins off the M5 straps' tracks. The top continues the straps across
# its channels, and a link pin on such a track shorts to the strap just outside the edge.
set strap_exclusions {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set x1 [expr {[$wire xMin] / double($dbu) - 0.1}]
      set x2 [expr {[$wire xMax] / double($dbu) + 0.1}]
      lappend strap_exclusions [format "%.3f %.3f" $x1 $x2]
    }
  }
}
set exclude_args {}
foreach span [lsort -unique $strap_exclusions] {
  lassign $span x1 x2
  lappend exclude_args -exclude [format "bottom:%.3f-%.3f" $x1 $x2]
}
puts "floorplan: [llength [lsort -unique $strap_exclusions]] strap tracks kept free of south-edge pins"
place_pins -hor_layers M4 -ver_layers M5 {*}$exclude_args
