#!/usr/bin/env python3
# ===========================================================================
# fft_model.py: bit-exact integer model of the FFT engine
# ===========================================================================

import argparse
import math
import os
import sys

# one BLAS thread on a shared machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

LENGTHS = (16, 20, 24, 30, 32, 40, 48, 60, 64)
SAMPLE_MIN = -(1 << 23)
SAMPLE_MAX = (1 << 23) - 1
CONSTANT_MIN = -(1 << 17)
CONSTANT_MAX = (1 << 17) - 1
CONSTANTS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "constants.txt")


# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

def q17(value):
    return math.floor(value * (1 << 17) + 0.5)


def make_constants():
    return {
        "C3": q17(math.sin(2 * math.pi / 3)),
        "C1": q17(math.cos(2 * math.pi / 5)),
        "C2": q17(math.cos(4 * math.pi / 5)),
        "S1": q17(math.sin(2 * math.pi / 5)),
        "S2": q17(math.sin(4 * math.pi / 5)),
        "WR": [q17(math.cos(2 * math.pi * t / 64)) for t in range(32)],
        "WI": [q17(-math.sin(2 * math.pi * t / 64)) for t in range(32)],
    }


CONSTANTS = make_constants()


# ---------------------------------------------------------------------------
# Index maps
# ---------------------------------------------------------------------------

def factors(length):
    power = length & -length
    radix3 = 3 if length % 3 == 0 else 1
    radix5 = 5 if length % 5 == 0 else 1
    assert power * radix3 * radix5 == length, f"unsupported length {length}"
    return power, radix3, radix5


def pass_count(length):
    power, radix3, radix5 = factors(length)
    return power.bit_length() - 1 + (radix3 == 3) + (radix5 == 5)


def position(length, n1, n2, n3):
    power, radix3, _ = factors(length)
    return (n3 * radix3 + n2) * power + n1


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def modular_inverse(value, modulus):
    return pow(value, -1, modulus) if modulus > 1 else 0


def input_positions(length):
    power, radix3, radix5 = factors(length)
    return np.array([position(length, n % power, n % radix3, n % radix5) for n in range(length)])


def output_positions(length):
    power, radix3, radix5 = factors(length)
    bits = power.bit_length() - 1
    u1 = modular_inverse(length // power % power, power)
    u3 = modular_inverse(length // radix3 % radix3, radix3)
    u5 = modular_inverse(length // radix5 % radix5, radix5)
    result = []
    for k in range(length):
        k1 = k * u1 % power
        k2 = k * u3 % radix3
        k3 = k * u5 % radix5
        result.append(position(length, bit_reverse(k1, bits), k2, k3))
    return np.array(result)


def passes(length):
    """Butterflies of every pass as (radix, positions[butterfly, input], twiddle[butterfly])."""
    power, radix3, radix5 = factors(length)
    result = []

    # radix-2 passes
    for stage in range(power.bit_length() - 1):
        half = power >> (stage + 1)
        groups = []
        twiddles = []
        for n3 in range(radix5):
            for n2 in range(radix3):
                for n1 in range(power):
                    if n1 & half:
                        continue
                    groups.append((position(length, n1, n2, n3), position(length, n1 + half, n2, n3)))
                    twiddles.append((n1 % half) * 32 // half)
        result.append((2, np.array(groups), np.array(twiddles)))

    # radix-3 and radix-5 passes
    if radix3 == 3:
        groups = [[position(length, n1, n2, n3) for n2 in range(3)] for n3 in range(radix5) for n1 in range(power)]
        result.append((3, np.array(groups), None))
    if radix5 == 5:
        groups = [[position(length, n1, n2, n3) for n3 in range(5)] for n2 in range(radix3) for n1 in range(power)]
        result.append((5, np.array(groups), None))
    return result


# ---------------------------------------------------------------------------
# Butterflies
# ---------------------------------------------------------------------------

def radix2(x, twiddles, constants):
    (ur, ui), (vr, vi) = x
    weight_re = np.array(constants["WR"])[twiddles]
    weight_im = np.array(constants["WI"])[twiddles]
    dr = ur - vr
    di = ui - vi
    bypass = twiddles == 0
    z1r = np.where(bypass, dr << 17, dr * weight_re - di * weight_im)
    z1i = np.where(bypass, di << 17, dr * weight_im + di * weight_re)
    return [((ur + vr) << 17, (ui + vi) << 17), (z1r, z1i)]


def radix3(x, constants):
    (ar, ai), (br, bi), (cr, ci) = x
    c3 = constants["C3"]
    sr, si = br + cr, bi + ci
    dr, di = br - cr, bi - ci
    tr = (ar << 17) - (sr << 16)
    ti = (ai << 17) - (si << 16)
    mr, mi = c3 * dr, c3 * di
    return [
        ((ar + sr) << 17, (ai + si) << 17),
        (tr + mi, ti - mr),
        (tr - mi, ti + mr),
    ]


def radix5(x, constants):
    c1, c2, s1c, s2c = (constants[name] for name in ("C1", "C2", "S1", "S2"))
    (x0r, x0i), (x1r, x1i), (x2r, x2i), (x3r, x3i), (x4r, x4i) = x
    s1r, s1i = x1r + x4r, x1i + x4i
    d1r, d1i = x1r - x4r, x1i - x4i
    s2r, s2i = x2r + x3r, x2i + x3i
    d2r, d2i = x2r - x3r, x2i - x3i
    a1r = (x0r << 17) + c1 * s1r + c2 * s2r
    a1i = (x0i << 17) + c1 * s1i + c2 * s2i
    a2r = (x0r << 17) + c2 * s1r + c1 * s2r
    a2i = (x0i << 17) + c2 * s1i + c1 * s2i
    b1r = s1c * d1r + s2c * d2r
    b1i = s1c * d1i + s2c * d2i
    b2r = s2c * d1r - s1c * d2r
    b2i = s2c * d1i - s1c * d2i
    return [
        ((x0r + s1r + s2r) << 17, (x0i + s1i + s2i) << 17),
        (a1r + b1i, a1i - b1r),
        (a2r + b2i, a2i - b2r),
        (a2r - b2i, a2i + b2r),
        (a1r - b1i, a1i + b1r),
    ]


# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def round_shift(z, shift):
    return (z + (1 << (16 + shift))) >> (17 + shift)


def is_tie(z, shift):
    return (z & ((1 << (17 + shift)) - 1)) == (1 << (16 + shift))


def saturate(y):
    clipped = np.clip(y, SAMPLE_MIN, SAMPLE_MAX)
    return clipped, bool(np.any(clipped != y))


# ---------------------------------------------------------------------------
# Batch transform
# ---------------------------------------------------------------------------

def shift_list(shift_word, length):
    return [(shift_word >> (2 * index)) & 3 for index in range(pass_count(length))]


def shift_word(shifts):
    return sum((shift & 3) << (2 * index) for index, shift in enumerate(shifts))


def transform(re, im, length, inverse=False, shifts=None, constants=CONSTANTS, ties=None):
    """Transform a batch (re, im: integer arrays [line, sample]); returns (re, im, overflow)."""
    re = np.asarray(re, dtype=np.int64).reshape(-1, length)
    im = np.asarray(im, dtype=np.int64).reshape(-1, length)
    shifts = list(shifts) if shifts is not None else [0] * pass_count(length)
    assert len(shifts) == pass_count(length), "one shift per pass"
    assert all(0 <= shift <= 3 for shift in shifts)
    for part in (re, im):
        assert part.min(initial=0) >= SAMPLE_MIN and part.max(initial=0) <= SAMPLE_MAX, "input out of range"
    if inverse:
        re, im = im, re

    # input map
    store_re = np.zeros_like(re)
    store_im = np.zeros_like(im)
    store_re[:, input_positions(length)] = re
    store_im[:, input_positions(length)] = im

    # passes
    overflow = False
    for index, (radix, groups, twiddles) in enumerate(passes(length)):
        shift = shifts[index]
        x = [(store_re[:, groups[:, k]], store_im[:, groups[:, k]]) for k in range(radix)]
        if radix == 2:
            z = radix2(x, twiddles, constants)
        elif radix == 3:
            z = radix3(x, constants)
        else:
            z = radix5(x, constants)
        for k, (zr, zi) in enumerate(z):
            yr, flag_re = saturate(round_shift(zr, shift))
            yi, flag_im = saturate(round_shift(zi, shift))
            overflow = overflow or flag_re or flag_im
            store_re[:, groups[:, k]] = yr
            store_im[:, groups[:, k]] = yi
            if ties is not None:
                ties[index, k] = ties.get((index, k), 0) + int(is_tie(zr, shift).sum() + is_tie(zi, shift).sum())

    # output map
    out_re = store_re[:, output_positions(length)]
    out_im = store_im[:, output_positions(length)]
    if inverse:
        out_re, out_im = out_im, out_re
    return out_re, out_im, overflow


# ---------------------------------------------------------------------------
# Constant table
# ---------------------------------------------------------------------------

def hex18(value):
    return f"{value & 0x3FFFF:05x}"


def constant_table(constants=CONSTANTS):
    lines = [
        "# constants.txt: Q1.17 constants, generated by model/fft_model.py",
        "# name      decimal   18-bit hex",
    ]
    for name in ("C3", "C1", "C2", "S1", "S2"):
        lines.append(f"{name:<8} {constants[name]:>10}   {hex18(constants[name])}")
    lines.append("# t    WR[t]    WI[t]   WR hex  WI hex")
    for t in range(32):
        if t == 0:
            lines.append(f"{t:<3} {'bypass':>8} {'bypass':>8}   -----   -----")
            continue
        wr, wi = constants["WR"][t], constants["WI"][t]
        lines.append(f"{t:<3} {wr:>8} {wi:>8}   {hex18(wr)}   {hex18(wi)}")
    return "\n".join(lines) + "\n"


def check_constant_range(constants=CONSTANTS):
    values = [constants[name] for name in ("C3", "C1", "C2", "S1", "S2")]
    values += constants["WR"][1:] + constants["WI"][1:]
    return all(CONSTANT_MIN <= value <= CONSTANT_MAX for value in values)


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_words(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def signed24(value):
    return value - (1 << 24) if value & (1 << 23) else value


def run_case(prefix):
    code, inverse, lines, word, expected_overflow = read_words(prefix + "_cfg.hex")
    length = LENGTHS[code]
    samples = read_words(prefix + "_in.hex")
    expected = read_words(prefix + "_out.hex")
    assert len(samples) == len(expected) == lines * length, f"{prefix}: sample count differs from the configuration"
    re = np.array([signed24(sample >> 24) for sample in samples])
    im = np.array([signed24(sample & 0xFFFFFF) for sample in samples])
    out_re, out_im, overflow = transform(re, im, length, bool(inverse), shift_list(word, length))
    words = [(r & 0xFFFFFF) << 24 | (i & 0xFFFFFF) for r, i in zip(out_re.ravel(), out_im.ravel())]
    mismatches = [index for index, (got, want) in enumerate(zip(words, expected)) if got != want]
    if mismatches or overflow != expected_overflow:
        first = mismatches[0] if mismatches else None
        sys.exit(f"error: {prefix}: {len(mismatches)} samples differ (first {first}), "
                 f"overflow {int(overflow)} against {expected_overflow}")
    print(f"{prefix}: N={length} lines={lines} overflow={int(overflow)} matches")


def main():
    parser = argparse.ArgumentParser(description="FFT engine model")
    parser.add_argument("--write-constants", action="store_true", help="write model/constants.txt")
    parser.add_argument("--case", nargs="+", default=[], help="case file prefixes to run and compare")
    arguments = parser.parse_args()

    if arguments.case:
        for prefix in arguments.case:
            run_case(prefix)
        return

    if not check_constant_range():
        sys.exit("error: a constant does not fit Q1.17")
    table = constant_table()
    print(table, end="")
    if arguments.write_constants:
        with open(CONSTANTS_FILE, "w") as handle:
            handle.write(table)


if __name__ == "__main__":
    main()
