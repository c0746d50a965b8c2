#!/usr/bin/env python3
# Changed masks between two GDS files

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from checkout_names import NamingFailure, commit_name, fingerprint

TOP = "dongola"
METAL_ONLY = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
MAX_THREADS = 4
LAYER_PROPERTIES = ("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


class Failure(Exception):
    pass


def say(message):
    print(f"changed_masks: {message}", flush=True)


def read_kit_layers(path):
    # Name each GDS layer number after the kit's layer properties
    # A layer's entries are named "Metal1.drawing", "Metal1.pin" and so on, and the part before the dot names the mask.
    if not os.path.isfile(path):
        raise Failure(f"no layer properties {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path} does not parse ({error})")
    names = collections.defaultdict(set)
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[int(source.group(1))].add(name.split(".")[0])
    if not names:
        raise Failure(f"{path} names no layers")
    return {number: "/".join(sorted(found)) for number, found in names.items()}


def read_layout(path, top):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path} ({error})")
    if not layout.has_cell(top):
        raise Failure(f"{path} has no cell {top}")
    return layout


def layer_pairs(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def flat_counts(layout, top):
    # Count each layer's shapes as placed from the top cell, to hand out the largest layers first
    placements = {layout.cell(top).cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + times * size
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(times * layout.cell(index).shapes(layer).size()
                                                  for index, times in placements.items())
    return counts


# Keep one pair of layouts per worker process
WORK = {}


def open_pair(base_path, eco_path, top, threads):
    for role, path in (("base", base_path), ("eco", eco_path)):
        layout = read_layout(path, top)
        WORK[role] = (layout, layout.cell(top))
    WORK["store"] = db.DeepShapeStore()
    WORK["store"].threads = threads


def layer_of(role, pair):
    # Give a layer that only the other file has an empty one here, so that both operands stay deep
    layout, cell = WORK[role]
    return cell, layout.layer(db.LayerInfo(*pair))


def deep_region(role, pair):
    cell, index = layer_of(role, pair)
    return db.Region(cell.begin_shapes_rec(index), WORK["store"])


def label_boxes(role, pair):
    # Turn each label into a 2 dbu box that carries its string, so that a renamed label differs as well as a moved one
    cell, index = layer_of(role, pair)
    return db.Texts(cell.begin_shapes_rec(index), WORK["store"]).polygons(1, "text")


def compare_pair(pair):
    # XOR one layer/datatype of the two layouts
    start = time.time()
    difference = deep_region("base", pair) ^ deep_region("eco", pair)
    area, shapes = 0, 0
    if not difference.is_empty():
        flat = difference.flatten().merged()
        area = flat.area()
        shapes = flat.count()
    base_labels, eco_labels = label_boxes("base", pair), label_boxes("eco", pair)
    same = db.Region.SamePropertiesConstraint
    labels = base_labels.not_(eco_labels, same).count() + eco_labels.not_(base_labels, same).count()
    return pair, area, shapes, labels, time.time() - start


def mask_names(allowed, kit_names):
    names = set(kit_names.values())
    unknown = [name for name in allowed if name not in names]
    if unknown:
        raise Failure(f"the kit has no layer {', '.join(unknown)}")
    return {number for number, name in kit_names.items() if name in allowed}


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def document(arguments, names, masks, allowed_names, compared):
    run = arguments.run or "two unnamed runs"
    lines = [
        f".. Generated by scripts/changed_masks.py from the GDS files of {run} (base sha256 {names['base']},",
        f".. ECO sha256 {names['eco']}), commit {names['commit']}. Do not edit, run make changed-masks instead.",
        "",
        "Changed masks",
        "=============",
        "",
        f"Run: {run}.",
        "",
        f"Both GDS files are flattened from the top cell ``{arguments.top}`` and every layer/datatype found in either "
        f"file is compared by a geometric XOR ({compared} layer/datatypes in all). A mask is a GDS layer number "
        "with all its datatypes, named as in the kit's layer properties. Text labels count as shapes with no area, "
        "and a label differs when its string or position differs.",
        "",
        f"The masks that may change are {', '.join(allowed_names)}.",
        "",
    ]
    if not masks:
        return lines + ["No mask differs.", ""]
    rows = []
    for number in sorted(masks):
        mask = masks[number]
        rows.append([mask["name"], str(number), ", ".join(str(datatype) for datatype in sorted(mask["datatypes"])),
                     f"{mask['area']:.6f}", str(mask["shapes"]), "yes" if mask["allowed"] else "no"])
    return lines + table([16, 10, 14, 16, 10, 10],
                         ["mask", "GDS layer", "datatypes that differ", "XOR area (um2)", "shapes", "allowed"], rows)


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files of the chip.")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("eco", help="GDS of the metal-only release")
    parser.add_argument("--out", default="doc/changed_masks.rst")
    parser.add_argument("--run", default="", help="names of the two runs, for the document")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--allow", action="append", help="masks that may change, by kit name, comma separated")
    parser.add_argument("--layers", help="kit layer properties, by default from PDK_ROOT")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, MAX_THREADS))
    allowed_names = [name.strip() for text in arguments.allow or [",".join(METAL_ONLY)]
                     for name in text.split(",") if name.strip()]
    started = time.time()

    # Read the kit's layer names
    try:
        if arguments.layers:
            layers_path = arguments.layers
        elif os.environ.get("PDK_ROOT"):
            layers_path = os.path.join(os.environ["PDK_ROOT"], *LAYER_PROPERTIES)
        else:
            raise Failure("PDK_ROOT is not set")
        kit_names = read_kit_layers(layers_path)
        allowed = mask_names(allowed_names, kit_names)
        say(f"{len(kit_names)} layers named by {layers_path}, {len(allowed)} of them may change")

        # Read both files and list their layers
        layouts = {}
        for role, path in (("base", arguments.base), ("eco", arguments.eco)):
            say(f"reading the {role} GDS {path}")
            layouts[role] = read_layout(path, arguments.top)
        if abs(layouts["base"].dbu - layouts["eco"].dbu) > 1e-12:
            raise Failure(f"the database units differ ({layouts['base'].dbu} and {layouts['eco'].dbu} um)")
        dbu = layouts["base"].dbu
        pairs = layer_pairs(layouts["base"]) | layer_pairs(layouts["eco"])
        counts = flat_counts(layouts["base"], arguments.top) + flat_counts(layouts["eco"], arguments.top)
        order = sorted(pairs, key=lambda pair: (-counts[pair], pair))
        layouts.clear()

        # Name both inputs by content
        names = {"base": fingerprint(arguments.base)[:16], "eco": fingerprint(arguments.eco)[:16],
                 "commit": commit_name()}
    except (Failure, NamingFailure) as problem:
        say(f"cannot run: {problem}")
        return 2
    say(f"{len(order)} layer/datatypes to compare on {threads} processes")

    # Run the XOR of every layer/datatype, one process per thread
    # Each process reads both files itself, because a deep boolean kept to one core even with threads set on its store.
    results = []
    try:
        with concurrent.futures.ProcessPoolExecutor(
                max_workers=threads, mp_context=multiprocessing.get_context("spawn"), initializer=open_pair,
                initargs=(arguments.base, arguments.eco, arguments.top, 1)) as pool:
            for done, (pair, area, shapes, labels, seconds) in enumerate(pool.map(compare_pair, order), 1):
                name = kit_names.get(pair[0], "not in the kit")
                state = "identical" if shapes + labels == 0 else \
                    f"differs, {area * dbu * dbu:.6f} um2 in {shapes} shapes and {labels} labels"
                say(f"{done}/{len(order)} {pair[0]}/{pair[1]} ({name}) {state} ({seconds:.1f} s)")
                results.append((pair, area, shapes, labels))
    except (Failure, RuntimeError, concurrent.futures.process.BrokenProcessPool) as problem:
        say(f"cannot run: {problem}")
        return 2

    # Group the differences by mask
    masks = {}
    for (number, datatype), area, shapes, labels in results:
        if shapes + labels == 0:
            continue
        mask = masks.setdefault(number, {"name": kit_names.get(number, "not in the kit"), "datatypes": set(),
                                         "area": 0.0, "shapes": 0, "allowed": number in allowed})
        mask["datatypes"].add(datatype)
        mask["area"] += area * dbu * dbu
        mask["shapes"] += shapes + labels

    # Write the table
    text = "\n".join(document(arguments, names, masks, allowed_names, len(order)))
    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text)
    say(f"wrote {arguments.out} in {time.time() - started:.0f} s")

    # Judge the differences
    refused = [f"{mask['name']} ({number})" for number, mask in sorted(masks.items()) if not mask["allowed"]]
    if refused:
        say(f"masks that may not change differ: {', '.join(refused)}")
        return 1
    changed = [masks[number]["name"] for number in sorted(masks)]
    say(f"masks that differ: {', '.join(changed)}" if changed else "no mask differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
