# Pipe partition ECO

# Threshold swap on the failing setup paths, with SLVT cells kept to at most 28% of the
# standard cells, the specification's limit
set slvt_swap 1
set slvt_limit 0.28
set slvt_rounds 4
set slvt_paths 200

# Cells tried, in this order, on a hold endpoint that repair_timing leaves
set hold_patch_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}


# Route every signal net again after the repairs on a fresh global route, around the routed
# clock wires, which are kept as fixed wires. Routes among the kept wires stopped on pins
# without access point in runs r18 and r20, and a route on the old guides stalled at 426
# markers (run r21). With the clock wires kept as ordinary wires this route converged in
# r21, but the router moved the clock trunks and setup came to -47 ps.
set eco_route signals

# Block M5 within 0.15 um of the macros' west and east edges during the ECO's route, so
# that no via from M4 lands beside their M4 obstructions
set macro_edge_keepout {M5 0.15}
