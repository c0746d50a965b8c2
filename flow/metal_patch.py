# Dongola metal-only patch

import json
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
patch_list = os.environ["ECO_LIST"]
start = os.environ.get("ECO_START", f"{build}/final/dongola.odb")
out = f"{build}/metal/patch"
os.makedirs(out, exist_ok=True)
MAX_FANOUT = 8
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
UPPER_LAYERS = ("Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2")

tech = Tech()
design = Design(tech)
design.readDb(start)
block = design.getBlock()
print(f"metal_patch: read {start}", flush=True)
problems = []


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()] + list(net.getBTerms())


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def tied(net):
    source = driver(net)
    return source is not None and source.getInst().getMaster().getName() in TIE_CELLS


def wire_layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            found.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found.update(layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()))
    return found


# Read the patch list
spares, new_nets, connections = {}, [], []
with open(patch_list) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare" and len(words) >= 3:
            spares[words[1]] = " ".join(words[2:])
        elif words[0] == "net" and len(words) == 2:
            new_nets.append(words[1])
        elif words[0] == "connect" and len(words) == 4:
            connections.append((words[1], words[2], None, words[3]))
        elif words[0] == "move" and len(words) == 5:
            connections.append(tuple(words[1:]))
        else:
            sys.exit(f"metal_patch: FAIL, line {number} of {patch_list} not understood: {line.strip()}")
print(f"metal_patch: {len(spares)} spares, {len(new_nets)} new nets, {len(connections)} connections", flush=True)

# Check that each spare is unused
for name in spares:
    inst = block.findInst(name)
    if inst is None:
        problems.append(f"spare {name} is not in the database")
        continue
    for iterm in signal_pins(inst):
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and len(loads(net)):
            problems.append(f"spare output {pin_name(iterm)} already drives {net.getName()}")
        elif not iterm.isOutputSignal() and net is not None and not tied(net):
            problems.append(f"spare input {pin_name(iterm)} is on {net.getName()}, not on a tie cell")

# Note every touched net's pins before the change
touched = {}
for inst_name, pin, old, new in connections:
    inst = block.findInst(inst_name)
    if inst is None:
        problems.append(f"{inst_name} is not in the database")
        continue
    if old is None and inst_name not in spares:
        problems.append(f"{inst_name}/{pin} is connected but {inst_name} is not listed as a spare")
    iterm = inst.findITerm(pin)
    if iterm is None:
        problems.append(f"{inst_name} has no pin {pin}")
        continue
    for net_name in (old, new, iterm.getNet().getName() if iterm.getNet() else None):
        net = block.findNet(net_name) if net_name else None
        if net is not None and net_name not in touched:
            touched[net_name] = {"before": sorted(pin_name(i) for i in net.getITerms()),
                                 "loads": len(loads(net)), "layers": sorted(wire_layers(net))}
if problems:
    print("\n".join(f"metal_patch: {problem}" for problem in problems))
    sys.exit("metal_patch: FAIL, the patch list does not fit the database")

# Make the new nets
for name in new_nets:
    if block.findNet(name) is not None:
        sys.exit(f"metal_patch: FAIL, net {name} already exists")
    odb.dbNet_create(block, name)
    touched[name] = {"before": [], "loads": 0, "layers": []}

# Connect the spares and move the listed pins
# The spare stage marks its cells dont_touch, which a used spare no longer needs.
for name in spares:
    block.findInst(name).setDoNotTouch(False)
for inst_name, pin, old, new in connections:
    iterm = block.findInst(inst_name).findITerm(pin)
    current = iterm.getNet()
    if old is not None and (current is None or current.getName() != old):
        sys.exit(f"metal_patch: FAIL, {inst_name}/{pin} is on {current.getName() if current else 'no net'}, not {old}")
    target = block.findNet(new)
    if target is None:
        sys.exit(f"metal_patch: FAIL, net {new} not found")
    if current is not None:
        iterm.disconnect()
    iterm.connect(target)
    print(f"metal_patch: {inst_name}/{pin} from {current.getName() if current else 'open'} to {new}", flush=True)

# Sort the touched nets
# A net that lost a pin is routed again in full, and must have no wire above Metal4 to lose. A net that only gained
# pins keeps its wire and gets a branch from the nearest of its old pins.
report = []
plan = {"reroute": [], "branch": {}, "empty": []}
for name, entry in sorted(touched.items()):
    net = block.findNet(name)
    after = sorted(pin_name(i) for i in net.getITerms())
    lost = sorted(set(entry["before"]) - set(after))
    gained = sorted(set(after) - set(entry["before"]))
    load_count = len(loads(net))
    kind = "reroute" if lost or not entry["before"] else "branch"
    if len(after) < 2:
        kind = "empty"
    if load_count > MAX_FANOUT:
        problems.append(f"{name} has {load_count} loads, over {MAX_FANOUT}")
    if gained and entry["before"] and entry["loads"] >= MAX_FANOUT:
        problems.append(f"{name} gets a load but already had {entry['loads']}")
    upper = [layer for layer in entry["layers"] if layer in UPPER_LAYERS]
    if kind != "branch" and upper:
        problems.append(f"{name} would lose wiring on {', '.join(upper)}")
    if kind == "branch":
        anchors = {}
        for pin in gained:
            inst_name, mterm = pin.rsplit("/", 1)
            x, y = block.findInst(inst_name).getLocation()
            nearest = min(entry["before"], key=lambda p: abs(block.findInst(p.rsplit("/", 1)[0]).getLocation()[0] - x)
                          + abs(block.findInst(p.rsplit("/", 1)[0]).getLocation()[1] - y))
            anchors[pin] = nearest
        plan["branch"][name] = anchors
    else:
        plan[kind].append(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    report.append((name, kind, entry["loads"], load_count, ", ".join(entry["layers"]) or "none", lost, gained))

# Report the fanout of every touched net
with open(f"{out}/fanout.rpt", "w") as handle:
    handle.write("net\tkind\tloads before\tloads after\tlayers before\tpins lost\tpins gained\n")
    for name, kind, before, after, layers, lost, gained in report:
        handle.write(f"{name}\t{kind}\t{before}\t{after}\t{layers}\t{' '.join(lost) or '-'}\t{' '.join(gained) or '-'}\n")
        print(f"metal_patch: {kind:7s} {name}: loads {before} -> {after}, layers {layers}", flush=True)
if problems:
    print("\n".join(f"metal_patch: {problem}" for problem in problems))
    sys.exit("metal_patch: FAIL")

with open(f"{out}/nets.json", "w") as handle:
    json.dump(plan, handle, indent=1, sort_keys=True)
with open(f"{out}/touched.txt", "w") as handle:
    handle.writelines(f"{kind} {name}\n" for name, kind, *_ in report)
design.writeDb(f"{out}/dongola.odb")
design.evalTclString(f"write_def {out}/dongola.def")
print(f"metal_patch: {len(plan['reroute'])} nets to route, {len(plan['branch'])} to branch, "
      f"{len(plan['empty'])} left without loads")
print("metal_patch: PASS")
