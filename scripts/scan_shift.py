#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import Counter

from spares import netlist_spares, unused_spares

CHAINS = 4
PERIOD_NS = 40.0
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LOCKUP_LATCH = "sg13g2_dllrq_1"

# Flop and latch outputs switch this long after their edge. With zero-delay cells, a register after a buffered clock
# would otherwise take the new value of a register on a shorter branch.
OUTPUT_DELAY_NS = 0.1

MEMORY_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
PHYSICAL_ONLY = re.compile(r"bondpad_\w+")


class CannotRun(Exception):
    pass


def say(message):
    print(f"{os.path.basename(sys.argv[0]).removesuffix('.py')}: {message}", flush=True)


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} not found")
    return path


def run(command, log, timeout):
    # Stop the whole process group on a time-out, since iverilog leaves its compiler running otherwise
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} exited with {process.returncode}, see {log}")
    return time.time() - started


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(folder):
        raise CannotRun(f"no kit at {folder}")
    return folder


def netlist_from(source, folder):
    # Write a database's netlist
    if not os.path.isfile(source):
        raise CannotRun(f"no netlist at {source}")
    if not source.endswith(".odb"):
        return source
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    say(f"writing the netlist of {source}")
    run([tool("openroad"), "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(folder, "write_netlist.log"), 600)
    if not os.path.isfile(netlist):
        raise CannotRun(f"openroad wrote no {netlist}")
    return netlist


def masters(netlist):
    # Count instances by master
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CannotRun(f"no cell instances in {netlist}")
    return counts


def output_pins():
    # Read each kit cell's outputs from its model
    kit = kit_folder()
    outputs = {}
    for path in [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
                 os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]:
        if not os.path.isfile(path):
            raise CannotRun(f"no kit model {path}")
        with open(path) as text:
            for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule\b", text.read(), flags=re.S | re.M):
                names = set()
                for declaration in re.findall(r"^\s*output\s+([^;]*);", body, flags=re.M):
                    names.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", declaration).split(","))
                outputs[module] = names
    return outputs


def read_netlist(path):
    # Split the netlist into ports and instances
    with open(path) as text:
        netlist = re.sub(r"//[^\n]*", "", text.read())
    ports = set()
    for declaration in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;]*);", netlist, flags=re.M):
        ports.update(name.strip() for name in declaration.split(","))
    if not ports:
        raise CannotRun(f"no ports in {path}")
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", flags=re.S | re.M)
    for master, name, body in statement.findall(netlist):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        raise CannotRun(f"no instances in {path}")
    if re.search(r"^\s*assign\b", netlist, flags=re.M):
        raise CannotRun(f"{path} has assign statements, which this script does not follow")
    return ports, instances


def unused_spare_cells(instances, ports, outputs):
    # Tell the unused spare cells from those in use by their connections, and list those in use
    try:
        spares = netlist_spares(instances, ports, outputs)
    except ValueError as problem:
        raise CannotRun(str(problem))
    unused = unused_spares(spares)
    for name in sorted(set(spares) - unused):
        say(f"spare cell in use: {name} ({spares[name][0]})")
    return spares, unused


def write_cell_models(folder, used):
    # Take the kit's cell models, without timing checks, with delayed outputs
    kit = kit_folder()
    cell_verilog = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sources = [os.path.join(cell_verilog, "sg13g2_udp.v"), os.path.join(cell_verilog, "sg13g2_stdcell.v")]
    for path in sources:
        if not os.path.isfile(path):
            raise CannotRun(f"no kit model {path}")
    with open(sources[1]) as text:
        cells = text.read()
    cells = re.sub(r"\bspecify\b.*?\bendspecify\b", "", cells, flags=re.S)
    cells = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", cells, flags=re.M)
    cells = re.sub(r"\bdelayed_(\w+)", r"\1", cells)
    cells, delayed = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({OUTPUT_DELAY_NS}) (\1,", cells)
    if delayed == 0:
        raise CannotRun(f"no register output found in {sources[1]}")
    models = os.path.join(folder, "cells.v")
    with open(models, "w") as output:
        output.write(f"// Made by {os.path.relpath(__file__)} from {sources[1]}\n")
        output.write(cells)

        # Stub the bond pads, which have no model
        for master in sorted(used):
            if PHYSICAL_ONLY.fullmatch(master):
                output.write(f"\nmodule {master} (pad);\n  inout pad;\nendmodule\n")

    # Add pads and memories
    files = [sources[0], models, os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    memory_verilog = os.path.join(kit, "sg13g2_sram", "verilog")
    for master in sorted(used):
        if master.startswith("RM_IHPSG13_"):
            files.append(os.path.join(memory_verilog, master + ".v"))
    files += [os.path.join(memory_verilog, name) for name in MEMORY_MODELS]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"no model {path}")

    # Check every master has a model
    defined = set()
    for path in files:
        with open(path, errors="replace") as text:
            defined.update(re.findall(r"^\s*module\s+(\w+)", text.read(), flags=re.M))
    missing = sorted(set(used) - defined)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    return files


def compile_bench(folder, bench, netlist, models, timeout):
    simulation = os.path.join(folder, "sim.vvp")
    command = [tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", bench[0]]
    command += bench[1:] + [netlist] + models
    say(f"compiling {os.path.basename(netlist)} with {len(models)} model files")
    seconds = run(command, os.path.join(folder, "compile.log"), timeout)
    say(f"compiled in {seconds:.0f} s")
    return simulation


def write_patterns(folder, cycles, seed):
    generator = random.Random(seed)
    bits = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in range(CHAINS)]
    path = os.path.join(folder, "patterns.hex")
    with open(path, "w") as output:
        for cycle in range(cycles):
            output.write("%x\n" % sum(bits[chain][cycle] << chain for chain in range(CHAINS)))
    return path, ["".join(str(bit) for bit in bits[chain]) for chain in range(CHAINS)]


def read_outputs(log, cycles):
    # Collect scan_out per cycle, scan_out[3] first on each line
    outputs = [[] for chain in range(CHAINS)]
    finished = False
    with open(log) as text:
        for line in text:
            words = line.split()
            if not words or words[0] != "shift":
                continue
            if len(words) == 3 and words[1] == "done":
                finished = True
                continue
            if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[01xz]{%d}" % CHAINS, words[2]):
                raise CannotRun(f"unparsed line in {log}: {line.strip()}")
            if int(words[1]) != len(outputs[0]):
                raise CannotRun(f"cycle {words[1]} out of order in {log}")
            for chain in range(CHAINS):
                outputs[chain].append(words[2][CHAINS - 1 - chain])
    if not finished or len(outputs[0]) != cycles:
        raise CannotRun(f"{log} holds {len(outputs[0])} of {cycles} cycles and no end line")
    return ["".join(chain_bits) for chain_bits in outputs]


def shift_length(sent, seen):
    # Find the shortest delay at which every later bit matches
    cycles = len(sent)
    for length in range(1, cycles - 64):
        if seen[length:] == sent[:cycles - length]:
            return length
    return None


def first_mismatch(sent, seen, length):
    for cycle in range(length, len(sent)):
        if seen[cycle] != sent[cycle - length]:
            return cycle
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--build", default="build/checks/scan", help="working folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.build, exist_ok=True)
        netlist = netlist_from(arguments.netlist, arguments.build)

        # Count scan flops and lockup latches
        # Unused spare flops have their clocks tied low and belong to no chain, so they are left out of the count.
        # A spare cell in use counts as any other cell.
        ports, instances = read_netlist(netlist)
        spares, unused = unused_spare_cells(instances, ports, output_pins())
        used = Counter(master for master, name, pins in instances if name not in unused)
        flops = sum(count for master, count in used.items() if SCAN_FLOP.fullmatch(master))
        latches = used.get(LOCKUP_LATCH, 0)
        spare_flops = sum(1 for name in unused if SCAN_FLOP.fullmatch(spares[name][0]))
        say(f"skipped {len(unused)} unused spare cells, {spare_flops} of them scan flops, "
            f"{len(spares) - len(unused)} spare cells in use")
        say(f"{netlist}: {flops} scan flops, {latches} lockup latches")
        if flops == 0:
            raise CannotRun("no scan flops in the netlist")

        # Simulate the shift
        models = write_cell_models(arguments.build, {master for master, name, pins in instances})
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "dongola_scan_tb.sv")
        simulation = compile_bench(arguments.build, ["dongola_scan_tb", bench], netlist, models, arguments.timeout)
        cycles = 2 * -(-flops // CHAINS) + 256
        patterns, sent = write_patterns(arguments.build, cycles, arguments.seed)
        say(f"shifting {cycles} cycles at {PERIOD_NS:.0f} ns")
        log = os.path.join(arguments.build, "shift.log")
        seconds = run([tool("vvp"), "-n", simulation, f"+patterns={patterns}", f"+cycles={cycles}"], log,
                      arguments.timeout)
        say(f"simulated in {seconds:.0f} s")
        seen = read_outputs(log, cycles)
    except CannotRun as problem:
        say(f"FAIL, cannot run: {problem}")
        return 2

    # Judge each chain
    lengths = []
    failures = 0
    expected = [flops // CHAINS + (1 if chain < flops % CHAINS else 0) for chain in range(CHAINS)]
    for chain in range(CHAINS):
        length = shift_length(sent[chain], seen[chain])
        lengths.append(length)
        if length is None:
            failures += 1
            say(f"chain {chain}: FAIL, no shift length fits")
            cycle = first_mismatch(sent[chain], seen[chain], expected[chain])
            if cycle is not None:
                say(f"chain {chain}: at {expected[chain]} cycles the first mismatch is in cycle {cycle} "
                    f"(scan_out[{chain}] = {seen[chain][cycle]}, expected {sent[chain][cycle - expected[chain]]})")
        else:
            say(f"chain {chain}: all {cycles - length} bits out of scan_out[{chain}] after {length} cycles")
    if failures == 0:
        if sum(lengths) != flops:
            failures += 1
            say(f"FAIL, the chains hold {sum(lengths)} flops, the netlist {flops}")
        elif max(lengths) - min(lengths) > 1:
            failures += 1
            say(f"FAIL, chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")
    if failures:
        say("FAIL")
        return 1
    say(f"PASS, {CHAINS} chains of {'/'.join(str(length) for length in lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
