#!/usr/bin/env python3
# ===========================================================================
# run_lane_test.py: random butterflies through fft_lane against the model
# ===========================================================================

import argparse
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "lane")

RTL = ["clock_gate.sv", "twiddle_rom.sv", "cmul.sv", "round_sat.sv",
       "bfly_r2.sv", "bfly_r3.sv", "bfly_r5.sv", "fft_lane.sv"]

LATENCY = 8
PERIOD_PS = 2000
SAMPLE_MIN = -(1 << 23)
SAMPLE_MAX = (1 << 23) - 1

# ---------------------------------------------------------------------------
# Reference arithmetic, from the model
# ---------------------------------------------------------------------------

sys.path.insert(0, os.path.join(ROOT, "model"))
try:
    import fft_model
except ImportError as error:
    raise SystemExit("FAIL: cannot import the model: %s" % error)


def butterfly(radix, x, twiddle):
    """Exact Z integers of one butterfly, as a list of (re, im)."""
    if radix == 2:
        z = fft_model.radix2(x[:2], twiddle, fft_model.CONSTANTS)
    elif radix == 3:
        z = fft_model.radix3(x[:3], fft_model.CONSTANTS)
    else:
        z = fft_model.radix5(x[:5], fft_model.CONSTANTS)
    return [(int(re), int(im)) for re, im in z]


def round_saturate(z, shift):
    y, saturated = fft_model.saturate(fft_model.round_shift(z, shift))
    return int(y), saturated


def is_tie(z, shift):
    return bool(fft_model.is_tie(z, shift))


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------


def random_part(rng):
    kind = rng.random()
    if kind < 0.4:
        return rng.randint(SAMPLE_MIN, SAMPLE_MAX)
    if kind < 0.6:
        return rng.choice([SAMPLE_MIN, SAMPLE_MIN + 1, SAMPLE_MAX, SAMPLE_MAX - 1, 0, -1])
    if kind < 0.8:
        return rng.randint(-64, 63)
    return rng.randint(-(1 << 9), (1 << 9) - 1) << 14


def random_sample(rng):
    return (random_part(rng), random_part(rng))


def make_tie(rng, radix, x, twiddle, shift):
    """Move one input part so that output 1 (real) sits on a rounding tie."""
    modulus = 1 << (17 + shift)
    target = 1 << (16 + shift)
    width = 2 if radix == 2 else radix
    choices = [(k, p) for k in range(width) for p in range(2)]
    rng.shuffle(choices)
    for k, p in choices:
        base = [list(sample) for sample in x]
        base[k][p] = 0
        start = butterfly(radix, base, twiddle)[1][0]
        base[k][p] = 1
        gain = butterfly(radix, base, twiddle)[1][0] - start
        if gain == 0:
            continue
        power = (gain & -gain).bit_length() - 1
        need = (target - start) % modulus
        if power >= 17 + shift or need % (1 << power):
            continue
        reduced = modulus >> power
        odd = gain >> power
        step = (need >> power) * pow(odd, -1, reduced) % reduced
        for value in (step, step - reduced):
            if SAMPLE_MIN <= value <= SAMPLE_MAX:
                base[k][p] = value
                return [tuple(sample) for sample in base]
    return x


def extreme_inputs(radix, twiddle, output, part, direction):
    """Full-scale inputs that drive one part of one output to its limit."""
    width = 2 if radix == 2 else radix
    zero = [(0, 0)] * 5
    origin = butterfly(radix, zero, twiddle)[output][part]
    inputs = []
    for k in range(5):
        sample = []
        for p in range(2):
            unit = [list(x) for x in zero]
            unit[k][p] = 1
            gain = butterfly(radix, unit, twiddle)[output][part] - origin if k < width else 0
            sample.append(SAMPLE_MAX if gain * direction > 0 else SAMPLE_MIN)
        inputs.append(tuple(sample))
    return inputs


def make_stimulus(rng, mixed_cycles, radix2_cycles):
    """One dictionary per cycle."""
    cycles = []

    def idle(reset):
        return {"rst": reset, "radix": 0, "twiddle": rng.randint(0, 31),
                "shift": rng.randint(0, 3), "flag_en": rng.randint(0, 1),
                "x": [random_sample(rng) for _ in range(5)]}

    def busy(radix):
        entry = idle(0)
        entry["radix"] = radix
        entry["flag_en"] = 1 if rng.random() < 0.8 else 0
        if rng.random() < 0.15:
            entry["x"] = make_tie(rng, radix, entry["x"], entry["twiddle"], entry["shift"])
        return entry

    # Reset from an unknown state
    for _ in range(4):
        cycles.append(idle(1))

    # Every output part driven to both of its limits
    for radix, twiddles, outputs in ((2, range(32), 2), (3, [0], 3), (5, [0], 5)):
        for twiddle in twiddles:
            for output in range(outputs):
                for part in range(2):
                    for direction in (1, -1):
                        entry = busy(radix)
                        entry["twiddle"] = twiddle
                        entry["x"] = extreme_inputs(radix, twiddle, output, part, direction)
                        cycles.append(entry)

    # Mixed radices with gaps and two resets in flight
    reset_at = {mixed_cycles // 2: 2, (3 * mixed_cycles) // 4: 1}
    cycle = 0
    while cycle < mixed_cycles:
        if cycle in reset_at:
            for _ in range(reset_at[cycle]):
                entry = busy(rng.choice([2, 3, 5]))
                entry["rst"] = 1
                cycles.append(entry)
            cycle += reset_at[cycle]
            continue
        if rng.random() < 0.85:
            cycles.append(busy(rng.choice([2, 3, 5])))
        else:
            cycles.append(idle(0))
        cycle += 1

    # Radix 2 only, as in a 64-point batch
    for _ in range(radix2_cycles):
        cycles.append(busy(2) if rng.random() < 0.9 else idle(0))

    # Drain
    for _ in range(LATENCY + 4):
        cycles.append(idle(0))
    return cycles


def encode(entry):
    word = entry["rst"]
    for radix in (2, 3, 5):
        word = (word << 1) | (1 if entry["radix"] == radix else 0)
    word = (word << 5) | entry["twiddle"]
    word = (word << 2) | entry["shift"]
    word = (word << 1) | entry["flag_en"]
    for sample in entry["x"]:
        word = (word << 48) | ((sample[0] & 0xFFFFFF) << 24) | (sample[1] & 0xFFFFFF)
    return "%063x" % word


# ---------------------------------------------------------------------------
# Expectation
# ---------------------------------------------------------------------------


def expect(cycles, statistics):
    """Expected (out_valid, overflow, y) for each cycle, None where unknown."""
    expected = [None] * len(cycles)
    for cycle in range(1, len(cycles)):
        expected[cycle] = (0, 0, None)
    for cycle, entry in enumerate(cycles):
        out_cycle = cycle + LATENCY
        if out_cycle >= len(cycles) or entry["radix"] == 0:
            continue
        if any(cycles[c]["rst"] for c in range(cycle, out_cycle)):
            continue
        radix = entry["radix"]
        shift = entry["shift"]
        z = butterfly(radix, entry["x"], entry["twiddle"])
        outputs = []
        saturated = False
        for k in range(5):
            if k < len(z):
                re, sat_re = round_saturate(z[k][0], shift)
                im, sat_im = round_saturate(z[k][1], shift)
                saturated = saturated or sat_re or sat_im
                ties = sum(is_tie(part, shift) for part in z[k])
                statistics["ties %d" % radix] = statistics.get("ties %d" % radix, 0) + ties
            else:
                re, im = 0, 0
            outputs.append(((re & 0xFFFFFF) << 24) | (im & 0xFFFFFF))
        overflow = 1 if saturated and entry["flag_en"] else 0
        statistics["radix %d" % radix] = statistics.get("radix %d" % radix, 0) + 1
        statistics["saturated %d" % radix] = statistics.get("saturated %d" % radix, 0) + saturated
        statistics["overflow"] = statistics.get("overflow", 0) + overflow
        statistics.setdefault("shifts", set()).add(shift)
        if radix == 2:
            statistics.setdefault("twiddles", set()).add(entry["twiddle"])
        expected[out_cycle] = (1, overflow, outputs)
    return expected


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------


def build(jobs):
    objects = os.path.join(BUILD, "obj")
    sources = [os.path.join(HERE, "icg_cell.sv"), os.path.join(HERE, "lane_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in RTL]
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(jobs),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "lane_tb", "--Mdir", objects, "-o", "lane_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: simulator build")
    return os.path.join(objects, "lane_tb")


def simulate(binary, cycles, seed):
    stimulus = os.path.join(BUILD, "stimulus.hex")
    response = os.path.join(BUILD, "response.txt")
    trace = os.path.join(BUILD, "lane.vcd")
    with open(stimulus, "w") as handle:
        for entry in cycles:
            handle.write(encode(entry) + "\n")
    for path in (response, trace):
        if os.path.exists(path):
            os.remove(path)
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % (seed % 1000 + 1),
               "+stimulus=" + stimulus, "+response=" + response,
               "+cycles=%d" % len(cycles), "+trace=" + trace]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: simulation")
    lines = open(response).read().split("\n")[:-1]
    if len(lines) != len(cycles):
        raise SystemExit("FAIL: %d response lines for %d cycles" % (len(lines), len(cycles)))
    return lines, trace


def compare(lines, expected):
    passed = 0
    failures = []
    for cycle, (line, want) in enumerate(zip(lines, expected)):
        if want is None:
            continue
        fields = line.split()
        if len(fields) != 7 or any(c not in "0123456789abcdef" for c in "".join(fields)):
            failures.append("cycle %d: unreadable response '%s'" % (cycle, line))
            continue
        valid = int(fields[0])
        overflow = int(fields[1])
        outputs = [int(field, 16) for field in fields[2:]]
        problems = []
        if valid != want[0]:
            problems.append("out_valid %d, expected %d" % (valid, want[0]))
        if overflow != want[1]:
            problems.append("overflow %d, expected %d" % (overflow, want[1]))
        if want[2] is not None and valid:
            for k in range(5):
                if outputs[k] != want[2][k]:
                    problems.append("y%d %012x, expected %012x" % (k, outputs[k], want[2][k]))
        if problems:
            failures.append("cycle %d: %s" % (cycle, "; ".join(problems)))
        else:
            passed += 1
    return passed, failures


def read_trace(path):
    """Value changes by signal, as {id: [times]} and {id: [names]}."""
    names = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as handle:
        header = True
        for line in handle:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            token = words[0]
            if token[0] == "#":
                time = int(token[1:])
            elif token[0] in "01xz":
                changes.setdefault(token[1:], []).append(time)
            elif token[0] in "br":
                changes.setdefault(words[1], []).append(time)
    return names, changes


def quiet_check(trace, cycles, inject):
    """Nets of the radix-3 and radix-5 datapaths after their last butterfly."""
    last = max(c for c, entry in enumerate(cycles) if entry["radix"] in (3, 5) or entry["rst"])
    start_cycle = last if inject else last + LATENCY
    if len(cycles) - start_cycle < 200:
        return ["quiet window of %d cycles is too short" % (len(cycles) - start_cycle)]
    start = start_cycle * PERIOD_PS
    names, changes = read_trace(trace)
    watched = 0
    failures = []
    for identifier, signal_names in names.items():
        quiet_names = [name for name in signal_names if is_quiet_net(name)]
        if not quiet_names:
            continue
        watched += 1
        late = [t for t in changes.get(identifier, []) if t > start]
        if late:
            failures.append("%s changes at cycle %d" % (quiet_names[0], late[0] // PERIOD_PS))
    if watched < 50:
        failures.append("only %d radix-3 and radix-5 nets found in the trace" % watched)
    return failures


def is_quiet_net(name):
    parts = name.split(".")
    if "dut" not in parts:
        return False
    inner = parts[parts.index("dut") + 1:]
    if not inner:
        return False
    leaf = inner[-1]
    if inner[0] in ("u_bfly_r3", "u_bfly_r5"):
        # Their input ports are the lane inputs, which radix 2 also reads.
        return len(inner) > 2 or leaf not in ("a", "b", "c", "x0", "x1", "x2", "x3", "x4")
    if inner[0].startswith("radix_gates") and len(inner) >= 2:
        return inner[1] in ("u_radix3_gate", "u_radix5_gate") and leaf not in ("clk", "CLK")
    if inner[0].startswith("select") and len(inner) == 2:
        return leaf in ("from_radix3", "from_radix5")
    return inner[0].startswith(("radix3_", "radix5_"))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="fft_lane against the model's butterflies")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mixed", type=int, default=4000, help="cycles of mixed radices")
    parser.add_argument("--radix2", type=int, default=600, help="cycles of radix 2 alone")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--inject", choices=["compare", "quiet"],
                        help="corrupt one output expectation, or start the quiet window "
                             "before the radix-3 and radix-5 pipelines drain; the run must fail")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator not found")
    os.makedirs(BUILD, exist_ok=True)

    rng = random.Random(arguments.seed)
    cycles = make_stimulus(rng, arguments.mixed, arguments.radix2)
    statistics = {}
    expected = expect(cycles, statistics)

    if arguments.inject == "compare":
        cycle = next(c for c, want in enumerate(expected) if want and want[0])
        outputs = list(expected[cycle][2])
        outputs[0] ^= 1
        expected[cycle] = (1, expected[cycle][1], outputs)

    binary = build(arguments.jobs)
    lines, trace = simulate(binary, cycles, arguments.seed)
    passed, failures = compare(lines, expected)
    quiet_failures = quiet_check(trace, cycles, arguments.inject == "quiet")

    # Coverage of the random run
    coverage = []
    for radix in (2, 3, 5):
        for kind in ("radix", "saturated", "ties"):
            if statistics.get("%s %d" % (kind, radix), 0) < 5:
                coverage.append("fewer than 5 %s for radix %d" % (kind, radix))
    if statistics.get("overflow", 0) < 5:
        coverage.append("fewer than 5 overflow flags")
    if statistics.get("shifts", set()) != {0, 1, 2, 3}:
        coverage.append("not every shift")
    if statistics.get("twiddles", set()) != set(range(32)):
        coverage.append("not every twiddle")

    for key in sorted(k for k in statistics if k not in ("shifts", "twiddles")):
        print("  %-12s %d" % (key, statistics[key]))
    for failure in failures[:20]:
        print("MISMATCH " + failure)
    for failure in quiet_failures[:20]:
        print("NOT QUIET " + failure)
    for failure in coverage:
        print("COVERAGE " + failure)
    failed = len(failures) + len(quiet_failures) + len(coverage)
    print("lane: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
