# Top level ECO

# Threshold swap on the failing setup paths, with SLVT cells kept to at most 28% of the
# standard cells, the specification's limit. The partitions are hard macros and keep
# their own cells.
set slvt_swap 1
set slvt_limit 0.28
set slvt_rounds 4
set slvt_paths 200

# Repair slew and load with the partition's margin in percent. The top's route stage
# repairs with none, and what the ECO adds must stay under the limits on extracted wires.
set slew_margin 20

# Cells tried, in this order, on a hold endpoint that repair_timing leaves
set hold_patch_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Delay the outer clock leaves on the extracted wires until their registers come within
# 30 ps of the registers' mean, which leaves 14 ps of the 44 ps port skew limit to the route
set outer_leaves clkbuf_outer_*_leaf_*
set outer_leaf_window 30.0

# Route every signal net again around the kept clock wires, as the partition does. The route
# of the changed nets among kept signal wires stopped in run r40 on a queue flop's scan input
# without access point (DRT-1231 on u_spine.u_config.g_slot[1].data[247]/SI).
set eco_route signals
