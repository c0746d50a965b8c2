#!/usr/bin/env python3
# Power ratios at full load, partial load and idle

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time

CONFIG = "signoff/dongola.toml"

# Load, bench run, and the FIGURE names that bound its window
LOADS = [
    ("full", "workload", None),
    ("partial", "partial", ("partial_start_ns", "partial_end_ns")),
    ("idle", "idle", ("idle_start_ns", "idle_end_ns")),
]

# Largest share of full-load power
LIMITS = {"partial": 30.0, "idle": 15.0}


class CannotRun(Exception):
    pass


def say(message):
    print(f"power_ratios: {message}", flush=True)


def windowed_config(config, folder, load, window):
    # Add the window in a configuration of its own
    # The idle and partial runs print the bounds of their windows as figures, while the workload run prints none, so a
    # window cannot stand in the sign-off configuration itself.
    path = os.path.join(folder, f"{load}.toml")
    with open(path, "w") as output:
        output.write(f"# Made by scripts/power_ratios.py for the {load} window\n")
        output.write(f'include = "{config}"\n\n[power]\nfrom_ns = "{window[0]}"\nto_ns = "{window[1]}"\n')
    return path


def measure(load, run, window, arguments):
    out = os.path.join(arguments.out, load)
    config = arguments.config
    if window:
        os.makedirs(arguments.out, exist_ok=True)
        config = windowed_config(arguments.config, arguments.out, load, window)
    if not arguments.reuse:
        command = ["signoff", "run", config, "--only", "power", "--out", out, "-D", f"workload={run}",
                   "-j", str(arguments.threads)]
        say(f"{load}: {' '.join(command)}")
        started = time.time()
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, f"{load}.log"), "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                raise CannotRun(f"signoff timed out after {arguments.timeout} s")
        say(f"{load}: signoff exited with {process.returncode} after {time.time() - started:.0f} s")

    # Read the power figure of a passing check
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        raise CannotRun(f"no {report}")
    with open(report) as text:
        try:
            result = json.load(text)
        except ValueError as error:
            raise CannotRun(f"{report} does not parse ({error})")
    check = result.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise CannotRun(f"the power check did not pass ({check.get('status', 'not run')}): {'; '.join(reasons)[:400]}")
    # Take the pads out
    # The targets are set on core power, cells and memories, while signoff's total also holds the pad cells, whose
    # output drivers charge the 10 pF board loads.
    figures = check.get("figures") or {}
    values = {}
    for name in ("power_mw", "pad_power_mw"):
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else figures.get(name)
        if not isinstance(value, (int, float)):
            raise CannotRun(f"{report} has no {name}")
        values[name] = value
    power = values["power_mw"] - values["pad_power_mw"]
    say(f"{load}: core {power:.3f} mW (total {values['power_mw']:.3f} mW less pads {values['pad_power_mw']:.3f} mW) "
        f"over {figures.get('workload_ns', {}).get('value', 0):.0f} ns of the {run} run")
    return power


def main():
    parser = argparse.ArgumentParser(description="Measure core power of three loads with signoff and compare them.")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration of the release")
    parser.add_argument("--out", default="build/power", help="folder for each load's signoff run")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each signoff run")
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run")
    arguments = parser.parse_args()

    if not arguments.reuse and shutil.which("signoff") is None:
        say("FAIL, cannot run: signoff not found")
        return 2
    if not arguments.reuse and not os.path.isfile(arguments.config):
        say(f"FAIL, cannot run: no sign-off configuration {arguments.config}")
        return 2

    # Measure every load, so that one report shows all that is missing
    power = {}
    missing = 0
    for load, run, window in LOADS:
        try:
            power[load] = measure(load, run, window, arguments)
        except CannotRun as problem:
            say(f"{load}: {problem}")
            missing += 1
    if missing:
        say(f"FAIL, cannot run: {missing} of {len(LOADS)} figures missing")
        return 2
    if power["full"] <= 0:
        say("FAIL, cannot run: full-load power is not positive")
        return 2

    # Compare with full load
    failures = 0
    say("load      power (mW)   share of full   limit")
    say(f"full      {power['full']:10.3f}")
    for load, limit in LIMITS.items():
        share = 100.0 * power[load] / power["full"]
        verdict = "ok" if share < limit else "FAIL"
        failures += verdict != "ok"
        say(f"{load:8s}  {power[load]:10.3f}   {share:12.1f}%   {limit:.0f}%  {verdict}")
    if failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
