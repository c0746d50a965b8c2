#!/usr/bin/env python3
"""Channel manager multiplier proof."""

import argparse
import os
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
SBY_FILE = "multiplier.sby"
TIMEOUT = 300

# Lines of the sby log that are worth echoing
SHOWN = ("summary:", "DONE", "ERROR", "Status returned", "failed assertion")


def run_task(task, build):
    """Run one task of the sby file and return its status word and log."""
    workdir = build / task
    command = ["sby", "-f", "-d", str(workdir), SBY_FILE, task]
    print(f"{task}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    lines = []
    try:
        process = subprocess.Popen(command, cwd=FORMAL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        print(f"{task}: cannot start sby ({error})", flush=True)
        return "ERROR", ""

    # Echo progress, and kill the whole run at the time-out so that no solver keeps the pipe open
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(TIMEOUT, stop)
    timer.start()
    for line in process.stdout:
        lines.append(line)
        if any(word in line for word in SHOWN):
            print(f"  {line.rstrip()}", flush=True)
    process.wait()
    timer.cancel()
    if timed_out.is_set():
        print(f"{task}: no result within {TIMEOUT} s", flush=True)
        return "TIMEOUT", "".join(lines)

    # Read the status that sby wrote, and expect it to agree with the exit code
    log = "".join(lines)
    status_file = workdir / "status"
    words = status_file.read_text().split() if status_file.is_file() else []
    status = words[0] if words else "ERROR"
    if status in ("PASS", "FAIL") and process.returncode != {"PASS": 0, "FAIL": 2}[status]:
        print(f"{task}: sby exit code {process.returncode} with status {status}", flush=True)
        status = "ERROR"
    print(f"{task}: {status} in {time.monotonic() - start:.1f} s", flush=True)
    return status, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="folder for the sby work directories")
    args = parser.parse_args()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    # Prove the obligations by k-induction
    status, log = run_task("proof", build)
    if status != "PASS":
        failures.append(f"proof ended {status}, not PASS")
    elif "successful proof by k-induction" not in log or "returned pass for induction" not in log:
        failures.append("proof passed without a k-induction result")

    # Run the false obligation and expect a counterexample on it
    status, log = run_task("control", build)
    if status != "FAIL":
        failures.append(f"control ended {status}, not FAIL")
    elif "returned FAIL for basecase" not in log or "failed assertion" not in log \
            or "multiplier_props.sv" not in log:
        failures.append("control failed without a counterexample on the obligations")

    for failure in failures:
        print(f"  {failure}")
    print("multiplier proof: FAIL" if failures else "multiplier proof: PASS", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
