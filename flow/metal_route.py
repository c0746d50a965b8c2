# Dongola metal-only routing

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
patch = f"{build}/metal/patch"
out = f"{build}/metal/route"
os.makedirs(out, exist_ok=True)
flow = os.path.dirname(os.path.abspath(__file__))
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
GUIDE_MARGIN = 10.0

# Read the patched design from its DEF
# The router crashes on a database read from an .odb here, so this session starts from the DEF, and only the new
# wiring leaves it.
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/setup.tcl")
design.evalTclString("""
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef [memory_view $memory lef .lef]
}
""")
design.evalTclString(f"read_def {patch}/dongola.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{patch}/nets.json") as handle:
    plan = json.load(handle)
routed = set(plan["reroute"]) | set(plan["branch"])
print(f"metal_route: {len(plan['reroute'])} nets to route, {len(plan['branch'])} to branch", flush=True)


# Turn a net's wire into special wiring of the same net
# The router takes special wiring as fixed shapes, so held nets keep every shape and the branch nets keep theirs.
def hold(net):
    wire = net.getWire()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    sys.exit(f"metal_route: FAIL, {net.getName()} has a block via, which this stage cannot hold")
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            count += 1
    odb.dbWire_destroy(wire)
    return count


# Hold every other net as special wiring
held = shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial():
        continue
    shapes += hold(net)
    net.setSpecial()
    held += 1
print(f"metal_route: {held} nets held, {shapes} shapes", flush=True)

# Keep only the branch's two pins on each branch net
# The net keeps its old wire as its own fixed shapes, and the router joins the new pin to the nearest old one.
for name, anchors in sorted(plan["branch"].items()):
    net = block.findNet(name)
    keep = set(anchors) | set(anchors.values())
    shapes = hold(net)
    for iterm in list(net.getITerms()):
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in keep:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        sys.exit(f"metal_route: FAIL, branch net {name} has a port, which this stage does not handle")
    print(f"metal_route: branch {name}: {shapes} shapes held, {' and '.join(sorted(keep))}", flush=True)

# Give each routed net guides over its pins
margin = int(GUIDE_MARGIN * dbu)
for name in sorted(routed):
    net = block.findNet(name)
    box = net.getTermBBox()
    rect = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for layer_name in LAYERS:
        layer = tech.getDB().getTech().findLayer(layer_name)
        odb.dbGuide_create(net, layer, layer, rect, False)

# Route on Metal1 to Metal4
design.evalTclString(f"""
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
detailed_route -output_drc {out}/drc.rpt -verbose 1
""")
violations = 0
if os.path.exists(f"{out}/drc.rpt"):
    with open(f"{out}/drc.rpt") as handle:
        violations = sum(1 for line in handle if line.startswith("violation type"))
print(f"metal_route: {violations} router violations", flush=True)


# Write the routed nets' wiring
# Only the NETS entries of the routed nets leave this session, as DEF text for the splice stage.
design.evalTclString(f"write_def {out}/scratch.def")
entries = {}
with open(f"{out}/scratch.def") as handle:
    text = handle.read()
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in nets_section.split("\n    - ")[1:]:
    name = entry.split()[0]
    if name in routed:
        entries[name] = entry.rstrip().rstrip(";").rstrip()
unrouted = sorted(name for name in routed if name not in entries or "+ ROUTED" not in entries[name])
with open(f"{out}/routes.def", "w") as handle:
    for name in sorted(entries):
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\S+)", entries[name])))
        print(f"metal_route: {name}: {', '.join(layers)}", flush=True)
        handle.write(f"    - {entries[name]} ;\n")
os.remove(f"{out}/scratch.def")
if unrouted or violations:
    sys.exit(f"metal_route: FAIL, {violations} violations, nets without a wire: {', '.join(unrouted) or 'none'}")
print("metal_route: PASS")
