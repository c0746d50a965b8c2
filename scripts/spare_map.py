#!/usr/bin/env python3
# Spare cell map

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from band_report import PHYSICAL_NAMES, PHYSICAL_TYPES, find_bands  # noqa: E402
import openroad_python  # noqa: E402
from checkout_names import NamingFailure, checkout_name, commit_name, fingerprint  # noqa: E402
from clock_gating import unit_of  # noqa: E402
from spares import block_spares, unused_spares  # noqa: E402

THREADS = 2
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z][a-z0-9]*?)(\d+)")
REGISTER = re.compile(r"sg13g2_s?df\w+")

# Kinds of a group, with their masters and counts
GROUP = {
    "inv": ("sg13g2_inv_2", 2),
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "dly": ("sg13g2_dlygate4sd3_1", 1),
    "flop": ("sg13g2_sdfrbpq_1", 1),
    "tielo": ("sg13g2_tielo", 3),
    "tiehi": ("sg13g2_tiehi", 1),
}


class Failure(Exception):
    pass


def say(message):
    print(f"spare_map: {message}", flush=True)


def relaunch():
    openroad_python.relaunch("spare_map", __file__, THREADS)


def read_block(odb, path):
    if not os.path.isfile(path):
        raise Failure(f"no database {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_of(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def centre_of(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def collect_groups(block, unused):
    # Sort the spare cells into groups and judge each group complete
    groups = defaultdict(list)
    for inst in block.getInsts():
        match = SPARE.fullmatch(inst.getName())
        if match:
            groups[(int(match.group(1)), int(match.group(2)))].append((match.group(3), inst))
    if not groups:
        raise Failure("no spare cells in the database")
    results = []
    for (column, row), cells in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        kinds = Counter(kind for kind, _ in cells)
        content = all(kinds[kind] == count for kind, (_, count) in GROUP.items()) and len(kinds) == len(GROUP)
        masters = all(GROUP.get(kind, ("",))[0] == inst.getMaster().getName() for kind, inst in cells)
        used = [(inst.getName(), inst.getMaster().getName()) for _, inst in cells if inst.getName() not in unused]
        xs = [centre_of(block, inst)[0] for _, inst in cells]
        ys = [centre_of(block, inst)[1] for _, inst in cells]
        results.append({
            "name": f"spare_{column}_{row}",
            "column": column,
            "row": row,
            "x": (min(xs) + max(xs)) / 2,
            "y": (min(ys) + max(ys)) / 2,
            "cells": cells,
            "complete": content and masters and not used,
            "used": sorted(used),
        })
    return results


def band_of(bands, y):
    for band, _, box in bands:
        if box[1] <= y <= box[3]:
            return f"band {band}"
    return "east end"


def measure_units(block, groups, unused):
    # Largest distance from a unit's registers to a complete group, in x and y as a wire runs
    # A spare flop in use is a register of the design. It counts under top, since its name gives no unit.
    complete = [(group["x"], group["y"]) for group in groups if group["complete"]]
    units = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name in unused or not REGISTER.fullmatch(inst.getMaster().getName()):
            continue
        x, y = centre_of(block, inst)
        nearest = min((abs(x - gx) + abs(y - gy) for gx, gy in complete), default=float("inf"))
        unit = unit_of(name)
        count, farthest, register = units.get(unit, (0, -1.0, ""))
        if nearest > farthest:
            farthest, register = nearest, name
        units[unit] = (count + 1, farthest, register)
    return units


def table(lines, title, header, rows):
    lines += ["", f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]


def write_rst(path, source, block, groups, bands, units):
    standard = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and master.getType() not in PHYSICAL_TYPES and not PHYSICAL_NAMES.fullmatch(master.getName()):
            standard += area_of(block, master)
    kinds = Counter()
    areas = {}
    for group in groups:
        for kind, inst in group["cells"]:
            kinds[(kind, inst.getMaster().getName())] += 1
            areas[inst.getMaster().getName()] = area_of(block, inst.getMaster())
    spare_area = sum(count * areas[master] for (_, master), count in kinds.items())
    complete = sum(group["complete"] for group in groups)
    cells = sum(kinds.values())

    lines = [
        f".. Generated by scripts/spare_map.py from {source}. Do not edit.",
        ".. Run make spare-map to regenerate it.",
        "",
        "Spare cell map",
        "==============",
        "",
        f"The database holds {len(groups)} spare groups, {complete} of them complete, with {cells:,} cells and "
        f"{spare_area:,.1f} um2, which is {100 * spare_area / standard:.2f}% of the {standard:,.0f} um2 of standard "
        "cells. A group is complete when all of its cells are present and none of them is in use. A spare gate or flop "
        "is in use unless every input is open or held by tie cells alone and no output has a load. A tie cell is in "
        "use when it holds an input of a cell in use. Coordinates are the centres of the groups, in um from the die's "
        "lower left corner. Areas are taken from the LEF sizes.",
    ]

    by_band = defaultdict(list)
    for group in groups:
        by_band[band_of(bands, group["y"])].append(group)
    order = [f"band {band}" for band, _, _ in bands] + ["east end"]
    table(lines, "Groups by band", ["band", "groups", "complete"],
          [[band, len(by_band[band]), sum(group["complete"] for group in by_band[band])] for band in order])

    rows = []
    for band in order:
        for group in by_band[band]:
            if group["complete"]:
                state = "complete"
            elif group["used"]:
                state = f"taken ({len(group['used'])} cells in use)"
            else:
                state = "incomplete"
            rows.append([band, f"``{group['name']}``", f"{group['x']:,.2f}", f"{group['y']:,.2f}", state])
    table(lines, "Groups", ["band", "group", "x", "y", "state"], rows)

    rows = [[f"``{group['name']}``", f"``{name}``", f"``{master}``"]
            for group in groups for name, master in group["used"]]
    if rows:
        table(lines, "Spare cells in use", ["group", "cell", "master"], rows)
    else:
        lines += ["", "No spare cell is in use."]

    rows = []
    for (kind, master), count in sorted(kinds.items(), key=lambda item: list(GROUP).index(item[0][0])
                                        if item[0][0] in GROUP else len(GROUP)):
        rows.append([kind, f"``{master}``", count, f"{areas[master]:.2f}", f"{count * areas[master]:,.1f}"])
    rows.append(["all", "", f"{cells:,}", "", f"{spare_area:,.1f}"])
    table(lines, "Cells by kind", ["kind", "cell", "count", "area each (um2)", "area (um2)"], rows)

    rows = [[f"``{unit}``", count, f"{farthest:.1f}", f"``{register}``"]
            for unit, (count, farthest, register) in sorted(units.items())]
    table(lines, "Largest distance from a unit's registers to a complete group, in x plus y",
          ["unit", "registers", "distance (um)", "farthest register"], rows)

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return spare_area, standard, cells, complete


def main():
    try:
        import odb
    except ImportError:
        relaunch()
    parser = argparse.ArgumentParser(description="Write the spare cell map of the final database.")
    parser.add_argument("database", nargs="?", default="build/final/dongola.odb")
    parser.add_argument("--out", default="doc/spare_map.rst")
    arguments = parser.parse_args()

    # Read the database
    say(f"reading {arguments.database}")
    block = read_block(odb, arguments.database)
    source = (f"{checkout_name(arguments.database)} (sha256 {fingerprint(arguments.database)[:16]}) "
              f"of commit {commit_name()}")

    # Find groups, bands and distances
    unused = unused_spares(block_spares(block))
    groups = collect_groups(block, unused)
    say(f"{len(groups)} groups, {sum(group['complete'] for group in groups)} complete, "
        f"{sum(len(group['used']) for group in groups)} spare cells in use")
    for group in groups:
        for name, master in group["used"]:
            say(f"{group['name']}: {name} ({master}) in use")
    _, bands = find_bands(block)
    units = measure_units(block, groups, unused)
    for unit, (count, farthest, register) in sorted(units.items()):
        say(f"{unit}: {count} registers, {farthest:.1f} um at most from a complete group")

    # Write the map
    folder = os.path.dirname(arguments.out)
    if folder and not os.path.isdir(folder):
        raise Failure(f"no folder {folder} for {arguments.out}")
    spare_area, standard, cells, complete = write_rst(arguments.out, source, block, groups, bands, units)
    say(f"wrote {arguments.out}: {cells} cells, {spare_area:.1f} um2, {100 * spare_area / standard:.2f}% "
        "of the standard-cell area")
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
