#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py: test vectors for the FFT engine
# ===========================================================================

import argparse
import os
import sys
import zlib

import fft_model as model

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
FULL = model.SAMPLE_MAX


# ---------------------------------------------------------------------------
# Shift patterns
# ---------------------------------------------------------------------------

def standard(length):
    return [{2: 1, 3: 2, 5: 3}[radix] for radix, _, _ in model.passes(length)]


def alternate(length):
    shifts = []
    for index, (radix, _, _) in enumerate(model.passes(length)):
        shifts.append({2: 2 if index % 2 == 0 else 0, 3: 1, 5: 3}[radix])
    return shifts


# ---------------------------------------------------------------------------
# Data
# ---------------------------------------------------------------------------

def uniform(amplitude):
    def make(rng, lines, length):
        return (rng.integers(-amplitude, amplitude + 1, (lines, length)),
                rng.integers(-amplitude, amplitude + 1, (lines, length)))
    return make


def saturating(rng, lines, length):
    re = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (lines, length))
    im = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (lines, length))
    re[0], im[0] = model.SAMPLE_MAX, model.SAMPLE_MAX
    re[1], im[1] = model.SAMPLE_MIN, model.SAMPLE_MIN
    re[3] = np.where(np.arange(length) % 2, model.SAMPLE_MIN, model.SAMPLE_MAX)
    im[3] = -re[3] - 1
    return re, im


def ties(rng, lines, length):
    """Lines built so that every pass of a 60-point transform with unit shifts rounds exact halves."""
    re, im = uniform(1 << 20)(rng, lines, length)
    index = np.arange(length)

    # equal b and c at the radix-3 pass, odd a - b
    radix3 = [index == 0, index == 40, index == 20]
    for line, sign in ((1, 1), (2, -1)):
        re[line] = 0
        im[line] = 0
        for digit, value in zip(radix3, (sign * 7 * 4, sign * 2 * 4, sign * 2 * 4)):
            re[line][digit] = value
            im[line][digit] = -value

    # x1 = x4 = 2^16 times odd and x2 = x3 = 0 at the radix-5 pass
    digit3 = index % 5
    on_grid = index % 12 == 0
    for line, sign in ((3, 1), (4, -1)):
        values = {0: 2 * 8, 1: 3 * 65536 * 8, 4: 3 * 65536 * 8}
        re[line] = 0
        im[line] = 0
        for digit, value in values.items():
            re[line][on_grid & (digit3 == digit)] = sign * value
            im[line][on_grid & (digit3 == digit)] = -sign * value // 3
    return re, im


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_list():
    cases = []
    for length in model.LENGTHS:
        cases.append(dict(name=f"len{length}_fwd", length=length, inverse=False, lines=3,
                          shifts=standard(length), data=uniform(1 << 22),
                          description="three random lines"))
        cases.append(dict(name=f"len{length}_inv", length=length, inverse=True, lines=3,
                          shifts=alternate(length), data=uniform(1 << 21),
                          description="three random lines"))
    for suffix in "abc":
        cases.append(dict(name=f"wl60_{suffix}", length=60, inverse=False, lines=42, shifts=[1, 1, 2, 3],
                          data=uniform(FULL), description="workload batch, full-scale random"))
    cases += [
        dict(name="b64_a", length=64, inverse=False, lines=40, shifts=[1] * 6, data=uniform(1 << 22),
             description="full 64-point batch"),
        dict(name="odd60_41", length=60, inverse=False, lines=41, shifts=[1, 1, 2, 3], data=uniform(FULL),
             description="odd line count"),
        dict(name="odd64_39", length=64, inverse=True, lines=39, shifts=[1] * 6, data=uniform(1 << 21),
             description="odd line count, inverse"),
        dict(name="one30", length=30, inverse=False, lines=1, shifts=[1, 2, 3], data=uniform(1 << 22),
             description="single line, part-filled last beat"),
        dict(name="max30_84", length=30, inverse=False, lines=84, shifts=[1, 2, 3], data=uniform(1 << 22),
             description="maximum line count, both beat phases"),
        dict(name="max48_52", length=48, inverse=True, lines=52, shifts=standard(48), data=uniform(1 << 21),
             description="maximum line count, inverse"),
        dict(name="max16_160", length=16, inverse=False, lines=160, shifts=standard(16), data=uniform(1 << 22),
             description="maximum line count"),
        dict(name="max24_106", length=24, inverse=True, lines=106, shifts=standard(24), data=uniform(1 << 21),
             description="maximum line count, inverse"),
        dict(name="sat60", length=60, inverse=False, lines=4, shifts=[0] * 4, data=saturating,
             overflow=True, description="full-scale inputs, no shift, saturates"),
        dict(name="scale64", length=64, inverse=False, lines=5, shifts=[3, 0, 2, 1, 0, 1], data=uniform(1 << 21),
             description="varied shifts per pass"),
        dict(name="tie60", length=60, inverse=False, lines=6, shifts=[1, 1, 1, 1], data=ties,
             description="exact halves in every pass"),
        dict(name="fill60_42", length=60, inverse=False, lines=42, shifts=[0] * 4, data=uniform(FULL),
             overflow=True, description="full-scale words in every row of both sets"),
        dict(name="odd60_41_sat", length=60, inverse=False, lines=41, shifts=[0] * 4, data=uniform(1 << 16),
             description="odd line count, no shift"),
    ]
    return cases


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def sample_words(re, im):
    return [f"{(r & 0xFFFFFF) << 24 | (i & 0xFFFFFF):012x}" for r, i in zip(re.ravel(), im.ravel())]


def build(case, seed):
    rng = np.random.default_rng(seed)
    length = case["length"]
    re, im = case["data"](rng, case["lines"], length)
    tie_counts = {}
    out_re, out_im, overflow = model.transform(re, im, length, case["inverse"], case["shifts"], ties=tie_counts)
    expected = case.get("overflow", False)
    if overflow != expected:
        sys.exit(f"error: {case['name']} gives overflow {int(overflow)}, expected {int(expected)}")
    config = [model.LENGTHS.index(length), int(case["inverse"]), case["lines"],
              model.shift_word(case["shifts"]), int(overflow)]
    files = {
        f"{case['name']}_cfg.hex": "".join(f"{word:08x}\n" for word in config),
        f"{case['name']}_in.hex": "\n".join(sample_words(re, im)) + "\n",
        f"{case['name']}_out.hex": "\n".join(sample_words(out_re, out_im)) + "\n",
    }
    return files, tie_counts


def tie_outputs(length):
    return [(index, k) for index, (radix, _, _) in enumerate(model.passes(length)) for k in range(radix)]


def readme(rows):
    header = ["Case", "N", "Direction", "Lines", "Shifts", "Overflow", "Ties", "Contents"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        return "  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip()

    lines = [
        ".. " + "=" * 75,
        ".. README.rst: test vectors, generated by model/gen_cases.py",
        ".. " + "=" * 75,
        "",
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by model/gen_cases.py from fixed",
        "seeds, and the expected outputs come from the reference model. A case NAME",
        "has three files, each read with $readmemh.",
        "",
        "* NAME_cfg.hex holds five words: length code, inverse, line count, shift",
        "  word (pass i in bits 2i+1 to 2i) and the expected overflow flag.",
        "* NAME_in.hex holds one word {re[23:0], im[23:0]} per input sample, in",
        "  natural order, lines one after another.",
        "* NAME_out.hex holds the expected output samples in the same form, in",
        "  natural bin order.",
        "",
        "The cases are listed below, with the shifts per pass and the number of",
        "exact halves that the model rounds.",
        "",
        rule,
        format_row(header),
        rule,
    ]
    lines += [format_row(row) for row in rows]
    lines += [
        rule,
        "",
        "Case odd60_41_sat uses no shift and inputs small enough that it cannot",
        "overflow. Run directly after fill60_42, it finds near full-scale words in the",
        "rows of the absent 42nd line, so a transform of that line would set the",
        "overflow flag.",
    ]
    return "\n".join(lines) + "\n"


def generate():
    files = {}
    rows = []
    for case in case_list():
        case_files, tie_counts = build(case, zlib.crc32(case["name"].encode()))
        files.update(case_files)
        rows.append([case["name"], case["length"], "inverse" if case["inverse"] else "forward", case["lines"],
                     ",".join(map(str, case["shifts"])), int(case.get("overflow", False)),
                     sum(tie_counts.values()), case["description"]])
        if case["name"] == "tie60":
            missing = [key for key in tie_outputs(60) if not tie_counts.get(key)]
            if missing:
                sys.exit(f"error: tie60 rounds no exact half at (pass, output) {missing}")
    files["README.rst"] = readme(rows)
    return files


def main():
    parser = argparse.ArgumentParser(description="test vector generator")
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    arguments = parser.parse_args()

    files = generate()
    if arguments.check:
        present = set(os.listdir(CASES_DIR)) if os.path.isdir(CASES_DIR) else set()
        faults = [f"missing {name}" for name in sorted(set(files) - present)]
        faults += [f"not generated: {name}" for name in sorted(present - set(files))]
        for name in sorted(set(files) & present):
            with open(os.path.join(CASES_DIR, name)) as handle:
                if handle.read() != files[name]:
                    faults.append(f"differs: {name}")
        for fault in faults:
            print(fault)
        if faults:
            sys.exit(f"error: tests/cases does not match model/gen_cases.py ({len(faults)} faults)")
        print(f"tests/cases matches the generator ({len(files)} files)")
        return

    os.makedirs(CASES_DIR, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(CASES_DIR, name), "w") as handle:
            handle.write(text)
    total = sum(len(text) for text in files.values())
    print(f"wrote {len(files)} files, {total} bytes, to tests/cases")


if __name__ == "__main__":
    main()
