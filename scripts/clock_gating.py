#!/usr/bin/env python3
# Clock gating share and levels

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from scan_shift import CannotRun, netlist_from, output_pins, read_netlist, say, unused_spare_cells

MIN_PERCENT = 90.0
FLOP = re.compile(r"sg13g2_s?df\w+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+")
INPUT_PAD = re.compile(r"sg13g2_IOPadIn")


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description="Count flops behind clock gates, by gate level and unit.")
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--build", default="build/checks/gating", help="working folder")
    parser.add_argument("--min-percent", type=float, default=MIN_PERCENT, help="least share of gated flops")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.build, exist_ok=True)
        netlist = netlist_from(arguments.netlist, arguments.build)
        outputs = output_pins()
        ports, instances = read_netlist(netlist)
        say(f"{netlist}: {len(instances)} instances, {len(ports)} ports")

        # Map each net to its driver
        drivers = {}
        for master, name, pins in instances:
            for pin in outputs.get(master, ()):
                if pin in pins and pins[pin]:
                    drivers[pins[pin]] = (master, name, pins)

        # Walk a clock net to its root, listing the gates from the root down
        # Clock muxes are followed on A0, their input in functional mode.
        traced = {}

        def trace(net):
            path = []
            seen = []
            while True:
                if net in traced:
                    gates, root = traced[net]
                    break
                seen.append((net, len(path)))
                if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                    gates, root = [], net
                    break
                if net not in drivers:
                    gates, root = [], f"undriven {net}"
                    break
                master, name, pins = drivers[net]
                if GATE.fullmatch(master):
                    path.append(name)
                    net = pins.get("CLK", "")
                elif PASS_THROUGH.fullmatch(master):
                    net = pins.get("A", "")
                elif CLOCK_MUX.fullmatch(master):
                    net = pins.get("A0", "")
                elif INPUT_PAD.fullmatch(master):
                    net = pins.get("pad", "")
                else:
                    gates, root = [], name
                    break
            # Store the walk for every net passed, so that shared branches are walked once
            for passed, depth in seen:
                traced[passed] = (gates + list(reversed(path[depth:])), root)
            return traced[seen[0][0]] if seen else (gates, root)

        # Set the unused spare cells apart
        # Unused spare flops have their clocks tied low and count as ungated. The share is judged without them, and a
        # spare flop in use counts as any other flop.
        spares, unused = unused_spare_cells(instances, ports, outputs)
        spare_flops = [name for name in unused if FLOP.fullmatch(spares[name][0])]
        say(f"skipped {len(unused)} unused spare cells, {len(spare_flops)} of them flops, "
            f"{len(spares) - len(unused)} spare cells in use")
        flops = [(name, pins) for master, name, pins in instances if FLOP.fullmatch(master) and name not in unused]
        gates = {name: pins for master, name, pins in instances if GATE.fullmatch(master)}
        if not flops:
            raise CannotRun("no flops in the netlist")
        if not gates:
            say("no clock gates in the netlist")
    except CannotRun as problem:
        say(f"FAIL, cannot run: {problem}")
        return 2

    # Count flops by level and unit
    by_level = Counter()
    by_unit = defaultdict(Counter)
    ungated = Counter()
    for name, pins in flops:
        if "CLK" not in pins:
            say(f"FAIL, cannot run: flop {name} has no clock pin")
            return 2
        chain, root = trace(pins["CLK"])
        level = len(chain)
        by_level[level] += 1
        by_unit[unit_of(name)][level] += 1
        if level == 0:
            ungated[(unit_of(name), root)] += 1

    # Count gates by level and unit
    gate_levels = defaultdict(Counter)
    for name, pins in gates.items():
        chain, root = trace(pins.get("GCLK", ""))
        gate_levels[unit_of(name)][len(chain)] += 1
    deepest = max([max(levels) for levels in by_unit.values()] + [1])

    say(f"{len(flops)} flops, {len(gates)} clock gates")
    header = "unit".ljust(20) + "flops".rjust(7) + "".join(f"  level {level}".rjust(9) for level in range(deepest + 1))
    say("flops by the number of gates above them")
    say(header + "   gated")
    for unit in sorted(by_unit):
        counts = by_unit[unit]
        total = sum(counts.values())
        say(unit.ljust(20) + f"{total:7d}" + "".join(f"{counts[level]:9d}" for level in range(deepest + 1))
            + f"  {100.0 * (total - counts[0]) / total:5.1f}%")
    say("all".ljust(20) + f"{len(flops):7d}" + "".join(f"{by_level[level]:9d}" for level in range(deepest + 1)))
    say("clock gates by level")
    for unit in sorted(gate_levels):
        say(unit.ljust(20) + "".join(f"  level {level}: {gate_levels[unit][level]}"
                                     for level in range(1, deepest + 1) if gate_levels[unit][level]))
    totals = sum(gate_levels.values(), Counter())
    say("all".ljust(20) + "".join(f"  level {level}: {totals[level]}" for level in range(1, deepest + 1)))
    for (unit, root), count in ungated.most_common(8):
        say(f"ungated: {count} flops of {unit} on {root}")

    share = 100.0 * (len(flops) - by_level[0]) / len(flops)
    with_spares = 100.0 * (len(flops) - by_level[0]) / (len(flops) + len(spare_flops))
    say(f"{share:.1f}% of flops behind a clock gate without the unused spare flops, {with_spares:.1f}% with them")
    if share < arguments.min_percent:
        say(f"FAIL, {share:.1f}% of flops behind a clock gate, below {arguments.min_percent:.1f}%")
        return 1
    say(f"PASS, {share:.1f}% of flops behind a clock gate, {deepest} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
