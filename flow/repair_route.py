# Full route over the repaired database

import os
import re
import sys
import time

import odb
import openroad
import utl

build = os.environ["BUILD"]
start_time = time.time()
tech = openroad.Tech()
design = openroad.Design(tech)


def report(text):
    utl.report(f"repair_route: {text}")


# Read the level's settings and the repaired database
design.evalTclString("source flow/$::env(BLOCK)/setup.tcl")
design.evalTclString("source flow/$::env(BLOCK)/eco.tcl")
design.evalTclString("if {$slvt_swap} { lappend vt_list SLVT }")
design.evalTclString("source flow/platform.tcl")
design.evalTclString("set_thread_count $::env(THREADS)")
design.evalTclString(f"read_db {build}/5_repair_2.odb")
design.evalTclString("if {[file exists flow/$design/route.tcl]} { source flow/$design/route.tcl }")
design.evalTclString("set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer")

# Add the level's corner rules for this route (flow/<level>/repair.tcl)
design.evalTclString("if {[file exists flow/$design/repair.tcl]} { source flow/$design/repair.tcl }")
corner_spacing = design.evalTclString("if {[info exists corner_spacing]} { set corner_spacing }").split()
added = []
for name, spacing in zip(corner_spacing[0::2], corner_spacing[1::2]):
    rule = odb.dbTechLayerCornerSpacingRule.create(tech.getDB().getTech().findLayer(name))
    rule.setType(odb.dbTechLayerCornerSpacingRule.CONVEXCORNER)
    rule.addSpacing(0, int(spacing), int(spacing))
    added.append(rule)
    report(f"{name} corner spacing {spacing} nm for this route")

# Let the router check every wire, the kept ones among them. The ECO and the rounds route
# their new nets among fixed kept wires, and the router does not report what they break. In
# run r36 it laid a new M4 segment on a fixed wire of another net in the partition, and left an
# M3 corner-spacing fault in the top's spine after the ECO, both without a marker. Sign-off found
# them, and this pass on a copy removed the partition's short in 6 passes. The pass runs even
# when neither round changed the database, because the ECO's routes need it too.
drc_report = f"{build}/5_repair_route_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString(f"detailed_route -output_drc {drc_report} -output_maze {build}/5_repair_route_maze.log "
                     "-verbose 1 -droute_end_iter 8")

# Give the layers back the technology's own rules
for rule in added:
    odb.dbTechLayerCornerSpacingRule.destroy(rule)

# Stop on any marker left, or on a missing report
if not os.path.exists(drc_report):
    report(f"no router report {drc_report}")
    sys.exit(1)
with open(drc_report) as file:
    markers = len(re.findall(r"^violation type:", file.read(), re.MULTILINE))
if markers > 0:
    design.evalTclString(f"write_db {build}/5_repair_route_failed.odb")
    report(f"{markers} router violations, database kept as {build}/5_repair_route_failed.odb")
    sys.exit(1)
design.evalTclString(f"write_db {build}/5_repair.odb")
report(f"0 router violations, wrote {build}/5_repair.odb in {(time.time() - start_time) / 60.0:.1f} min")
