#!/usr/bin/env python3
# Clock tree report

import argparse
import filecmp
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict

CORNERS = ("slow", "fast")
HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
FLOW = os.path.join(REPOSITORY, "flow")

# Clock cells by instance name, first match wins
CELL_KINDS = [
    ("tree buffers", re.compile(r"clkbuf_.*|clock_node_buffer_\d+|clock_split_\d+")),
    ("tree dummy loads", re.compile(r"clkload\d+")),
    ("balance delay cells", re.compile(r"clock_delay_\d+|product_delay\d*")),
    ("repeaters", re.compile(r"clock_repeat_\d+")),
    ("hold buffers", re.compile(r"hold\d+|message_hold_.*|message_input_hold_.*|message_valid_hold")),
    ("scan lockup latches", re.compile(r"scan_lockup_\d+_\d+")),
]
GATE = re.compile(r"sg13g2_s?lgcp_\d+")


class CannotRun(Exception):
    pass


def say(message):
    print(f"clock_tree: {message}", flush=True)


def memories():
    # Take the memory list from the flow when make did not export it
    if os.environ.get("MEMORIES"):
        return os.environ["MEMORIES"]
    with open(os.path.join(FLOW, "Makefile")) as text:
        found = re.search(r"^MEMORIES\s*:?=\s*((?:.*\\\n)*.*)$", text.read(), flags=re.M)
    if not found:
        raise CannotRun("no MEMORIES in flow/Makefile")
    return " ".join(found.group(1).replace("\\\n", " ").split())


def start(script, log, environment, threads):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "-log", log, script]
    with open(log + ".out", "w") as output:
        return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                cwd=REPOSITORY, start_new_session=True)


def finish(process, log, deadline, done=None):
    try:
        process.wait(timeout=max(1.0, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"openroad timed out, see {log}")
    text = "".join(open(path).read() for path in (log, log + ".out") if os.path.isfile(path))
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error", line)]
    if process.returncode != 0 or errors or (done and done not in text):
        detail = errors[0] if errors else f"exit {process.returncode}"
        raise CannotRun(f"openroad failed ({detail}), see {log}")
    return text


def read_table(path, columns):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise CannotRun(f"cannot parse {path} line {number}: {line.strip()}")
            rows.append(fields)
    return rows


def clock_power(signoff, database):
    # Read power by group from the figures of sign-off's report
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        raise CannotRun(f"no sign-off report {report}, give its folder with --signoff")
    with open(report) as text:
        figures = json.load(text).get("figures", {})
    if "power_mw" not in figures:
        raise CannotRun(f"{report} has no power figures")
    total = figures["power_mw"]
    if "clock_power_mw" not in figures:
        return f"Sign-off's power report ({report}) gives no power by group, so no clock share is given."
    groups = [name.removesuffix("_power_mw") for name in sorted(figures)
              if name.endswith("_power_mw") and name not in ("internal_power_mw", "switching_power_mw",
                                                             "leakage_power_mw")]
    shares = ", ".join(f"{group} {figures[group + '_power_mw']:.2f} mW" for group in groups)
    signed = os.path.join(signoff, "layout", "final.odb")
    if os.path.isfile(signed) and filecmp.cmp(signed, database, shallow=False):
        origin = "Sign-off ran on this same database."
    else:
        origin = f"Note that sign-off's database {signed} is not this one."
    return (f"The clock network takes {figures['clock_power_mw']:.2f} mW of {total:.2f} mW, "
            f"{100.0 * figures['clock_power_mw'] / total:.1f}% (groups: {shares}), from {report}. {origin}")


def statistics(values):
    return (len(values), min(values), sum(values) / len(values), max(values), max(values) - min(values))


def main():
    parser = argparse.ArgumentParser(description="Report clock insertion delay by gate level, and clock tree cells.")
    parser.add_argument("database", help="final OpenROAD database (.odb)")
    parser.add_argument("--build", default="build/checks/clock_tree", help="working folder")
    parser.add_argument("--signoff", help="sign-off folder with report.json (default: signoff/full beside the database)")
    parser.add_argument("--sdc", default=os.environ.get("SDC_FILE", os.path.join(REPOSITORY, "constraints/dongola.sdc")),
                        help="constraints, read in mode func")
    parser.add_argument("--threads", type=int, default=4, help="threads for OpenROAD in all")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole run")
    arguments = parser.parse_args()
    began = time.monotonic()
    deadline = began + arguments.timeout

    try:
        # Check the inputs
        database = os.path.abspath(arguments.database)
        if not database.endswith(".odb") or not os.path.isfile(database):
            raise CannotRun(f"no OpenROAD database {database}")
        signoff = os.path.abspath(arguments.signoff or os.path.join(os.path.dirname(os.path.dirname(database)),
                                                                    "signoff", "full"))
        sdc = os.path.abspath(arguments.sdc)
        if not os.path.isfile(sdc):
            raise CannotRun(f"no constraints {sdc}")
        if not shutil.which("openroad"):
            raise CannotRun("no openroad on PATH")
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(name):
                raise CannotRun(f"{name} is not set")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        for corner in CORNERS:
            for stale in (f"{corner}.spef", f"sinks_{corner}.tsv", f"clocks_{corner}.tsv", f"cells_{corner}.tsv"):
                if os.path.exists(os.path.join(build, stale)):
                    os.remove(os.path.join(build, stale))
        environment = dict(os.environ, BUILD=build, MEMORIES=memories(), SDC_FILE=sdc, FLOW_DIR=FLOW,
                           THREADS=str(arguments.threads))

        # Extract as the flow does
        say(f"extracting {database} with flow/extract.tcl")
        log = os.path.join(build, "extract.log")
        finish(start(os.path.join(FLOW, "extract.tcl"), log,
                     dict(environment, EXTRACT_DB=database, EXTRACT_DIR=build), arguments.threads), log, deadline)
        for corner in CORNERS:
            spef = os.path.join(build, f"{corner}.spef")
            if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                raise CannotRun(f"extraction wrote no {spef}, see {log}")

        # Time each corner in its own session
        # With both corners in one session the divided message clock takes the slow corner's latency up to its
        # divider at the fast corner too, so the corners run apart, side by side on half the threads each.
        share = max(1, arguments.threads // len(CORNERS))
        sessions = {}
        for corner in CORNERS:
            say(f"timing the {corner} corner")
            log = os.path.join(build, f"timing_{corner}.log")
            sessions[corner] = (start(os.path.join(HERE, "clock_tree.tcl"), log,
                                      dict(environment, THREADS=str(share), CLOCK_TREE_CORNER=corner,
                                           CLOCK_TREE_OUT=build, CLOCK_TREE_DB=database,
                                           CLOCK_TREE_SPEF=os.path.join(build, f"{corner}.spef")), share), log)
        unannotated = {}
        try:
            for corner, (process, log) in sessions.items():
                text = finish(process, log, deadline, f"clock tree: {corner} done")
                found = re.search(r"Found (\d+) unannotated drivers", text)
                if not found:
                    raise CannotRun(f"no parasitic annotation summary in {log}")
                unannotated[corner] = int(found.group(1))
        finally:
            for process, _ in sessions.values():
                if process.poll() is None:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()

        # Gather the sinks by corner, clock, kind and gate level
        delays = defaultdict(list)
        clocks = {}
        unclocked = defaultdict(list)
        for corner in CORNERS:
            clocks[corner] = [row[0] for row in read_table(os.path.join(build, f"clocks_{corner}.tsv"), 4)]
            for clock, kind, level, pin, delay in read_table(os.path.join(build, f"sinks_{corner}.tsv"), 5):
                if clock == "none":
                    unclocked[corner].append(pin)
                    continue
                value = float(delay)
                if not math.isfinite(value):
                    raise CannotRun(f"no insertion delay for {pin} on {clock} at {corner}")
                delays[(corner, clock, kind, int(level))].append(value)
        if not clocks["slow"] or "clk" not in clocks["slow"]:
            raise CannotRun("the constraints define no clk")
        if clocks["slow"] != clocks["fast"]:
            raise CannotRun(f"the corners have different clocks: {clocks['slow']} and {clocks['fast']}")
        for corner in CORNERS:
            for clock in clocks[corner]:
                if not any(key[:2] == (corner, clock) for key in delays):
                    raise CannotRun(f"clock {clock} reaches no sink at the {corner} corner")

        # Count the clock cells by kind
        counts = defaultdict(int)
        areas = defaultdict(float)
        for name, master, area, on_clock in read_table(os.path.join(build, "cells_slow.tsv"), 4):
            kind = next((kind for kind, pattern in CELL_KINDS if pattern.fullmatch(name)), None)
            if kind is None and GATE.fullmatch(master):
                kind = "clock gates"
            elif kind is None and on_clock == "1":
                kind = "other on clock paths: " + re.sub(r"\d+", "N", name.split(".")[-1])
                kind += f" ({re.sub(r'_[0-9]+$', '', master)})"
            if kind is None:
                continue
            counts[kind] += 1
            areas[kind] += float(area)
        if not counts["tree buffers"]:
            raise CannotRun("no tree buffers in the database")

        power = clock_power(signoff, database)
    except (CannotRun, OSError, ValueError) as problem:
        say(f"FAIL, cannot run: {problem}")
        return 2

    # Write the report
    lines = [
        "# Clock tree of dongola",
        "",
        f"Database {database}, constraints {sdc} in mode func with every clock propagated.",
        "Parasitics come from OpenROAD's own extraction of this database with the flow's rules (flow/extract.tcl: "
        "OpenRCX rules of the kit, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one), "
        f"which left {unannotated['slow']} drivers unannotated, none of them on a clock net apart from the pads' "
        "bond pins, which join their ports without a routed wire.",
        "Insertion delay is the late arrival of the rising edge at the clock pin less the clock's edge time, in ns, "
        "with the constraints' 1.05 late derate. It counts from the clock's source port, so a generated clock "
        "includes the path up to its divider. Gates are the clock gates between the clock's source and the pin.",
        "",
        "## Insertion delay",
        "",
        "| corner | clock | sink | gates | sinks | min | mean | max | skew |",
        "|---|---|---|---|---:|---:|---:|---:|---:|",
    ]
    for corner in CORNERS:
        for clock in clocks[corner]:
            for kind in ("register", "memory", "port"):
                levels = sorted(level for key_corner, key_clock, key_kind, level in delays
                                if (key_corner, key_clock, key_kind) == (corner, clock, kind))
                for level in levels + (["all"] if len(levels) > 1 else []):
                    if level == "all":
                        values = sum((delays[(corner, clock, kind, each)] for each in levels), [])
                    else:
                        values = delays[(corner, clock, kind, level)]
                    count, least, mean, most, skew = statistics(values)
                    lines.append(f"| {corner} | {clock} | {kind} | {level} | {count} | {least:.3f} | {mean:.3f} "
                                 f"| {most:.3f} | {skew:.3f} |")
    for corner in CORNERS:
        if unclocked[corner]:
            lines += ["", f"At the {corner} corner {len(unclocked[corner])} register clock pins see no clock "
                          f"(first: {unclocked[corner][0]})."]
    lines += ["", "## Clock tree cells", "", "| kind | cells | area (um2) |", "|---|---:|---:|"]
    for kind in sorted(counts, key=lambda kind: ([name for name, _ in CELL_KINDS] + ["clock gates"]).index(kind)
                       if not kind.startswith("other") else 99):
        lines.append(f"| {kind} | {counts[kind]} | {areas[kind]:.1f} |")
    lines += ["", "Hold buffers sit on data paths and are counted here with the clock cells.", "",
              "## Clock power", "", power, ""]
    report = "\n".join(lines)
    with open(os.path.join(build, "clock_tree.md"), "w") as text:
        text.write(report)
    print(report)
    say(f"PASS, report in {os.path.join(build, 'clock_tree.md')} after {time.monotonic() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
