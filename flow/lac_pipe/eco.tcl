# Pipe partition ECO

# Threshold swap on the failing setup paths, with SLVT cells kept to at most 28% of the
# standard cells, the specification's limit
set slvt_swap 1
set slvt_limit 0.28
set slvt_rounds 4
set slvt_paths 200

# Cells tried, in this order, on a hold endpoint that repair_timing leaves
set hold_patch_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}


# Route every net again after the repairs. Routes among the kept wires stopped on pins
# without access point in runs r18 and r20, and a full route of the partition converged in
# 12 passes (r18), though the new wires undo part of the repair.
set eco_route full
