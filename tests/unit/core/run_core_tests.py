#!/usr/bin/env python3
# ===========================================================================
# run_core_tests.py: builds and runs the engine smoke tests
# ===========================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "core", "smoke")

RTL = [
    "rtl/fft_pkg.sv",
    "rtl/fft_bank_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reg_port.sv",
    "rtl/twiddle_rom.sv",
    "rtl/cmul.sv",
    "rtl/bfly_r2.sv",
    "rtl/bfly_r3.sv",
    "rtl/bfly_r5.sv",
    "rtl/round_sat.sv",
    "rtl/fft_lane.sv",
    "rtl/sram_bank.sv",
    "rtl/addr_gen.sv",
    "rtl/xbar_rd.sv",
    "rtl/xbar_wr.sv",
    "rtl/line_in.sv",
    "rtl/line_out.sv",
    "rtl/sequencer.sv",
    "rtl/fft_engine.sv",
    "sim/fakeram_256x64.v",
    "tests/unit/lane/icg_cell.sv",
    "tests/unit/core/core_tb.sv",
]

LENGTHS = (16, 20, 24, 30, 32, 40, 48, 60, 64)
ALL = [f"len{n}_{d}" for n in LENGTHS for d in ("fwd", "inv")] + [
    "wl60_a", "b64_a", "odd60_41", "odd64_39", "one30", "max30_84", "max48_52", "max16_160",
    "max24_106", "sat60", "scale64", "tie60", "fill60_42", "odd60_41_sat",
]
MIX = ["len60_fwd", "len16_fwd", "len30_inv", "len64_fwd", "odd60_41"]

# each run: case list and options
RUNS = [
    (ALL, []),
    (ALL, ["+early"]),
    (ALL, ["+stall", "+seed=3"]),
    (ALL, ["+stall", "+early", "+seed=4"]),
    (MIX, ["+frame=1"]),
    (MIX, ["+frame=4", "+early", "+stall"]),
    (MIX, ["+reset=800"]),
    (MIX, ["+reset=800", "+register_reset"]),
    (MIX, ["+reset=1100", "+early"]),
    (MIX, ["+reset=3900", "+early", "+stall", "+register_reset"]),
    (["wl60_a", "wl60_b", "wl60_c", "wl60_a"], ["+early"]),
]

# runs from a random start state, in a build with random initial values
RANDOM_RUNS = [
    (MIX + ["one30", "len64_inv"], ["+stall", "+early", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
    for seed in (1, 2, 3, 4)
] + [(MIX, ["+early", "+verilator+rand+reset+1"])]


def build(lanes, random_start):
    name = f"lanes{lanes}" + ("_random" if random_start else "")
    folder = os.path.join(BUILD, name)
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "core_tb", f"-GLANES={lanes}", "-Mdir", folder, "-o", "core_tb",
    ]
    if random_start:
        command += ["--x-initial", "unique", "--x-assign", "unique"]
    command += RTL
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, f"build_{name}.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "core_tb")
    if result.returncode != 0 or not os.path.exists(binary):
        sys.exit(f"run_core_tests: build {name} failed, see {BUILD}/build_{name}.log")
    return binary


def run(binary, cases, options):
    command = [binary, "+cases=" + ",".join(cases)] + options
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = [line for line in output.splitlines() if line.startswith("core_tb:") or line.startswith("SMOKE")]
    passed = result.returncode == 0 and any(line == "SMOKE PASS" for line in lines)
    passed = passed and not any(line.startswith("SMOKE FAIL") for line in lines)
    return passed, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="engine smoke tests")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--verbose", action="store_true", help="print every run's report")
    arguments = parser.parse_args()

    failures = 0
    for random_start, runs in ((False, RUNS), (True, RANDOM_RUNS)):
        binary = build(arguments.lanes, random_start)
        for cases, options in runs:
            passed, report = run(binary, cases, options)
            label = " ".join(options) if options else "(plain)"
            print(f"{'pass' if passed else 'FAIL'}  {len(cases):2d} cases  {label}")
            if arguments.verbose or not passed:
                print(report)
            failures += not passed
    print("core smoke tests:", "all passed" if failures == 0 else f"{failures} runs failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
