# Dongola metal-only splice

import json
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
patch = f"{build}/metal/patch"
route = f"{build}/metal/route"
out = f"{build}/metal/splice"
os.makedirs(out, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(f"{patch}/dongola.odb")
block = design.getBlock()
with open(f"{patch}/nets.json") as handle:
    plan = json.load(handle)
print(f"metal_splice: read {patch}/dongola.odb", flush=True)

names = set(plan["reroute"]) | set(plan["branch"])
with open(f"{route}/routes.json") as handle:
    routes = json.load(handle)
missing = sorted(names - set(routes))
if missing:
    sys.exit(f"metal_splice: FAIL, no route for {', '.join(missing)}")
tech_db = design.getTech().getDB().getTech()


# Split the router's steps into its paths
# The router writes every segment, via and patch as a path of its own, with no junctions. Each is kept as its layer
# and its items: points, a via or a patch.
def router_paths(name, steps):
    paths = []
    for step in steps:
        if step[0] == "path":
            paths.append([step[1], []])
        elif step[0] in ("point", "via", "rect") and paths:
            paths[-1][1].append(step[:1] + step[2:] if step[0] != "rect" else step)
        else:
            sys.exit(f"metal_splice: FAIL, step {step[0]} of {name} is not a router step")
    return paths


def other_layer(via, layer):
    bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
    return top if layer == bottom else bottom


def ends(layer, items):
    start = (*items[0][1:3], layer)
    for item in items:
        if item[0] == "point":
            position = item[1:3]
        elif item[0] == "via":
            layer = other_layer(tech_db.findVia(item[1]), layer)
    return start, (*position, layer)


# Encode the router's paths into a net's wire
# Paths go in as the router writes them, one segment, via or patch each, but in an order where each starts on a point
# that the wire already holds, turned round where only its far end does. A branch net's old wire stays as it is and
# the new paths follow it.
def encode(net, steps, keep_old):
    wire = net.getWire()
    known = {}
    old_vias = set()
    if keep_old:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        position = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                position = tuple(decoder.getPoint())
                known[(*position, layer)] = decoder.getJunctionId()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                old_vias.add((*position, decoder.getTechVia().getBottomLayer().getName()))
                layer = other_layer(decoder.getTechVia(), layer)
                known.setdefault((*position, layer), decoder.getJunctionId())
    encoder = odb.dbWireEncoder()
    if keep_old:
        encoder.append(wire)
    else:
        if wire is not None:
            odb.dbWire_destroy(wire)
        encoder.begin(odb.dbWire_create(net))

    # Leave out the router's access via on the old pin where the old wire already has one
    # A second via on the same spot makes a loop, and extraction then drops the branch behind it.
    pending = [(layer, items) for layer, items in router_paths(net.getName(), steps)
               if not (len(items) == 2 and items[1][0] == "via"
                       and (*items[0][1:3], tech_db.findVia(items[1][1]).getBottomLayer().getName()) in old_vias)]
    joined = loose = 0
    while pending:
        chosen = None
        for index, (layer, items) in enumerate(pending):
            start, end = ends(layer, items)
            if start in known:
                chosen = (index, layer, items, start)
                break
            if end in known and len(items) == 2 and items[1][0] in ("point", "via"):
                turned = [items[1], items[0]] if items[1][0] == "point" else items
                chosen = (index, end[2], turned, end)
                break
        if chosen is None:
            layer, items = pending.pop(0)
            encoder.newPath(tech_db.findLayer(layer), "ROUTED")
            position = None
            loose += 1
        else:
            index, layer, items, start = chosen
            pending.pop(index)
            encoder.newPath(tech_db.findLayer(layer), "ROUTED")
            position = None
            joined += 1
        for item in items:
            if item[0] == "point":
                position = tuple(item[1:3])
                known[(*position, layer)] = encoder.addPoint(*item[1:])
            elif item[0] == "via":
                via = tech_db.findVia(item[1])
                if via is None:
                    sys.exit(f"metal_splice: FAIL, {item[1]} in {net.getName()} is not a tech via")
                jid = encoder.addTechVia(via)
                layer = other_layer(via, layer)
                known.setdefault((*position, layer), jid)
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    return joined, loose


# Splice each changed net
# A branch net keeps its old wire and gets the router's paths after it. A rerouted net takes the router's wiring
# alone.
for name in sorted(names):
    net = block.findNet(name)
    branch = name in plan["branch"]
    if branch and net.getWire() is None:
        sys.exit(f"metal_splice: FAIL, branch net {name} has no old wire")
    joined, loose = encode(net, routes[name], branch)
    print(f"metal_splice: {'branch ' if branch else 'reroute'} {name}: {joined} paths joined, {loose} "
          "started apart", flush=True)
unwired = [name for name in sorted(names) if block.findNet(name).getWire() is None]
if unwired:
    sys.exit(f"metal_splice: FAIL, nets without a wire after the splice: {', '.join(unwired)}")
design.writeDb(f"{out}/dongola.odb")
print(f"metal_splice: {len(names)} nets spliced")
print("metal_splice: PASS")
