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


# Read the patches of every net from the DEF
# The wire path iterator leaves patches out, and OpenROAD's Python cannot read them from the decoder.
with open(f"{patch}/dongola.def") as handle:
    text = handle.read()
patches = {}
for entry in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
    found = re.findall(r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry)
    if found:
        patches[entry.split()[0]] = found
del text


# Turn a net's wire into special wiring
# The router takes special wiring as fixed shapes, so held nets keep every shape. It skips a routed net's own special
# wiring, also for other nets, so a branch net's old shapes go to a special net of their own, except those that touch
# its old pin: there the router must reach the pin as before, and the splice drops a via it doubles. Shapes kept any
# wider let another new wire run over them.
def hold(net, owner=None, keep_near=None):
    wire = net.getWire()
    if wire is None:
        return 0
    swires = {}

    def swire_for(box):
        mine = owner is None or (keep_near is not None and box.xMin() <= keep_near.xMax() and keep_near.xMin() <= box.xMax()
                                               and box.yMin() <= keep_near.yMax() and keep_near.yMin() <= box.yMax())
        target = net if mine else owner
        if target.getName() not in swires:
            swires[target.getName()] = odb.dbSWire_create(target, "ROUTED")
        return swires[target.getName()]

    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    sys.exit(f"metal_route: FAIL, {net.getName()} has a block via, which this stage cannot hold")
                odb.dbSBox_create(swire_for(rect), via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire_for(rect), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "NONE")
            count += 1
    for layer_name, x, y, left, bottom, right, top in patches.get(net.getName(), []):
        rect = odb.Rect(int(x) + int(left), int(y) + int(bottom), int(x) + int(right), int(y) + int(top))
        odb.dbSBox_create(swire_for(rect), tech.getDB().getTech().findLayer(layer_name), rect.xMin(), rect.yMin(),
                          rect.xMax(), rect.yMax(), "NONE")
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
# The router joins the new pin to the nearest old one.
for name, anchors in sorted(plan["branch"].items()):
    net = block.findNet(name)
    keep = set(anchors) | set(anchors.values())
    owner = odb.dbNet_create(block, f"held_branch_{sorted(plan['branch']).index(name)}")
    owner.setSpecial()
    anchor_inst, anchor_pin = sorted(set(anchors.values()))[0].rsplit("/", 1)
    pin_box = block.findInst(anchor_inst).findITerm(anchor_pin).getBBox()
    near = odb.Rect(pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
    shapes = hold(net, owner, near)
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


# Record each routed net's wire as encoder steps
# OpenROAD's Python cannot read a patch's offsets from the decoder, so they are taken from the DEF, which lists the
# patches in the decoder's order.
design.evalTclString(f"write_def {out}/scratch.def")
with open(f"{out}/scratch.def") as handle:
    text = handle.read()
os.remove(f"{out}/scratch.def")
patches = {}
for entry in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
    name = entry.split()[0]
    if name in routed:
        patches[name] = [[int(value) for value in rect]
                         for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry)]


def steps(name, wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = list(patches.get(name, []))
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            found.append(["path", decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            found.append(["junction", decoder.getJunctionValue()])
        elif opcode == odb.dbWireDecoder.SHORT:
            found.append(["short", decoder.getJunctionValue(), decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.POINT:
            found.append(["point", decoder.getJunctionId(), *decoder.getPoint()])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            found.append(["point", decoder.getJunctionId(), *decoder.getPoint_ext()])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            found.append(["via", decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                sys.exit(f"metal_route: FAIL, {name} has more patches than its DEF entry")
            found.append(["rect", *rects.pop(0)])
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            sys.exit(f"metal_route: FAIL, wire step {opcode} of {name} is not handled")
    if rects:
        sys.exit(f"metal_route: FAIL, {name} has fewer patches than its DEF entry")
    return found


routes = {}
unrouted = []
for name in sorted(routed):
    wire = block.findNet(name).getWire()
    if wire is None:
        unrouted.append(name)
        continue
    routes[name] = steps(name, wire)
    layers = sorted({step[1] for step in routes[name] if step[0] == "path"})
    print(f"metal_route: {name}: {len(routes[name])} steps, paths on {', '.join(layers)}", flush=True)
with open(f"{out}/routes.json", "w") as handle:
    json.dump(routes, handle, indent=0, sort_keys=True)
if unrouted or violations:
    sys.exit(f"metal_route: FAIL, {violations} violations, nets without a wire: {', '.join(unrouted) or 'none'}")
print("metal_route: PASS")
