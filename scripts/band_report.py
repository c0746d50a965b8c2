#!/usr/bin/env python3
# Band density and memory hold buffers

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from check_floorplan import ROWS  # noqa: E402
from clock_tree import CELL_KINDS  # noqa: E402

THREADS = 2
MEMORY = "RM_IHPSG13_"
HOLD = dict(CELL_KINDS)["hold buffers"]
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap|antenna|tap).*")

# Bands south to north: lower row whose top bounds it, upper row whose bottom bounds it
BANDS = [("1", "S", "M1 lower"), ("2", "M1 upper", "M2 lower"), ("3", "M2 upper", "N")]


class CannotRun(Exception):
    pass


def say(message):
    print(f"band_report: {message}", flush=True)


def relaunch():
    # Run again inside OpenROAD's Python, which holds the database reader
    openroad = shutil.which("openroad")
    if openroad is None:
        say("FAIL, openroad not found")
        sys.exit(2)
    command = [openroad, "-python", "-no_splash", "-exit", "-threads", str(THREADS), os.path.abspath(__file__)]
    result = subprocess.run(command + sys.argv[1:])
    sys.exit(result.returncode if result.returncode else 0)


def box_of(block, shape):
    units = block.getDbUnitsPerMicron()
    return tuple(value / units for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def clip(box, window):
    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    # Sweep the distinct x spans, since blockages may overlap one another
    boxes = [box for box in boxes if box]
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def read_block(odb, path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return chip.getBlock()


def find_bands(block):
    core = box_of(block, block.getCoreArea())
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    rows = {}
    for row, names, _ in ROWS:
        missing = [name for name in names if name not in macros]
        if missing:
            raise CannotRun(f"row {row}: macro {missing[0]} not found")
        boxes = [box_of(block, macros[name].getBBox()) for name in names]
        rows[row] = (min(box[1] for box in boxes), max(box[3] for box in boxes))
    bands = []
    for band, lower, upper in BANDS:
        box = (core[0], rows[lower][1], core[2], rows[upper][0])
        if box[3] - box[1] < 1.0:
            raise CannotRun(f"band {band}: rows {lower} and {upper} leave no band between them")
        bands.append((band, f"{lower} to {upper}", box))
    return core, bands


def measure_bands(block, bands):
    rows = [box_of(block, row.getBBox()) for row in block.getRows()]
    blockages = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages()
                 if not blockage.isSoft() and blockage.getMaxDensity() <= 0.0]
    halos = [box_of(block, inst.getHalo()) for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getHalo() is not None]
    if not rows:
        raise CannotRun("the database holds no rows")

    # Sum row area per band less blockages and halos
    results = []
    for band, between, window in bands:
        row_area = 0.0
        blocked = 0.0
        for row in rows:
            inside = clip(row, window)
            if inside is None:
                continue
            row_area += area(inside)
            blocked += union_area([clip(shape, inside) for shape in blockages + halos])
        if row_area - blocked <= 0.0:
            raise CannotRun(f"band {band}: no free row area")
        results.append({"band": band, "between": between, "box": window, "rows": row_area,
                         "blocked": blocked, "free": row_area - blocked, "logic": 0.0, "physical": 0.0, "cells": 0})

    # Add cell area inside each band
    outside = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not inst.isPlaced():
            continue
        box = box_of(block, inst.getBBox())
        physical = master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.fullmatch(master.getName())
        if not physical:
            outside += area(box)
        for result in results:
            inside = clip(box, result["box"])
            if inside is None:
                continue
            if physical:
                result["physical"] += area(inside)
            else:
                result["logic"] += area(inside)
                result["cells"] += 1
                outside -= area(inside)
    return results, outside


def measure_holds(block):
    buffers = []
    pins = defaultdict(int)
    drivers = defaultdict(set)
    total = 0
    for inst in block.getInsts():
        if not HOLD.fullmatch(inst.getName()):
            continue
        total += 1
        loads = []
        for iterm in inst.getITerms():
            if iterm.getIoType() != "OUTPUT" or iterm.getNet() is None:
                continue
            loads += [load for load in iterm.getNet().getITerms() if load.getIoType() == "INPUT"
                      and load.getInst().getMaster().getName().startswith(MEMORY)]
        if loads:
            buffers.append(inst.getName())
        for load in loads:
            pins[load.getInst().getName()] += 1
            drivers[load.getInst().getName()].add(inst.getName())
    memories = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(MEMORY)]
    if not memories:
        raise CannotRun(f"no {MEMORY}* memories in the database")
    return total, buffers, {name: (pins[name], len(drivers[name])) for name in sorted(memories)}


def write_report(path, database, seconds, results, outside, holds):
    total, buffers, memories = holds
    lines = [
        "# Band density and memory hold buffers",
        "",
        f"Generated by scripts/band_report.py from {database} in {seconds:.1f} s.",
        "",
        "Each band spans the core's width between the facing edges of two macro rows. Free area is the core rows "
        "inside the band less hard placement blockages, which include the macro pin halos and the keep-out. "
        "Logic density counts every placed standard cell except fillers, decaps, taps and antenna diodes, "
        "which are given separately.",
        "",
        "| band | between rows | box (um) | rows (um2) | blocked (um2) | free (um2) | cells | logic (um2) "
        "| logic density | fill and antenna (um2) | with fill |",
        "|---|---|---|---|---|---|---|---|---|---|---|",
    ]
    for result in results:
        box = result["box"]
        lines.append(
            f"| {result['band']} | {result['between']} | ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) "
            f"| {result['rows']:.0f} | {result['blocked']:.0f} | {result['free']:.0f} | {result['cells']} "
            f"| {result['logic']:.0f} | {100 * result['logic'] / result['free']:.1f}% | {result['physical']:.0f} "
            f"| {100 * (result['logic'] + result['physical']) / result['free']:.1f}% |")
    inside = sum(result["logic"] for result in results)
    lines += [
        "",
        f"The bands hold {inside:.0f} um2 of logic, and {outside:.0f} um2 "
        f"({100 * outside / (inside + outside):.1f}%) is placed outside them, beside or between the macros.",
        "",
        f"{total} hold buffers by name, of which {len(buffers)} drive a memory input directly, "
        f"on {sum(pins for pins, _ in memories.values())} memory pins.",
        "",
        "| memory | input pins driven by hold buffers | hold buffers |",
        "|---|---|---|",
    ]
    lines += [f"| {name} | {pins} | {count} |" for name, (pins, count) in memories.items()]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as report:
        report.write(text)
    print(text, flush=True)


def main():
    try:
        import odb
    except ImportError:
        relaunch()
    parser = argparse.ArgumentParser(description="Report logic band density and hold buffers on memory inputs.")
    parser.add_argument("database")
    parser.add_argument("--build", required=True, help="folder for bands.md")
    args = parser.parse_args()
    started = time.time()
    try:
        say(f"reading {args.database}")
        block = read_block(odb, args.database)

        say("finding the bands between the macro rows")
        _, bands = find_bands(block)

        say("measuring free and placed area")
        results, outside = measure_bands(block, bands)
        if not any(result["logic"] for result in results):
            raise CannotRun("no placed logic cell in any band")

        say("tracing hold buffers to memory inputs")
        holds = measure_holds(block)
    except CannotRun as problem:
        say(f"FAIL, cannot run: {problem}")
        return 2
    write_report(os.path.join(args.build, "bands.md"), args.database, time.time() - started, results, outside, holds)
    say(f"PASS, written to {os.path.join(args.build, 'bands.md')}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        say(f"FAIL, could not run: {error!r}")
        sys.exit(2)
