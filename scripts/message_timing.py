#!/usr/bin/env python3
# Message port timing

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

from checkout_names import NamingFailure, checkout_name, commit_name, fingerprint, inside

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODE = "func"
OUTPUTS = [f"msg_data[{bit}]" for bit in range(8)] + ["msg_valid"]
READY = "msg_ready"
CLOCK = "msg_clk"
SIDES = ("max", "min")

# The session must repeat sign-off's slack on every message path this closely (ns)
SLACK_TOLERANCE = 0.001

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"

SESSION = r"""# Message port timing at one corner

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc emit {args} {
  puts "message_timing\t[join $args \t]"
}

proc report {kind port side ends} {
  foreach end $ends {
    emit path $kind $port $side [sta::get_full_name [$end target_clk]] [ns [$end slack]] \
      [ns [$end data_arrival_time]] [ns [$end data_required_time]] [ns [$end target_clk_delay]] \
      [sta::get_full_name [$end pin]]
  }
}

# Read the layout
suppress_message STA 1212
foreach library $::env(MESSAGE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MESSAGE_DATABASE)

# Constrain the mode as sign-off does
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(MESSAGE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Read sign-off's parasitics
read_spef $::env(MESSAGE_SPEF)

# Report the outputs
foreach port $::env(MESSAGE_OUTPUTS) {
  foreach side {max min} {
    report output $port $side [sta::find_timing_paths -path_delay $side -to [get_ports $port] \
      -group_path_count 1 -endpoint_path_count 1]
  }
}

# Report every endpoint of the input
foreach side {max min} {
  report input $::env(MESSAGE_READY) $side [sta::find_timing_paths -path_delay $side \
    -from [get_ports $::env(MESSAGE_READY)] -group_path_count 1000 -endpoint_path_count 1]
}

# Read the period last
# A generated clock's period stays 0 until the search has run.
emit period [ns [[sta::find_clock $::env(MESSAGE_CLOCK)] period]]
emit done
"""


class Failure(Exception):
    pass


def say(message):
    print(f"message_timing: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    return path


def number(text, where):
    if not re.fullmatch(NUMBER, text):
        raise Failure(f"cannot read a number in {where}: {text!r}")
    return float(text)


def check_inputs(signoff, database, build, sdc):
    # Hold the database and constraints to those that sign-off timed
    # Sign-off names a database by its place in its own build folder, which is build, so the database must lie in
    # --build to be named.
    place = os.path.relpath(os.path.realpath(database), os.path.realpath(build))
    if place == os.pardir or place.startswith(os.pardir + os.sep):
        raise Failure(f"{database} lies outside {build}, so sign-off's name for it is unknown")
    path = need(os.path.join(signoff, "report.json"))
    try:
        with open(path) as stream:
            inputs = json.load(stream).get("inputs")
    except ValueError as error:
        raise Failure(f"{path} does not parse ({error})")
    if not isinstance(inputs, dict):
        raise Failure(f"{path} lists no inputs")
    for name, local in ((os.path.join("build", place), database), ("constraints/dongola.sdc", sdc)):
        if name not in inputs:
            raise Failure(f"{path} does not list {name}")
        if inputs[name] != fingerprint(local):
            raise Failure(f"{local} is not the {name} that sign-off timed")
        say(f"{local} is the {name} that sign-off timed")


def read_script(folder, signoff):
    # Take the Liberty files from sign-off's own timing script
    # The script names its files as they lay when sign-off ran, so paths inside its output folder are moved to where
    # that folder lies now.
    path = need(os.path.join(folder, "sta.tcl"))
    with open(path) as stream:
        text = stream.read()
    here = re.findall(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.findall(r"^set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]$", text, re.M)
    settings = re.findall(r"^set ::so::vars \[list ((?:\"[^\"]*\" ?)+)\]$", text, re.M)
    if len(here) != 1 or len(libraries) != 1 or len(settings) != 1:
        raise Failure(f"cannot read the folder, libraries and settings of {path}")
    values = re.findall(r'"([^"]*)"', settings[0])
    if dict(zip(values[::2], values[1::2])).get("SIGNOFF_MODE") != MODE:
        raise Failure(f"{path} does not time mode {MODE}")
    old = os.path.dirname(os.path.dirname(os.path.dirname(here[0])))
    found = []
    for library in re.findall(r'"([^"]+)"', libraries[0]):
        if inside(library, old):
            library = os.path.join(signoff, os.path.relpath(library, old))
        found.append(need(library))
    return found


def read_facts(folder):
    # Read sign-off's slacks and constraints for the message port
    path = need(os.path.join(folder, "sta.tsv"))
    slacks, constraints = {}, {}
    ports = set(OUTPUTS) | {READY}
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if fields[0] == "slack" and (fields[5:6] and fields[5] in OUTPUTS or fields[-1] == READY):
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise Failure(f"cannot read the slack row at {where}: {line.strip()!r}")
                port = fields[5] if fields[5] in OUTPUTS else READY
                slacks[(port, fields[1], fields[5])] = number(fields[4], where)
            elif fields[0] == "sdc" and fields[1:2] == ["set_clock_uncertainty"]:
                if len(fields) != 5 or fields[2] not in ("-setup", "-hold"):
                    raise Failure(f"cannot read the uncertainty at {where}: {line.strip()!r}")
                constraints[(fields[4], fields[2][1:])] = number(fields[3], where)
            elif fields[0] == "sdc" and fields[1:2] in (["set_output_delay"], ["set_input_delay"]) \
                    and fields[-1].startswith("ports:") and fields[-1][6:] in ports:
                if len(fields) != 8 or fields[3:5] != ["-clock", f"clocks:{CLOCK}"] or fields[5] not in ("-max", "-min"):
                    raise Failure(f"cannot read the port delay at {where}: {line.strip()!r}")
                constraints[(fields[-1][6:], fields[5][1:])] = number(fields[2], where)
            elif fields[0] == "sdc" and fields[1:3] == ["set_load", "-pin_load"] and fields[-1][6:] in ports:
                if len(fields) != 5:
                    raise Failure(f"cannot read the load at {where}: {line.strip()!r}")
                constraints[(fields[-1][6:], "load")] = number(fields[3], where)
    for port in OUTPUTS:
        for side in SIDES:
            if (port, side, port) not in slacks or (port, side) not in constraints:
                raise Failure(f"{path} has no {side} slack or delay for {port}")
        if (port, "load") not in constraints:
            raise Failure(f"{path} sets no load on {port}")
    for key in ((READY, "max"), (READY, "min")):
        if key not in constraints:
            raise Failure(f"{path} sets no {key[1]} input delay on {READY}")
    if not any(key[:2] == (READY, "max") for key in slacks):
        raise Failure(f"{path} has no setup slack from {READY}")
    return slacks, constraints


def run_session(corner, libraries, database, spef, sdc, threads):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Failure("openroad not found")
    environment = dict(os.environ, SIGNOFF_MODE=MODE, MESSAGE_LIBERTY=" ".join(libraries), MESSAGE_DATABASE=database,
                       MESSAGE_SDC=sdc, MESSAGE_SPEF=spef, MESSAGE_CLOCK=CLOCK, MESSAGE_OUTPUTS=" ".join(OUTPUTS),
                       MESSAGE_READY=READY)
    with tempfile.TemporaryDirectory(prefix="message_timing_") as folder:
        script = os.path.join(folder, "session.tcl")
        with open(script, "w") as stream:
            stream.write(SESSION)
        say(f"{corner}: timing in openroad on {threads} threads")
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                env=environment, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    rows = [line.split("\t")[1:] for line in lines if line.startswith("message_timing\t")]
    if result.returncode != 0 or ["done"] not in rows:
        for line in lines[-20:]:
            print(f"  {line}", flush=True)
        raise Failure(f"{corner}: the timing session ended without a result (exit {result.returncode})")

    # Collect the paths
    period = None
    paths, ends = {}, {}
    for row in rows:
        if row == ["done"]:
            continue
        if row[0] == "period" and len(row) == 2:
            period = number(row[1], f"{corner} session")
        elif row[0] == "path" and len(row) == 10 and row[3] in SIDES:
            kind, port, side, clock = row[1:5]
            slack, arrival, required, clock_latency = (number(value, f"{corner} session") for value in row[5:9])
            path = {"clock": clock, "slack": slack, "arrival": arrival, "required": required,
                    "clock_latency": clock_latency, "end": row[9]}
            ends[(port, side, row[9])] = path
            if (port, side) not in paths or slack < paths[(port, side)]["slack"]:
                paths[(port, side)] = path
        else:
            raise Failure(f"{corner}: cannot read the session's line {row!r}")
    if not period:
        raise Failure(f"{corner}: the session gave no period for {CLOCK}")
    for port in OUTPUTS + [READY]:
        for side in SIDES:
            if (port, side) not in paths:
                raise Failure(f"{corner}: the session found no {side} path for {port}")
    return period, paths, ends


def figures(corner, period, paths, ends, slacks, constraints):
    # Compare the session with sign-off
    for (port, side, end), slack in sorted(slacks.items()):
        if (port, side, end) not in ends:
            raise Failure(f"{corner}: the session found no {side} path from {port} to {end}, which sign-off timed")
        mine = ends[(port, side, end)]["slack"]
        if abs(mine - slack) > SLACK_TOLERANCE:
            raise Failure(f"{corner}: {side} slack at {end} is {mine:.4f} ns here and {slack:.4f} ns in sign-off")
    say(f"{corner}: {len(slacks)} message slacks agree with sign-off within {SLACK_TOLERANCE * 1000:g} ps")

    # Measure the outputs against msg_clk at its pad
    # The edge is where the check places it, with the clock path's shared part credited back. The clock uncertainty
    # is left out, because it is the board's budget and not a delay of the chip.
    result = {}
    for port in OUTPUTS:
        late, early = paths[(port, "max")], paths[(port, "min")]
        for path in (late, early):
            if path["clock"] != CLOCK:
                raise Failure(f"{corner}: {port} is timed against {path['clock']}, not {CLOCK}")
        setup_edge = late["required"] + constraints[(port, "max")] + constraints[(CLOCK, "setup")] - period
        hold_edge = early["required"] - constraints[(CLOCK, "hold")] + constraints[(port, "min")]
        result[port] = {"valid": late["arrival"] - setup_edge, "held": early["arrival"] - hold_edge,
                        "load": constraints[(port, "load")]}
        say(f"{corner}: {port} valid {result[port]['valid']:.3f} ns and held {result[port]['held']:.3f} ns after "
            f"{CLOCK} at its pad, {late['clock_latency']:.3f} to {early['clock_latency']:.3f} ns after the clk edge")

    # Measure the input against msg_clk at its pad
    setup, hold = paths[(READY, "max")], paths[(READY, "min")]
    result[READY] = {
        "setup": period - constraints[(READY, "max")] - setup["slack"] - constraints[(setup["clock"], "setup")],
        "hold": constraints[(READY, "min")] - hold["slack"] - constraints[(hold["clock"], "hold")],
    }
    say(f"{corner}: {READY} setup {result[READY]['setup']:.3f} ns ({setup['end']}), hold {result[READY]['hold']:.3f} ns "
        f"({hold['end']})")
    return result


def write_rst(path, source, results):
    loads = {value["load"] for corner in results.values() for port, value in corner.items() if port != READY}
    if len(loads) != 1:
        raise Failure(f"the message outputs have different loads: {sorted(loads)}")
    # Convert the load from the fF of sign-off's written constraints
    load_pf = loads.pop() / 1000.0
    data = [port for port in OUTPUTS if port.startswith("msg_data")]
    rows = [
        ("``msg_data[7:0]``", "valid after, latest", lambda corner: max(corner[port]["valid"] for port in data)),
        ("``msg_data[7:0]``", "held after, earliest", lambda corner: min(corner[port]["held"] for port in data)),
        ("``msg_valid``", "valid after, latest", lambda corner: corner["msg_valid"]["valid"]),
        ("``msg_valid``", "held after, earliest", lambda corner: corner["msg_valid"]["held"]),
        (f"``{READY}``", "setup before", lambda corner: corner[READY]["setup"]),
        (f"``{READY}``", "hold after", lambda corner: corner[READY]["hold"]),
    ]
    lines = [
        f".. Generated by scripts/message_timing.py from {source}. Do not edit.",
        ".. Run make message-timing to regenerate it.",
        "",
        f".. list-table:: Message port at the pads, relative to the rising edge of ``{CLOCK}`` in mode ``{MODE}``, "
        f"{load_pf:g} pF on every output",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - figure",
    ]
    lines += [f"     - {corner} (ns)" for corner in CORNERS]
    for port, figure, value in rows:
        lines += [f"   * - {port}", f"     - {figure}"]
        lines += [f"     - {value(results[corner]):.3f}" for corner in CORNERS]
    folder = os.path.dirname(path)
    if folder and not os.path.isdir(folder):
        raise Failure(f"no folder {folder} for {path}")
    temporary = f"{path}.partial"
    with open(temporary, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the message port's timing at the pads from sign-off's inputs.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--database", help="layout that sign-off timed (default: final/dongola.odb in --build)")
    parser.add_argument("--signoff", help="sign-off run folder (default: signoff/full in --build)")
    parser.add_argument("--sdc", default="constraints/dongola.sdc")
    parser.add_argument("--out", default="doc/message_timing.rst")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.database is not None and not os.path.isfile(arguments.database):
        parser.error(f"no database {arguments.database}")
    if arguments.signoff is not None and not os.path.isdir(arguments.signoff):
        parser.error(f"no sign-off folder {arguments.signoff}")

    # Check the inputs
    database = need(arguments.database or os.path.join(arguments.build, "final", "dongola.odb"))
    signoff = arguments.signoff or os.path.join(arguments.build, "signoff", "full")
    sdc = need(arguments.sdc)
    check_inputs(signoff, database, arguments.build, sdc)
    source = (f"{checkout_name(database)} (sha256 {fingerprint(database)[:16]}) with the parasitics and constraints of "
              f"sign-off's timing in {checkout_name(signoff)}, commit {commit_name()}")

    # Read sign-off's output for every corner
    inputs = {}
    for corner in CORNERS:
        folder = os.path.join(signoff, "timing", MODE, corner)
        if not os.path.isdir(folder):
            raise Failure(f"no sign-off timing for corner {corner} ({folder})")
        inputs[corner] = (read_script(folder, signoff), need(os.path.join(signoff, "parasitics", f"{corner}.spef")),
                          *read_facts(folder))
        say(f"{corner}: read sign-off's script and slacks")

    # Time each corner
    results = {}
    for corner, (libraries, spef, slacks, constraints) in inputs.items():
        period, paths, ends = run_session(corner, libraries, database, spef, sdc, arguments.threads)
        results[corner] = figures(corner, period, paths, ends, slacks, constraints)

    # Write the table
    write_rst(arguments.out, source, results)
    say(f"wrote {arguments.out}: {len(OUTPUTS) + 1} ports at {len(CORNERS)} corners")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, NamingFailure) as failure:
        say(f"FAIL, {failure}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL, could not run: {error!r}")
        sys.exit(2)
