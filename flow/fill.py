# Dongola metal and active fill

import time

import pya

TILE = 200.0
WINDOW = 800.0

started = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(design)
dbu = layout.dbu
print(f"fill: read {in_file}")


def microns(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Read the shapes near a box
# Memories are never looked into, and pad cells only for the layers that fill and density counts need, since reading
# their dense layouts for every tile would take most of the run.
MEMORY_CELLS = ("RM_IHPSG13*",)
HARD_CELLS = MEMORY_CELLS + ("sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad*")


def shapes_near(number, datatype, box, skipped=HARD_CELLS):
    shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), box)
    for name in skipped:
        shapes.unselect_cells(name)
    region = pya.Region(shapes)
    region.merged_semantics = True
    return region


# Make a fill cell and the cell that holds its copies
# A shape is (layer, width, height), centred in the cell. The first shape is the footprint that must fit the free area.
def pattern(name, *shapes):
    cell = layout.create_cell(name)
    width, height = shapes[0][1:]
    for number, shape_width, shape_height in shapes:
        left, bottom = (width - shape_width) / 2, (height - shape_height) / 2
        cell.shapes(layer(number, 22)).insert(pya.DBox(left, bottom, left + shape_width, bottom + shape_height))
    holder = layout.create_cell(f"{name}_area")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    return cell, holder


# Fill a region and return what is left of it
# The leftover keeps the spacing from the placed cells, so the next, smaller pattern can go straight into it.
def fill(region, fill_pattern, step_x, step_y, spacing, origin=(0.0, 0.0)):
    cell, holder = fill_pattern
    parts, unfilled = pya.Region(), pya.Region()
    holder.fill_region(region, cell.cell_index(), cell.bbox(), pya.Vector(microns(step_x), 0),
                       pya.Vector(0, microns(step_y)), pya.Point(*map(microns, origin)), parts,
                       pya.Vector(microns(spacing), microns(spacing)), unfilled)
    return parts + unfilled


# Find the fill area
# Fill stays inside the seal ring and out of the analog keep-out, where only the top-metal grid may run.
die = top.bbox()
inner = die.enlarged(-microns(float(seal_margin)), -microns(float(seal_margin)))
keepout_box = pya.Box(*[microns(float(value)) for value in keepout.split()])
area = pya.Region(inner) - pya.Region(keepout_box)


# Clip the fill area to a tile
# The tile is shrunk by half a fill spacing, so fill in neighbouring tiles keeps its distance without either tile
# knowing of the other.
def tile_part(box, spacing):
    half = microns(spacing / 2)
    return area & pya.Region(box.enlarged(-half, -half))


# Outline every cell
# Activ and GatPoly fill never goes over a cell, so cell outlines are their keep-out.
outlines = pya.Region()
memories = pya.Region()
pads = pya.Region()
bondpads = pya.Region()
memory_instances = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA_") and not name.startswith("sealring"):
        outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
        memory_instances.append(instance)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads.insert(instance.bbox())
        if name.startswith("bondpad"):
            bondpads.insert(instance.bbox())
outlines.merge()
memory_metals = memories.sized(microns(0.5))
pad_metals = pads.sized(microns(1.0))
bondpad_metals = bondpads.sized(microns(1.0))
pad_top_metals = pads.sized(microns(3.0))
print(f"fill: {outlines.count()} cell outlines, {time.time() - started:.0f} s")

# Set up each layer's patterns
# Metals take 4 um squares 1 um apart, which leaves open ground at 64%, below the 75% that a window of 800 um may hold.
# Beside wires the leftover gets 5 um bars both ways and then 1 um squares, all at the 0.42 um fill spacing. The
# memories use Metal1 to Metal4 inside, so they get fill on Metal5 and the top metals only. The pad ring takes a fifth
# of the die and holds little Metal2 of its own, so its I/O cells get Metal2 fill between their wires. Without it
# global Metal2 density stayed at 30%. The bond pads get none.
METAL_SPACE = 0.42
metals = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
metal_stages = [(4.0, 4.0, 5.0, 5.0, [(0.0, 0.0)]), (5.0, 1.0, 5.42, 1.42, [(0.0, 0.0)]),
                (1.0, 5.0, 1.42, 5.42, [(0.0, 0.0)]), (1.0, 1.0, 1.42, 1.42, [(0.0, 0.0)])]
# Metal2 wires run on vertical tracks 0.48 um apart, which leaves strips from 1.36 um wide between them. Bars three
# tracks apart, tried at each of the three track offsets, fill every such strip, where one fixed grid missed most.
metal2_stages = [metal_stages[0], (1.0, 5.0, 1.44, 5.42, [(0.52 + 0.48 * track, 0.0) for track in range(3)]),
                 metal_stages[1], metal_stages[3]]
patterns = {}
for number, name in metals:
    stages = metal2_stages if name == "Metal2" else metal_stages
    patterns[name] = [(pattern(f"{name}_fill_{width:g}x{height:g}", (number, width, height)), step_x, step_y, origins)
                      for width, height, step_x, step_y, origins in stages]
TOP_SPACE = 3.0
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    patterns[name] = pattern(f"{name}_fill", (number, 5.0, 10.0))
# Each GatPoly square covers an Activ square with 0.2 um to spare on every side, as the kit's own fill lays GatPoly over
# Activ (GFil.j asks for 0.18 um). The squares stand 0.8 um apart (GFil.c), and the free area keeps the GatPoly rules,
# which are wider than the Activ ones. Smaller squares take the leftover next to cells.
POLY_SPACE = 0.8
active_stages = [(pattern("Activ_fill", (5, 3.8, 3.8), (1, 3.4, 3.4)), 3.8 + POLY_SPACE),
                 (pattern("Activ_fill_small", (5, 1.6, 1.6), (1, 1.2, 1.2)), 1.6 + POLY_SPACE)]

# Keep the global and window density limits
# Figures are percent of the die, counted as the kit's density deck counts them, with drawn and fill shapes merged and
# the memories' and pad cells' own shapes included. Fill aims at 1.5 points inside each limit.
AIM = 1.5
global_limits = {"Activ": (35.0, 55.0), "GatPoly": (15.0, None), "Metal1": (35.0, 60.0), "Metal2": (35.0, 60.0),
                 "Metal3": (35.0, 60.0), "Metal4": (35.0, 60.0), "Metal5": (35.0, 60.0), "TopMetal1": (25.0, 70.0),
                 "TopMetal2": (25.0, 70.0)}
window_limits = {"Activ": (25.0, 65.0), "Metal1": (25.0, 75.0), "Metal2": (25.0, 75.0), "Metal3": (25.0, 75.0),
                 "Metal4": (25.0, 75.0), "Metal5": (25.0, 75.0)}
layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
measured = {name: {} for name in layers}


def measure(name, box, drawn):
    placed = pya.Region(top.begin_shapes_rec_overlapping(layer(layers[name], 22), box))
    measured[name][box.left, box.bottom] = ((drawn & pya.Region(box)).area() + placed.area()) * dbu * dbu


# Fill tile by tile
# Each tile reads only the shapes near it, which keeps every region small.
tile = microns(TILE)
margin = microns(10.0)
tiles = [pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]

for index, box in enumerate(tiles):
    near = box.enlarged(margin, margin)
    transistors = shapes_near(26, 0, near)
    hard = (pad_metals & pya.Region(near)) + (memory_metals & pya.Region(near))

    # Fill the lower metals
    for number, name in metals:
        drawn = shapes_near(number, 0, near, MEMORY_CELLS)
        metal = drawn + shapes_near(number, 2, near, MEMORY_CELLS)
        blocked = hard
        if number == 10:
            blocked = (memory_metals + bondpad_metals) & pya.Region(near)
        elif number == 67:
            blocked = pad_metals & pya.Region(near)
        free = tile_part(box, METAL_SPACE) - metal.sized(microns(METAL_SPACE)) - transistors.sized(microns(1.0))
        free -= shapes_near(number, 23, near) + blocked
        for fill_pattern, step_x, step_y, origins in patterns[name]:
            for origin in origins:
                free = fill(free, fill_pattern, step_x, step_y, METAL_SPACE, origin)
        # Count wires over a memory with the memory, since there they lie on its own pins.
        measure(name, box, drawn - memories if number != 67 else drawn)

    # Fill the top metals
    for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
        drawn = shapes_near(number, 0, near, MEMORY_CELLS)
        metal = drawn + shapes_near(number, 2, near, MEMORY_CELLS)
        free = tile_part(box, TOP_SPACE) - metal.sized(microns(3.0)) - transistors.sized(microns(4.9))
        free -= shapes_near(number, 23, near) + (pad_top_metals & pya.Region(near))
        fill(free, patterns[name], 8.05, 13.05, TOP_SPACE)
        measure(name, box, drawn)

    # Fill Activ and GatPoly
    # The keep-outs are 1.1 um from Activ, GatPoly, Cont, nSD:block, pSD, SalBlock, NWell and nBuLay, and 1.5 um from
    # PWell:block. Cells cover most tiles whole, so the keep-out layers are read only where open ground is left.
    active = shapes_near(1, 0, near, MEMORY_CELLS)
    poly = shapes_near(5, 0, near, MEMORY_CELLS)
    free = tile_part(box, POLY_SPACE) - (outlines & pya.Region(near)).sized(microns(1.5)) - transistors.sized(microns(1.1))
    if not free.is_empty():
        free -= (active + poly).sized(microns(1.1))
        for number, datatype in ((6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0)):
            free -= shapes_near(number, datatype, near).sized(microns(1.1))
        free -= shapes_near(46, 21, near).sized(microns(1.5)) + shapes_near(1, 23, near) + shapes_near(5, 23, near)
    for fill_pattern, step in active_stages:
        free = fill(free, fill_pattern, step, step, POLY_SPACE)
    measure("Activ", box, active)
    measure("GatPoly", box, poly)

    if index % 14 == 13:
        print(f"fill: {index + 1} of {len(tiles)} tiles, {time.time() - started:.0f} s")

# Add the memories
# Their layouts are counted once per cell type on a hierarchical copy, and spread over the tiles by overlap.
store = pya.DeepShapeStore()
cell_areas = {}
for instance in memory_instances:
    for name, number in layers.items():
        key = (instance.cell_index, name)
        if key not in cell_areas:
            shapes = layout.cell(instance.cell_index).begin_shapes_rec(layer(number, 0))
            cell_areas[key] = pya.Region(shapes, store).area() * dbu * dbu
        outline = instance.bbox()
        for box in tiles:
            overlap = (box & outline).area()
            if overlap > 0:
                measured[name][box.left, box.bottom] += cell_areas[key] * overlap / outline.area()


# Report densities against the limits
def window_starts(extent):
    count = max(1 + int((extent - WINDOW) // (WINDOW / 2)), 1)
    starts = [step * WINDOW / 2 for step in range(count)]
    if extent > WINDOW + (count - 1) * WINDOW / 2:
        starts.append(extent - WINDOW)
    return starts


def window_density(name, left, bottom):
    window = pya.DBox(left, bottom, left + WINDOW, bottom + WINDOW)
    total = 0.0
    for box in tiles:
        tile_box = box.to_dtype(dbu)
        total += measured[name][box.left, box.bottom] * (tile_box & window).area() / tile_box.area()
    return 100.0 * total / window.area()


die_area = die.to_dtype(dbu).area()
short = []
starts = window_starts(die.to_dtype(dbu).width())
for name in layers:
    low, high = global_limits[name]
    density = 100.0 * sum(measured[name].values()) / die_area
    print(f"fill: {name} {density:.2f}% of the die, at least {low:g}%" + (f", at most {high:g}%" if high else ""))
    if density < low + AIM or high and density > high - AIM:
        short.append(f"{name} global")
    if name in window_limits:
        low, high = window_limits[name]
        densities = [window_density(name, left, bottom) for left in starts for bottom in starts]
        print(f"fill: {name} in windows of {WINDOW:g} um {min(densities):.2f}% to {max(densities):.2f}%, "
              f"at least {low:g}%, at most {high:g}%")
        if min(densities) < low + AIM or max(densities) > high - AIM:
            short.append(f"{name} windows")
if short:
    print(f"fill: WARNING, within {AIM:g} points of a limit or past it: {', '.join(short)}")

# Leave the dates out of the header, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"fill: wrote {out_file}, {time.time() - started:.0f} s")
