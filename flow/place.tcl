# Placement stage

source flow/$::env(BLOCK)/setup.tcl
source flow/platform.tcl
source flow/fences.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Repair slew and load this share under the limits, so that extracted wires stay inside them
if {![info exists slew_margin]} {
  set slew_margin 0
}

read_db $build/2_floorplan.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc constraints/${design}_func.sdc
set_dont_use $dont_use_cells

# Wire estimates from the kit. The routing layer adjustment is left to the route stage,
# because the placer reads it as a density target and inflates every cell.
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Free the frozen cells for repair, which otherwise stops on a net that feeds one
# (RSZ-3006). They are fixed, so they keep their places, and buffer removal is skipped.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density
set known_cells [cell_names]
write_db $build/3_1_global.odb

source flow/scan_stitch.tcl

# Electrical repair
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$primary_tag/H

estimate_parasitics -placement

# Free scan_en for this repair only, so that its net to every scan flop gets buffered.
# Timing stays in the functional mode, in which scan_en is low by definition. Its paths
# are timed in the shift mode, at the 10 ns period, by the sign-off of each level.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Block's own repair before legalization, where it has one
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

# Legalize and join the new cells to the supplies
settle_fences $known_cells
detailed_placement -max_displacement {30 90}
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at SS with estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $build/3_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $build/3_place_endpoints.txt
report_checks -path_delay min -group_path_count 5 > $build/3_place_hold.txt
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
write_def $build/3_place.def
