# Dongola metal-only splice

import json
import os
import re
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


# Split DEF net entries into head and wiring
def entries(path, names):
    with open(path) as handle:
        text = handle.read()
    if "\nNETS " in text:
        text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in re.split(r"\n    - ", "\n" + text)[1:]:
        name = entry.split()[0]
        if name in names:
            body = entry.rstrip().rstrip(";").rstrip()
            head, _, wiring = body.partition("+ ROUTED")
            found[name] = (head.rstrip(), wiring.strip())
    return found


names = set(plan["reroute"]) | set(plan["branch"])
new = entries(f"{route}/routes.def", names)
missing = sorted(names - set(new))
if missing:
    sys.exit(f"metal_splice: FAIL, no entry for {', '.join(missing)}")

# Encode DEF wiring into a net's wire
# The router's output holds points, tech vias and patches only, so anything else stops the stage.
def encode(net, wiring, keep_old):
    tech_db = design.getTech().getDB().getTech()
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if keep_old:
        encoder.append(wire)
    else:
        if wire is not None:
            odb.dbWire_destroy(wire)
        encoder.begin(odb.dbWire_create(net))
    count = 0
    for path in re.split(r"\bNEW\b", wiring):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = tech_db.findLayer(tokens[0])
        if layer is None:
            sys.exit(f"metal_splice: FAIL, unknown layer {tokens[0]} in {net.getName()}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                encoder.addRect(*values)
                index += 7
            else:
                via = tech_db.findVia(token)
                if via is None:
                    sys.exit(f"metal_splice: FAIL, {token} in {net.getName()} is not a tech via")
                encoder.addTechVia(via)
                index += 1
        count += 1
    encoder.end()
    return count


# Splice each changed net
# A branch net keeps its old wire and gets the router's paths after it. A rerouted net takes the router's wiring
# alone.
for name in sorted(names):
    net = block.findNet(name)
    branch = name in plan["branch"]
    if branch and net.getWire() is None:
        sys.exit(f"metal_splice: FAIL, branch net {name} has no old wire")
    paths = encode(net, new[name][1], branch)
    print(f"metal_splice: {'branch ' if branch else 'reroute'} {name}: {paths} paths", flush=True)
unwired = [name for name in sorted(names) if block.findNet(name).getWire() is None]
if unwired:
    sys.exit(f"metal_splice: FAIL, nets without a wire after the splice: {', '.join(unwired)}")
design.writeDb(f"{out}/dongola.odb")
print(f"metal_splice: {len(names)} nets spliced")
print("metal_splice: PASS")
