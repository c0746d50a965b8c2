#!/usr/bin/env python3
"""Unit testbench runner."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNIT = ROOT / "tests" / "unit"

BUILD_TIMEOUT = 600
CASE_TIMEOUT = 300
GENERATE_TIMEOUT = 300

CELLS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
SRAM_1P = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_2P = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist.v"
SRAM_512X64 = "RM_IHPSG13_1P_512x64_c2_bm_bist.v"
SRAM_256X64 = "RM_IHPSG13_1P_256x64_c2_bm_bist.v"
SRAM_2P_256X32 = "RM_IHPSG13_2P_256x32_c2_bm_bist.v"

CLKRST_RTL = ["dongola_clkrst.sv", "dongola_clkrst_divider.sv", "dongola_clkrst_stretch.sv",
              "dongola_clock_mux.sv", "dongola_clock_buffer.sv", "dongola_reset_sync.sv"]
PORT_RTL = ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_sync.sv"] + CLKRST_RTL
WRAPPER_RTL = ["dongola_sram_collar.sv", "dongola_sram_256x64.sv", "dongola_sram_2p_256x32.sv",
               "dongola_sram_512x32.sv", "dongola_sram_512x64.sv"]
DECODER_RTL = ["dongola_decoder.sv", "dongola_decoder_acs.sv", "dongola_decoder_butterfly.sv",
               "dongola_decoder_control.sv", "dongola_decoder_fifo.sv", "dongola_decoder_sync.sv",
               "dongola_decoder_traceback.sv"]
DETECTOR_RTL = ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_sync.sv", "dongola_sram_collar.sv",
                "dongola_sram_512x32.sv", "dongola_sram_2p_256x32.sv", "dongola_sine_table.sv",
                "dongola_phasor_lookup.sv", "dongola_sample_if.sv", "dongola_sample_buffer.sv",
                "dongola_detector_mixer.sv", "dongola_detector_lane.sv", "dongola_detector.sv",
                "dongola_timebase.sv"]


class Case:
    def __init__(self, name, plusargs=(), generate=None, plusargs_file=None):
        self.name = name
        self.plusargs = list(plusargs)
        self.generate = generate
        self.plusargs_file = plusargs_file


class Bench:
    def __init__(self, name, top, rtl, srams=(), cases=None, pass_line=None, threads=1):
        self.name = name
        self.top = top
        self.rtl = rtl
        self.srams = list(srams)
        self.cases = cases or [Case("run")]
        self.pass_line = pass_line or f"{top}: PASS"
        self.threads = threads


def numbers(first, last, step=1):
    return ",".join(str(number) for number in range(first, last + 1, step))


def decoder_case(number, options, plusargs=()):
    generate = [sys.executable, "-m", "tests.unit.decoder_case", "{case}"] + options
    return Case(f"case{number}", ["+case={case}"] + list(plusargs), generate)


# Decoder cases as the unit author wrote them
SPREAD = ["--channels", numbers(0, 31), "--silent", "99", "--spacing", "4"]
DECODER_CASES = [
    decoder_case(1, []),
    decoder_case(2, ["--seed", "2", "--message-words", "3", "--channels", numbers(0, 30), "--silent", "31",
                     "--bursts", "2", "--spacing", "4", "--sigma", "2.0"]),
    decoder_case(3, ["--seed", "3", "--message-words", "1", "--sync-word", "0x1ACF", "--channels", "0,5,9,17,31",
                     "--silent", "2,3", "--bursts", "4", "--spacing", "2", "--sigma", "1.0"]),
    decoder_case(4, ["--seed", "4", "--message-words", "8", "--channels", "3,7,8,15,16,24,25,31", "--silent", "0",
                     "--spacing", "8", "--sigma", "3.0", "--sync-timeout", "200"]),
    decoder_case(5, ["--seed", "5", "--message-words", "2", "--channels", numbers(0, 31, 2), "--silent", "1,3",
                     "--spacing", "4", "--sigma", "4.5", "--sync-timeout", "100"]),
    decoder_case(6, ["--seed", "6", "--message-words", "2"] + SPREAD + ["--sigma", "1.0", "--aligned", "--jitter", "0"]),
    decoder_case(8, ["--seed", "8", "--message-words", "1"] + SPREAD + ["--sigma", "1.0", "--bursts", "6", "--collide"]),
    decoder_case(9, ["--seed", "9", "--message-words", "4"] + SPREAD + ["--sigma", "5.0", "--sync-sigma", "1.0",
                                                                     "--bursts", "2"]),
]

# Hold data_ready low in case 7 until the pair FIFO is full, which only the word and end counts survive
DECODER_CASES.append(decoder_case(7, ["--seed", "7", "--message-words", "2"] + SPREAD
                                  + ["--sigma", "1.0", "--aligned", "--jitter", "0", "--tail", "200"],
                                  ["+hold_start=150000", "+hold_cycles=60000", "+counts_only=1"]))

# Run the two tracker cases of its specification and leave out the 400-frame debug case
TRACKER_CASES = [
    Case(f"d{decimation}", ["+case={case}"],
         [sys.executable, "-m", "model.tracker", "--bench", "{case}", str(decimation), str(frames), str(seed)])
    for decimation, frames, seed in ((2, 3000, 1), (10, 14000, 2))
]

# Compare DECIMATION 0 with 1 over lengthen steps, without the model
TRACKER_CASES.append(Case("d0", ["+decimation_check"]))

# Channel manager seeds 1 to 12, as the unit author ran them
CHANNEL_MANAGER_CASES = [
    Case(f"seed{seed}", ["+cases={case}"], [sys.executable, str(UNIT / "channel_manager_tb.py"), "{case}", str(seed)],
         "counts.txt")
    for seed in range(1, 13)
]

# Longest benches first
BENCHES = [
    Bench("tracker", "tracker_tb",
          ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_sram_collar.sv", "dongola_sram_256x64.sv",
           "dongola_sine_table.sv", "dongola_phasor_lookup.sv", "dongola_tracker_pointers.sv",
           "dongola_tracker_mixer.sv", "dongola_tracker_loop.sv", "dongola_tracker.sv"],
          [SRAM_256X64, SRAM_1P], TRACKER_CASES),
    Bench("decoder", "decoder_tb",
          ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_sram_collar.sv", "dongola_sram_512x32.sv",
           "dongola_sram_512x64.sv"] + DECODER_RTL,
          [SRAM_1P, SRAM_512X32, SRAM_512X64], DECODER_CASES),
    Bench("channel_manager", "channel_manager_tb",
          ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_channel_manager_magnitude.sv",
           "dongola_channel_manager.sv"],
          cases=CHANNEL_MANAGER_CASES, pass_line="PASS channel manager unit bench"),

    # Hold two slots for the detector, because its check builds with two Verilator threads
    Bench("detector", None, DETECTOR_RTL, pass_line="PASS", threads=2),

    Bench("bist", "bist_tb",
          ["dongola_pkg.sv", "dongola_bist.sv"] + WRAPPER_RTL + ["dongola_clock_gate.sv"],
          [SRAM_512X32, SRAM_512X64, SRAM_256X64, SRAM_2P_256X32, SRAM_1P, SRAM_2P]),
    Bench("message", "message_tb", PORT_RTL + ["dongola_message.sv", "dongola_message_output.sv"]),
    Bench("spi", "spi_tb", PORT_RTL + ["dongola_spi.sv", "dongola_registers.sv", "dongola_registers_field.sv",
                                      "dongola_registers_counter.sv"]),
    Bench("clkrst", "clkrst_tb", CLKRST_RTL),
    Bench("counter", "counter_tb", ["dongola_pkg.sv", "dongola_clock_gate.sv", "dongola_sync.sv",
                                    "dongola_registers_counter.sv", "dongola_timebase.sv"]),
    Bench("sync", "sync_tb", ["dongola_clock_gate.sv", "dongola_decoder_sync.sv"]),
]


class Runner:
    def __init__(self, build, jobs, overrides):
        self.build = build
        self.overrides = overrides
        self.start = time.monotonic()
        self.print_lock = threading.Lock()
        self.threads = threading.Semaphore(jobs)
        self.jobs = jobs

    def say(self, bench, text):
        with self.print_lock:
            print(f"{time.monotonic() - self.start:7.1f} s  {bench.name}: {text}", flush=True)

    def source(self, name):
        return self.overrides.get(name, ROOT / "rtl" / name)

    def execute(self, command, log, cwd, timeout):
        """Run one command into its log, killing the whole process group on a time-out."""
        with open(log, "w") as handle:
            handle.write(" ".join(str(part) for part in command) + "\n\n")
            handle.flush()
            try:
                process = subprocess.Popen([str(part) for part in command], cwd=cwd, stdout=handle,
                                           stderr=subprocess.STDOUT, start_new_session=True)
            except OSError as error:
                handle.write(f"{error}\n")
                return None, f"cannot start {command[0]}: {error.strerror}"
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return None, f"timed out after {timeout} s"
        return code, None

    def tail(self, bench, log, count=10):
        lines = [line for line in Path(log).read_text(errors="replace").splitlines() if not line.startswith("- ")]
        for line in lines[-count:]:
            self.say(bench, f"| {line}")

    def kit_files(self, bench):
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise RuntimeError("PDK_ROOT is not set")
        kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
        files = [kit / "sg13g2_stdcell" / "verilog" / name for name in CELLS]
        files += [kit / "sg13g2_sram" / "verilog" / name for name in bench.srams]
        return files

    def check_files(self, files):
        missing = [str(path) for path in files if not Path(path).is_file()]
        if missing:
            raise RuntimeError("missing " + ", ".join(missing))

    def run_bench(self, bench):
        folder = self.build / bench.name
        acquired = 0
        try:
            for _ in range(min(bench.threads, self.jobs)):
                self.threads.acquire()
                acquired += 1
            self.say(bench, "start")
            started = time.monotonic()
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            if bench.top is None:
                passed = self.run_detector(bench, folder)
            else:
                passed = self.run_verilated(bench, folder)
        except Exception as error:
            self.say(bench, f"FAIL, {error}")
            passed = False
        finally:
            for _ in range(acquired):
                self.threads.release()
        if passed:
            self.say(bench, f"PASS in {time.monotonic() - started:.0f} s")
        return passed

    def run_verilated(self, bench, folder):
        if shutil.which("verilator") is None:
            raise RuntimeError("verilator not found")
        sources = self.kit_files(bench) + [self.source(name) for name in bench.rtl]
        sources.append(UNIT / f"{bench.top}.sv")
        self.check_files(sources)

        # Write the cases
        for case in bench.cases:
            if case.generate is None:
                continue
            self.say(bench, f"writing {case.name}")
            command = [part.replace("{case}", str(folder / case.name)) for part in case.generate]
            code, problem = self.execute(command, folder / f"{case.name}.gen.log", ROOT, GENERATE_TIMEOUT)
            if problem or code != 0:
                self.say(bench, f"FAIL, case {case.name} not written ({problem or f'exit {code}'})")
                self.tail(bench, folder / f"{case.name}.gen.log")
                return False

        # Build the bench
        self.say(bench, "building")
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-j", str(bench.threads), "--top-module", bench.top,
                   "--Mdir", "obj", "-o", bench.top]
        if bench.srams:
            command.append("+define+FUNCTIONAL")
        code, problem = self.execute(command + sources, folder / "build.log", folder, BUILD_TIMEOUT)
        executable = folder / "obj" / bench.top
        if problem or code != 0 or not executable.is_file():
            self.say(bench, f"FAIL, build ({problem or f'exit {code}'})")
            self.tail(bench, folder / "build.log")
            return False

        # Run every case
        passed = True
        for case in bench.cases:
            plusargs = [part.replace("{case}", str(folder / case.name)) for part in case.plusargs]
            if case.plusargs_file:
                extra = folder / case.name / case.plusargs_file
                if not extra.is_file():
                    self.say(bench, f"FAIL, {case.name} has no {case.plusargs_file}")
                    passed = False
                    continue
                plusargs += extra.read_text().split()
            log = folder / f"{case.name}.log"
            code, problem = self.execute([executable] + plusargs, log, folder, CASE_TIMEOUT)
            verdict = self.verdict(bench, log, code, problem)
            self.say(bench, f"{case.name} {verdict}")
            if verdict != "PASS":
                self.tail(bench, log)
                passed = False
        return passed

    def verdict(self, bench, log, code, problem):
        if problem:
            return f"FAIL, {problem}"
        lines = Path(log).read_text(errors="replace").splitlines()
        if any(line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line for line in lines):
            return "FAIL, simulator error"
        if code != 0:
            return f"FAIL, exit {code}"
        if not any(line.strip() == bench.pass_line or line.startswith(bench.pass_line + ",")
                   for line in lines):
            return f"FAIL, no '{bench.pass_line}' line"
        return "PASS"

    def run_detector(self, bench, folder):
        script = UNIT / "detector_check.py"
        self.check_files([script, UNIT / "detector_tb.sv"] + [self.source(name) for name in bench.rtl])

        # Run a copy of the check in a tree with the replaced RTL, because it reads rtl/ next to itself
        if any(name in self.overrides for name in bench.rtl):
            tree = folder / "tree"
            (tree / "rtl").mkdir(parents=True)
            (tree / "tests" / "unit").mkdir(parents=True)
            for name in bench.rtl:
                (tree / "rtl" / name).symlink_to(self.source(name))
            (tree / "model").symlink_to(ROOT / "model")
            (tree / "tests" / "unit" / "detector_tb.sv").symlink_to(UNIT / "detector_tb.sv")
            shutil.copy(script, tree / "tests" / "unit")
            script = tree / "tests" / "unit" / "detector_check.py"

        self.say(bench, "building and running detector_check.py")
        log = folder / "check.log"
        code, problem = self.execute([sys.executable, script, folder], log, ROOT,
                                     BUILD_TIMEOUT + CASE_TIMEOUT)
        lines = Path(log).read_text(errors="replace").splitlines()
        if problem or code != 0 or not lines or lines[-1].strip() != bench.pass_line:
            self.say(bench, f"FAIL ({problem or f'exit {code}'})")
            self.tail(bench, log)
            return False
        summary = [line.strip() for line in lines if "tracker reads checked" in line]
        self.say(bench, summary[-1] if summary else "compared with the model")
        return True


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches with Verilator.")
    parser.add_argument("build", nargs="?", default=str(ROOT / "build" / "unit"),
                        help="build folder, one subfolder a bench (default build/unit)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="benches run in parallel (default 4)")
    parser.add_argument("--rtl", help="folder of RTL files that replace the same names in rtl/")
    parser.add_argument("--only", nargs="+", metavar="BENCH", help="run these benches only")
    arguments = parser.parse_args()

    # Collect RTL overrides
    overrides = {}
    if arguments.rtl:
        for path in sorted(Path(arguments.rtl).resolve().glob("*.sv")):
            if not (ROOT / "rtl" / path.name).is_file():
                sys.exit(f"{path.name} replaces no file in rtl/")
            overrides[path.name] = path
        if not overrides:
            sys.exit(f"no .sv files in {arguments.rtl}")
        print("RTL replaced: " + ", ".join(overrides))

    benches = BENCHES
    if arguments.only:
        names = [bench.name for bench in BENCHES]
        unknown = [name for name in arguments.only if name not in names]
        if unknown:
            sys.exit(f"unknown bench {', '.join(unknown)}, choose from {', '.join(names)}")
        benches = [bench for bench in BENCHES if bench.name in arguments.only]

    # Refuse an override that no chosen bench reads
    read = {name for bench in benches for name in bench.rtl}
    unread = [name for name in overrides if name not in read]
    if unread:
        sys.exit(f"{', '.join(unread)} is read by none of the benches chosen")

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    jobs = max(1, arguments.jobs)
    runner = Runner(build, jobs, overrides)
    print(f"{len(benches)} unit benches in {build}, {jobs} at a time", flush=True)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(runner.run_bench, benches))

    failed = [bench.name for bench, passed in zip(benches, results) if not passed]
    if failed:
        print("failed: " + ", ".join(failed))
    print(f"elapsed {time.monotonic() - runner.start:.0f} s")
    print(f"{len(benches) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
