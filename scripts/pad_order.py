#!/usr/bin/env python3
# Pad order table

import argparse
import os
import sys

import openroad_python
from checkout_names import NamingFailure, checkout_name, commit_name, fingerprint

PADS = 75
CORNERS = 4
THREADS = 2
PAD_TYPES = ("PAD", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirectional"}
SUPPLY_DIRECTIONS = {"POWER": "power", "GROUND": "ground"}
PAD_DIRECTIONS = {"PAD_INPUT": "input", "PAD_OUTPUT": "output", "PAD_POWER": "supply"}

# Sides in ring order, counter-clockwise from the north-west corner as seen from above
SIDES = ["west", "south", "east", "north"]
CORNER_BEFORE = {"west": "north-west", "south": "south-west", "east": "south-east", "north": "north-east"}


class Failure(Exception):
    pass


def say(message):
    print(f"pad_order: {message}", flush=True)


def relaunch():
    openroad_python.relaunch("pad_order", __file__, THREADS)


def read_block(odb, path):
    if not os.path.isfile(path):
        raise Failure(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def nearest_side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def corner_name(die, x, y):
    vertical = "north" if y > (die[1] + die[3]) / 2 else "south"
    horizontal = "east" if x > (die[0] + die[2]) / 2 else "west"
    return f"{vertical}-{horizontal}"


def ring_key(side, x, y):
    # Down the west side, east along the south, up the east side, west along the north
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def classify(block):
    pads, corners, bonds = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in PAD_TYPES:
            pads.append(inst)
        elif kind == "PAD_SPACER" and master.getWidth() == master.getHeight():
            corners.append(inst)
        elif kind == "COVER" and any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms()):
            bonds.append(inst)
    return pads, corners, bonds


def bond_pad_of(block, pad, bonds, die):
    # Take the bond pad that touches the pad cell's outer edge.
    box = pad.getBBox()
    x, y = centre(block, pad)
    side = nearest_side(die, x, y)
    touching = []
    for bond in bonds:
        other = bond.getBBox()
        overlap_x = min(box.xMax(), other.xMax()) - max(box.xMin(), other.xMin())
        overlap_y = min(box.yMax(), other.yMax()) - max(box.yMin(), other.yMin())
        if overlap_x < 0 or overlap_y < 0:
            continue
        bond_x, bond_y = centre(block, bond)
        outward = {"west": bond_x < x, "east": bond_x > x, "south": bond_y < y, "north": bond_y > y}[side]
        if outward:
            touching.append(bond)
    if len(touching) != 1:
        raise Failure(f"{pad.getName()}: {len(touching)} bond pads on its outer edge, 1 expected")
    return touching[0]


def pin_under(pad, bond):
    # Find the pad cell's pin whose shapes meet the bond pad, the strip along the cell's outer edge.
    box = bond.getBBox()
    found = []
    for iterm in pad.getITerms():
        for _, rect in iterm.getGeometries():
            if rect.xMin() <= box.xMax() and rect.xMax() >= box.xMin() and rect.yMin() <= box.yMax() \
                    and rect.yMax() >= box.yMin():
                found.append(iterm)
                break
    if len(found) != 1:
        raise Failure(f"{pad.getName()}: {len(found)} pins meet bond pad {bond.getName()}, 1 expected")
    return found[0]


def signal_of(pad, bond):
    # Name the port on the bond pad's net, or the supply net itself.
    nets = {iterm.getNet() for iterm in bond.getITerms() if iterm.getNet() is not None}
    if not nets:
        raise Failure(f"{pad.getName()}: no signal, bond pad {bond.getName()} is joined to no net")
    if len(nets) > 1:
        raise Failure(f"{pad.getName()}: bond pad {bond.getName()} is joined to {len(nets)} nets")
    net = nets.pop()
    pin = pin_under(pad, bond)
    if pin.getNet() is None or pin.getNet().getName() != net.getName():
        pin_net = pin.getNet().getName() if pin.getNet() else "no net"
        raise Failure(f"{pad.getName()}: bond pad on {net.getName()}, pad pin {pin.getMTerm().getName()} on {pin_net}")
    if net.getSigType() in SUPPLY_DIRECTIONS:
        if pad.getMaster().getType() != "PAD_POWER":
            raise Failure(f"{pad.getName()}: supply net {net.getName()} on a {pad.getMaster().getType()} cell")
        return net.getName(), SUPPLY_DIRECTIONS[net.getSigType()]
    ports = net.getBTerms()
    if not ports:
        raise Failure(f"{pad.getName()}: no signal, net {net.getName()} reaches no port")
    if len(ports) > 1:
        raise Failure(f"{pad.getName()}: net {net.getName()} has {len(ports)} ports, 1 expected")
    direction = DIRECTIONS.get(ports[0].getIoType(), ports[0].getIoType().lower())
    expected = PAD_DIRECTIONS.get(pad.getMaster().getType())
    if expected is not None and expected != direction:
        raise Failure(f"{pad.getName()}: port {ports[0].getName()} is an {direction} on a {expected} pad")
    return ports[0].getName(), direction


def build_rows(block):
    die_box = block.getDieArea()
    die = tuple(microns(block, value) for value in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax()))
    pads, corners, bonds = classify(block)
    say(f"{len(pads)} pads, {len(corners)} corner cells, {len(bonds)} bond pads")
    problems = []
    if len(pads) != PADS:
        problems.append(f"{len(pads)} pads, {PADS} expected")
    if len(corners) != CORNERS:
        problems.append(f"{len(corners)} corner cells, {CORNERS} expected")

    # Join each pad to its bond pad and signal
    used = {}
    by_side = {side: [] for side in SIDES}
    for pad in pads:
        try:
            bond = bond_pad_of(block, pad, bonds, die)
            signal, direction = signal_of(pad, bond)
        except Failure as failure:
            problems.append(str(failure))
            continue
        if bond.getName() in used:
            problems.append(f"{pad.getName()} and {used[bond.getName()]} share bond pad {bond.getName()}")
        used[bond.getName()] = pad.getName()
        x, y = centre(block, bond)
        side = nearest_side(die, *centre(block, pad))
        by_side[side].append({"instance": pad.getName(), "cell": pad.getMaster().getName(), "signal": signal,
                              "direction": direction, "x": x, "y": y})
    if problems:
        for problem in problems:
            say(f"FAIL  {problem}")
        raise Failure(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in the pad ring")

    # Walk the ring
    corner_rows = {}
    for corner in corners:
        name = corner_name(die, *centre(block, corner))
        corner_rows[name] = {"instance": corner.getName(), "cell": corner.getMaster().getName(), "side": name}
    if sorted(corner_rows) != sorted(CORNER_BEFORE.values()):
        raise Failure(f"corner cells at {', '.join(sorted(corner_rows))}, one at each corner expected")
    rows = []
    number = 0
    for side in SIDES:
        rows.append(corner_rows[CORNER_BEFORE[side]])
        for index, row in enumerate(sorted(by_side[side], key=lambda row: ring_key(side, row["x"], row["y"])), 1):
            number += 1
            rows.append(dict(row, number=number, side=side, index=index))
        say(f"{side}: {len(by_side[side])} pads")
    return rows, die


def table(rows):
    headers = ["pad", "side", "index", "instance", "cell", "signal", "direction", "x (um)", "y (um)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    cells_of = [headers]
    for row in rows:
        if "number" in row:
            cells_of.append([str(row["number"]), row["side"], str(row["index"]), f"``{row['instance']}``", row["cell"],
                             f"``{row['signal']}``", row["direction"], f"{row['x']:.2f}", f"{row['y']:.2f}"])
        else:
            cells_of.append(["", f"{row['side']} corner", "", f"``{row['instance']}``", row["cell"], "", "", "", ""])
    for cells in cells_of:
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines


def write_rst(path, source, rows, die):
    lines = [
        f".. Generated by scripts/pad_order.py from {source}. Do not edit.",
        ".. Run make pad-order to regenerate it.",
        "",
        f"The die is {die[2] - die[0]:,.2f} um by {die[3] - die[1]:,.2f} um. Pads are numbered counter-clockwise as "
        "seen from above, starting at the north-west corner: down the west side, east along the south side, up the "
        "east side and west along the north side. Coordinates are the centres of the bond pads, in um from the "
        "die's lower left corner. The corner cells are listed where the ring turns, and the I/O filler cells "
        "between the pads are left out.",
        "",
    ]
    lines += table(rows)
    temporary = f"{path}.partial"
    with open(temporary, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    try:
        import odb
    except ImportError:
        relaunch()
    parser = argparse.ArgumentParser(description="Write the pad order of the final database as a reStructuredText table.")
    parser.add_argument("database")
    parser.add_argument("--out", default="doc/pad_order.rst")
    arguments = parser.parse_args()

    # Read the database
    say(f"reading {arguments.database}")
    block = read_block(odb, arguments.database)
    source = (f"{checkout_name(arguments.database)} (sha256 {fingerprint(arguments.database)[:16]}) "
              f"of commit {commit_name()}")

    # Order the ring
    rows, die = build_rows(block)

    # Write the table
    folder = os.path.dirname(arguments.out)
    if folder and not os.path.isdir(folder):
        raise Failure(f"no folder {folder} for {arguments.out}")
    write_rst(arguments.out, source, rows, die)
    say(f"wrote {arguments.out}: {sum('number' in row for row in rows)} pads, {CORNERS} corner cells")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, NamingFailure) as failure:
        say(f"FAIL, {failure}")
        sys.exit(1)
    except SystemExit:
        raise
    except Exception as error:
        say(f"FAIL, could not run: {error!r}")
        sys.exit(2)
