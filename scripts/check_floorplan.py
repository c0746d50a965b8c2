#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spares import block_spares, unused_spares  # noqa: E402

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT_SIDE = 300.0
HALO = 40.0
BACK_TO_BACK = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAINS = 4

SIDES = {
    "west": ["samp_clk", "samp_strobe"] + [f"samp_i_{bit}" for bit in range(11, -1, -1)],
    "south": [f"samp_q_{bit}" for bit in range(11, -1, -1)],
    "east": ["msg_clk"] + [f"msg_data_{bit}" for bit in range(7, -1, -1)]
    + ["msg_valid", "msg_ready", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq"],
    "north": ["rst_n", "pps", "test_mode", "scan_en"] + [f"scan_in_{bit}" for bit in range(3, -1, -1)]
    + [f"scan_out_{bit}" for bit in range(3, -1, -1)] + ["clk"],
}
CORE_SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
IO_SUPPLY_PADS = ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

# Rows south to north: name, instance patterns, orientation, pins facing north
ROWS = [
    ("S", ["u_core.u_sample_buffer.u_bank{}.u_macro".format(index) for index in range(4)], "MX"),
    ("M1 lower", ["u_core.u_detector.u_lane0.u_bins.u_macro", "u_core.u_detector.u_lane1.u_bins.u_macro"], "R0"),
    ("M1 upper", ["u_core.u_detector.u_lane2.u_bins.u_macro", "u_core.u_detector.u_lane3.u_bins.u_macro"], "MX"),
    ("M2 lower", ["u_core.u_tracker.u_state.u_macro", "u_core.u_decoder.u_metrics.u_macro"], "R0"),
    ("M2 upper", ["u_core.u_decoder.u_survivor0.u_macro", "u_core.u_decoder.u_survivor1.u_macro"], "MX"),
    ("N", ["u_core.u_decoder.u_survivor2.u_macro", "u_core.u_decoder.u_survivor3.u_macro"], "R0"),
]
FIFTH_BANK = "u_core.u_detector.u_lane4.u_bins.u_macro"


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"  ok    {message}")
        else:
            print(f"  FAIL  {message}")
            self.failures += 1
        return condition


def relaunch():
    # Run again inside OpenROAD's Python, which holds the database reader.
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL, openroad not found")
        sys.exit(2)
    result = subprocess.run([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode if result.returncode else 0)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return tuple(microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def read_block(odb, path):
    if not os.path.isfile(path):
        print(f"check_floorplan: FAIL, no database {path}")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_floorplan: FAIL, {path} holds no design")
        sys.exit(2)
    return chip.getBlock()


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_start(check, block):
    print("Starting utilization")
    core = box_of(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(abs(width - height) < 0.01, f"core is square ({width:.2f} x {height:.2f} um)")
    used = sum(cell_area(block, inst) for inst in block.getInsts()
               if inst.getMaster().isBlock() or inst.getMaster().isCore())
    utilization = 100 * used / (width * height)
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")


def check_keepout(check, block):
    print("Keep-out")
    core = box_of(block, block.getCoreArea())
    keepout = (core[2] - KEEPOUT_SIDE, core[3] - KEEPOUT_SIDE, core[2], core[3])

    def inside(box):
        return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]

    def covers(box):
        return (box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01
                and box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01)

    blocked = any(covers(box_of(block, blockage.getBBox())) for blockage in block.getBlockages())
    check.expect(blocked, "placement blockage covers the 300 um square")
    cells = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isCore() and inst.isPlaced() and inside(box_of(block, inst.getBBox()))]
    check.expect(not cells, f"no cell in the square ({len(cells)} found{': ' + cells[0] if cells else ''})")
    rows = [row.getName() for row in block.getRows() if inside(box_of(block, row.getBBox()))]
    check.expect(not rows, f"no row in the square ({len(rows)} found)")
    for layer in SIGNAL_LAYERS:
        shapes = [box_of(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer().getName() == layer]
        if layer.startswith("TopMetal"):
            present = any(inside(box) for box in shapes)
            check.expect(present, f"routing blockage between the straps on {layer}")
        else:
            check.expect(any(covers(box) for box in shapes), f"routing blockage covers the square on {layer}")


def pad_side(block, inst):
    die = box_of(block, block.getDieArea())
    box = box_of(block, inst.getBBox())
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get), centre_x, centre_y


def check_pads(check, block):
    print("Pad ring")
    pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    check.expect(len(pads) == 75, f"75 pads ({len(pads)} found)")
    corners = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
    check.expect(len(corners) == 4, f"4 corner cells ({len(corners)} found)")
    bonds = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
    check.expect(len(bonds) == len(pads), f"a bond pad for every pad ({len(bonds)} found)")
    placed = {}
    supplies = {side: {} for side in SIDES}
    for inst in pads:
        side, centre_x, centre_y = pad_side(block, inst)
        name = inst.getName()
        master = inst.getMaster().getName()
        if master in CORE_SUPPLY_PADS + IO_SUPPLY_PADS:
            supplies[side][master] = supplies[side].get(master, 0) + 1
        elif name.startswith("u_pad_"):
            placed[name[len("u_pad_"):]] = (side, centre_x, centre_y)
    for side, order in SIDES.items():
        found = [name for name in order if name in placed and placed[name][0] == side]
        check.expect(len(found) == len(order), f"{side}: all {len(order)} signal pads on this edge ({len(found)} found)")
        # Clockwise: north west to east, east north to south, south east to west, west south to north
        key = {"north": lambda item: item[1], "east": lambda item: -item[2],
               "south": lambda item: -item[1], "west": lambda item: item[2]}[side]
        actual = [name for name, _ in sorted(((name, placed[name]) for name in found), key=lambda pair: key(pair[1]))]
        check.expect(actual == found, f"{side}: signal pads in plan order")
        core_supplies = sum(supplies[side].get(master, 0) for master in CORE_SUPPLY_PADS)
        io_supplies = [supplies[side].get(master, 0) for master in IO_SUPPLY_PADS]
        check.expect(core_supplies == 3 and io_supplies == [1, 1], f"{side}: 3 core supply pads, 1 IOVDD and 1 IOVSS")
    for master in CORE_SUPPLY_PADS:
        total = sum(supplies[side].get(master, 0) for side in SIDES)
        check.expect(total == 6, f"6 {master} pads ({total} found)")
    return placed


def check_macros(check, block, pads):
    print("Macro rows")
    core = box_of(block, block.getCoreArea())
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    planned = [name for _, names, _ in ROWS for name in names] + ([FIFTH_BANK] if FIFTH_BANK in macros else [])
    check.expect(sorted(macros) == sorted(planned), f"{len(planned)} macros, all in the plan ({len(macros)} found)")
    for name, inst in sorted(macros.items()):
        if inst.getOrient() not in ("R0", "MX"):
            check.expect(False, f"{name} in R0 or MX (found {inst.getOrient()})")
    check.expect(all(inst.getOrient() in ("R0", "MX") for inst in macros.values()), "every macro in R0 or MX")
    check.expect(all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros.values()),
                 "every macro fixed")
    boxes = {}
    previous_top = None
    previous_pins_north = None
    for row, names, orientation in ROWS:
        present = [name for name in names if name in macros]
        if len(present) != len(names):
            check.expect(False, f"row {row}: macros present")
            continue
        insts = [macros[name] for name in names]
        row_boxes = [box_of(block, inst.getBBox()) for inst in insts]
        boxes[row] = row_boxes
        check.expect(all(inst.getOrient() == orientation for inst in insts), f"row {row}: {orientation}")
        check.expect(abs(row_boxes[0][0] - core[0]) < 1.0, f"row {row}: starts at the core's west edge")
        bottoms = {round(box[1], 2) for box in row_boxes}
        check.expect(len(bottoms) == 1, f"row {row}: bottoms aligned")
        check.expect(all(row_boxes[index][0] < row_boxes[index + 1][0] for index in range(len(row_boxes) - 1)),
                     f"row {row}: in plan order from the west")
        bottom = min(box[1] for box in row_boxes)
        top = max(box[3] for box in row_boxes)
        pins_north = orientation == "MX"
        if previous_top is not None:
            gap = bottom - previous_top
            halos = int(previous_pins_north) + int(not pins_north)
            if halos:
                check.expect(gap >= halos * HALO - 0.01, f"row {row}: {gap:.1f} um above the last row, {halos * HALO:.0f} needed")
            else:
                check.expect(gap >= BACK_TO_BACK - 0.01, f"row {row}: back to back, {gap:.1f} um apart")
        previous_top = top
        previous_pins_north = pins_north
    if "S" in boxes:
        check.expect(abs(boxes["S"][0][1] - core[1]) < 1.0, "row S on the core's south edge")
    if "N" in boxes:
        north_top = max(box[3] for box in boxes["N"])
        check.expect(abs(north_top - core[3]) < 1.0, "row N on the core's north edge")
        north_end = max(box[2] for box in boxes["N"])
        keepout_west = core[2] - KEEPOUT_SIDE
        check.expect(north_end <= keepout_west, f"row N ends at {north_end:.1f} um, clear of the keep-out")
        if "clk" in pads:
            clk_x = pads["clk"][1]
            check.expect(north_end <= clk_x <= keepout_west,
                         f"clk pad centre {clk_x:.1f} um opposite the gap ({north_end:.1f} to {keepout_west:.1f} um)")
    inside = all(core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1]
                 and box[3] <= core[3] + 0.01 for box in (box_of(block, inst.getBBox()) for inst in macros.values()))
    check.expect(inside, "every macro inside the core")


def check_scan(check, block):
    print("Scan")
    ports = {bterm.getName() for bterm in block.getBTerms()}
    wanted = ["scan_en", "test_mode"] + [f"scan_in[{bit}]" for bit in range(CHAINS)] + [f"scan_out[{bit}]" for bit in range(CHAINS)]
    missing = [name for name in wanted if name not in ports]
    check.expect(not missing, f"scan ports present{' (missing ' + ', '.join(missing) + ')' if missing else ''}")
    # Unused spare flops have their clocks tied low and stay out of the chains. A spare flop in use must be in one.
    spares = block_spares(block)
    unused = unused_spares(spares)
    print(f"  note  skipped {len(unused)} unused spare cells, {len(spares) - len(unused)} spare cells in use")
    for name in sorted(set(spares) - unused):
        print(f"  note  spare cell in use: {name} ({spares[name][0]})")
    flops = [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.getMaster().isSequential()
             and inst.getName() not in unused]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(
        ("sg13g2_sdf", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_dllrq"))]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    check.expect(not plain, f"every flop is a scan flop ({len(scan)} scan, {len(plain)} plain{': ' + plain[0] if plain else ''})")
    tied = [inst for inst in scan if is_tied(inst.findITerm("SCE"))]
    if len(tied) == len(scan):
        print(f"  note  chains not stitched yet: scan enable tied low on all {len(scan)} scan flops")
        return
    check.expect(not tied, f"every scan enable is driven ({len(tied)} tied)")
    unreached = [inst.getName() for inst in scan if source_of(inst.findITerm("SCE").getNet()) != "scan_en"]
    check.expect(not unreached, f"every scan enable comes from scan_en ({len(unreached)} do not)")
    chains = [trace_chain(block, chain) for chain in range(CHAINS)]
    lengths = [len([cell for cell in chain if is_scan_flop(cell)]) if chain else 0 for chain in chains]
    check.expect(all(chains), f"{CHAINS} chains from scan_in to scan_out ({lengths} flops)")
    members = [cell.getName() for chain in chains if chain for cell in chain if is_scan_flop(cell)]
    check.expect(len(members) == len(scan) and len(set(members)) == len(scan),
                 f"chains hold every scan flop once ({len(set(members))} of {len(scan)})")
    check.expect(max(lengths) - min(lengths) <= 1, "chains balanced within one flop")
    ends = [chain[-1].getName() for chain in chains if chain and "first_stage" in chain[-1].getName()]
    check.expect(not ends, f"no chain ends on a synchronizer's first stage{' (' + ends[0] + ')' if ends else ''}")
    check_lockups(check, chains)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def is_tied(iterm):
    net = iterm.getNet()
    if net is None:
        return True
    for driver in net.getITerms():
        if driver.isOutputSignal() and driver.getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
            return True
    return False


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def source_of(net):
    # Walk back through buffers to an input pad, and name its port.
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_IOPadIn"):
            pad_net = inst.findITerm("pad").getNet()
            return pad_net.getBTerms()[0].getName() if pad_net and pad_net.getBTerms() else None
        else:
            return None
    return None


def scan_loads(net):
    # Loads reached through buffers alone: scan data pins, lockup latches and scan_out pads.
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(inst)
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(inst)
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p" and drives_scan_out(inst):
                found.append(inst)
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                pending.append(inst.findITerm("X").getNet())
    return found


def drives_scan_out(pad):
    net = pad.findITerm("pad").getNet()
    return net is not None and any(bterm.getName().startswith("scan_out[") for bterm in net.getBTerms())


def trace_chain(block, chain):
    # Follow scan data from the input pad through each flop and lockup latch to the output pad.
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None or bterm.getNet() is None:
        return None
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPadIn")]
    if not pads:
        return None
    net = pads[0].findITerm("p2c").getNet()
    cells = []
    while len(cells) <= 100000:
        loads = scan_loads(net)
        if len(loads) != 1:
            return None
        load = loads[0]
        if load.getMaster().getName().startswith("sg13g2_IOPadOut"):
            pad_net = load.findITerm("pad").getNet()
            names = [term.getName() for term in pad_net.getBTerms()] if pad_net else []
            return cells if f"scan_out[{chain}]" in names else None
        cells.append(load)
        net = load.findITerm("Q").getNet()
    return None


def clock_tree(inst, pin="CLK"):
    # Name the clock tree of a register: the gates, test muxes and inverters from the root down to the first gate.
    net = inst.findITerm(pin).getNet()
    cells = []
    inverted = False
    muxed = False
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            break
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = cell.findITerm("A").getNet()
            continue
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
            cells.append(cell.getName())
            net = cell.findITerm("A").getNet()
            continue
        cells.append(cell.getName())
        if master.startswith("sg13g2_slgcp"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_mux2"):
            muxed = True
            net = cell.findITerm("A1").getNet()
        else:
            break
    root_down = list(reversed(cells))
    for index, name in enumerate(root_down):
        if block_master(inst, name).startswith("sg13g2_slgcp"):
            root_down = root_down[:index + 1]
            break
    return tuple(root_down), inverted, muxed


def block_master(inst, name):
    return inst.getBlock().findInst(name).getMaster().getName()


def check_lockups(check, chains):
    # A chain that passes between clock trees needs a lockup latch there, and a falling-edge flop never follows a
    # rising-edge one without one, since it would take that flop's data in the same cycle.
    missing = []
    backwards = []
    changes = 0
    for chain in chains:
        if not chain:
            continue
        previous = None
        latch = False
        for cell in chain:
            if not is_scan_flop(cell):
                latch = True
                continue
            tree = clock_tree(cell)
            if previous is not None:
                if previous[0] != tree[0]:
                    changes += 1
                    if not latch:
                        missing.append(cell.getName())
                if tree[1] and not previous[1] and not latch:
                    backwards.append(cell.getName())
            previous = tree
            latch = False
    check.expect(not missing, f"a lockup latch wherever a chain changes clock tree ({changes} changes, {len(missing)} missing"
                 f"{': before ' + missing[0] if missing else ''})")
    check.expect(not backwards, f"no falling-edge flop straight after a rising-edge one ({len(backwards)} found)")
    muxed = [chain[index].getName() for chain in chains if chain for index in (0, -1) if clock_tree(chain[index])[2]]
    check.expect(not muxed, f"every chain starts and ends on the clk tree itself ({len(muxed)} ends on a test clock mux)")


def check_layers(check, block):
    print("Routing layers")
    tech = block.getDataBase().getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    check.expect(routing == SIGNAL_LAYERS, f"routing layers Metal1 to TopMetal2 ({', '.join(routing)})")
    top = block.getMaxRoutingLayer()
    if top > 0:
        name = tech.findRoutingLayer(top).getName()
        check.expect(name in SIGNAL_LAYERS, f"signal routing ends on {name}")
    above = [net.getName() for net in block.getNets() if net.getWire() is not None
             and any(layer not in SIGNAL_LAYERS for layer in wire_layers(net.getWire()))]
    check.expect(not above, "no signal wire above TopMetal2")


def wire_layers(wire):
    decoder = __import__("odb").dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())


def main():
    try:
        import odb
    except ImportError:
        relaunch()
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets on placed databases.")
    parser.add_argument("placed", nargs="?", default="build/place/dongola.odb")
    parser.add_argument("--floorplan", default="build/floorplan/dongola.odb")
    args = parser.parse_args()
    check = Check()
    print(f"check_floorplan: {args.floorplan}")
    check_start(check, read_block(odb, args.floorplan))
    print(f"check_floorplan: {args.placed}")
    block = read_block(odb, args.placed)
    check_keepout(check, block)
    pads = check_pads(check, block)
    check_macros(check, block, pads)
    check_scan(check, block)
    check_layers(check, block)
    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL, could not run: {error!r}")
        sys.exit(2)
