#!/usr/bin/env python3
# ===========================================================================
# test_model.py: model checks against a floating-point FFT
# ===========================================================================

import argparse
import copy
import sys

import fft_model as model

import numpy as np

# Error bound in output LSBs per component. Each pass rounds to within 0.71 LSB
# (complex), which later passes amplify by at most radix / 2^shift. The Q1.17
# constants add 2^-17 of the largest output.
RELATIVE_BOUND = 2.0 ** -17


def error_bound(length, shifts, peak):
    rounding = 0.0
    for (radix, _, _), shift in zip(model.passes(length), shifts):
        rounding = rounding * radix / 2 ** shift + 0.71
    return rounding + RELATIVE_BOUND * peak


def standard_shifts(length):
    shifts = []
    for radix, _, _ in model.passes(length):
        shifts.append({2: 1, 3: 2, 5: 3}[radix])
    return shifts


def configurations(length, rng):
    passes = model.pass_count(length)
    yield "no shift", [0] * passes, (1 << 23) // (2 * length)
    yield "standard", standard_shifts(length), 1 << 21
    yield "random", [int(shift) for shift in rng.integers(0, 4, passes)], 1 << 17
    yield "full shift", [3] * passes, (1 << 23) - 1


def compare(length, inverse, shifts, amplitude, rng, constants=model.CONSTANTS, lines=4):
    re = rng.integers(-amplitude, amplitude + 1, (lines, length))
    im = rng.integers(-amplitude, amplitude + 1, (lines, length))
    out_re, out_im, overflow = model.transform(re, im, length, inverse, shifts, constants)
    x = re + 1j * im
    reference = np.fft.ifft(x, axis=1) * length if inverse else np.fft.fft(x, axis=1)
    reference /= 2.0 ** sum(shifts)
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    peak = max(np.abs(reference.real).max(), np.abs(reference.imag).max())
    return error, error_bound(length, shifts, peak), overflow


def float_check(constants=model.CONSTANTS, verbose=True):
    rng = np.random.default_rng(20)
    failures = []
    for length in model.LENGTHS:
        for inverse in (False, True):
            for name, shifts, amplitude in configurations(length, rng):
                error, bound, overflow = compare(length, inverse, shifts, amplitude, rng, constants)
                good = error <= bound and not overflow
                direction = "inverse" if inverse else "forward"
                line = (f"N={length:2} {direction:7} {name:10} shifts={shifts} "
                        f"error={error:10.2f} bound={bound:6.2f} overflow={int(overflow)}")
                if not good:
                    failures.append(line)
                if verbose:
                    print(("ok   " if good else "FAIL ") + line)
    return failures


def broken(name):
    constants = copy.deepcopy(model.CONSTANTS)
    if name in ("WR", "WI"):
        constants[name] = [-value for value in constants[name]]
    else:
        constants[name] = -constants[name]
    return constants


# ---------------------------------------------------------------------------
# Scalar model, one line at a time by digit vectors
# ---------------------------------------------------------------------------

def scalar_round(value, shift, flags):
    y = (value + (1 << (16 + shift))) >> (17 + shift)
    clipped = min(max(y, model.SAMPLE_MIN), model.SAMPLE_MAX)
    flags.append(clipped != y)
    return clipped


def scalar_line(samples, length, inverse, shifts, constants=model.CONSTANTS):
    power, radix3, radix5 = model.factors(length)
    if inverse:
        samples = [(im, re) for re, im in samples]
    store = {(n % power, n % radix3, n % radix5): sample for n, sample in enumerate(samples)}
    flags = []
    step = 0

    def write(key, z, shift):
        store[key] = (scalar_round(z[0], shift, flags), scalar_round(z[1], shift, flags))

    # radix-2 passes
    half = power // 2
    while half >= 1:
        shift = shifts[step]
        for (n1, n2, n3) in [key for key in store if not key[0] & half]:
            (ur, ui), (vr, vi) = store[n1, n2, n3], store[n1 + half, n2, n3]
            t = (n1 % half) * 32 // half
            dr, di = ur - vr, ui - vi
            if t == 0:
                z1 = (dr << 17, di << 17)
            else:
                wr, wi = constants["WR"][t], constants["WI"][t]
                z1 = (dr * wr - di * wi, dr * wi + di * wr)
            write((n1, n2, n3), ((ur + vr) << 17, (ui + vi) << 17), shift)
            write((n1 + half, n2, n3), z1, shift)
        half //= 2
        step += 1

    # radix-3 pass
    if radix3 == 3:
        shift = shifts[step]
        for n1 in range(power):
            for n3 in range(radix5):
                a, b, c = (store[n1, n2, n3] for n2 in range(3))
                s = (b[0] + c[0], b[1] + c[1])
                m = (constants["C3"] * (b[0] - c[0]), constants["C3"] * (b[1] - c[1]))
                t = ((a[0] << 17) - (s[0] << 16), (a[1] << 17) - (s[1] << 16))
                write((n1, 0, n3), ((a[0] + s[0]) << 17, (a[1] + s[1]) << 17), shift)
                write((n1, 1, n3), (t[0] + m[1], t[1] - m[0]), shift)
                write((n1, 2, n3), (t[0] - m[1], t[1] + m[0]), shift)
        step += 1

    # radix-5 pass
    if radix5 == 5:
        shift = shifts[step]
        c1, c2, s1, s2 = (constants[name] for name in ("C1", "C2", "S1", "S2"))
        for n1 in range(power):
            for n2 in range(radix3):
                x = [store[n1, n2, n3] for n3 in range(5)]
                out = []
                for part in (0, 1):
                    x0, x1, x2, x3, x4 = (sample[part] for sample in x)
                    a1 = (x0 << 17) + c1 * (x1 + x4) + c2 * (x2 + x3)
                    a2 = (x0 << 17) + c2 * (x1 + x4) + c1 * (x2 + x3)
                    b1 = s1 * (x1 - x4) + s2 * (x2 - x3)
                    b2 = s2 * (x1 - x4) - s1 * (x2 - x3)
                    out.append(((x0 + x1 + x2 + x3 + x4) << 17, a1, a2, b1, b2))
                (z0r, a1r, a2r, b1r, b2r), (z0i, a1i, a2i, b1i, b2i) = out
                write((n1, n2, 0), (z0r, z0i), shift)
                write((n1, n2, 1), (a1r + b1i, a1i - b1r), shift)
                write((n1, n2, 2), (a2r + b2i, a2i - b2r), shift)
                write((n1, n2, 3), (a2r - b2i, a2i + b2r), shift)
                write((n1, n2, 4), (a1r - b1i, a1i + b1r), shift)

    # output map
    bits = power.bit_length() - 1
    u1 = model.modular_inverse(length // power % power, power)
    u3 = model.modular_inverse(length // radix3 % radix3, radix3)
    u5 = model.modular_inverse(length // radix5 % radix5, radix5)
    result = [store[model.bit_reverse(k * u1 % power, bits), k * u3 % radix3, k * u5 % radix5]
              for k in range(length)]
    if inverse:
        result = [(im, re) for re, im in result]
    return result, any(flags)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def test_rounding():
    cases = [(3 << 16, 0, 2), (-(3 << 16), 0, -1), (3 << 17, 1, 2), (-(3 << 17), 1, -1),
             (5 << 16, 1, 1), (-(5 << 16), 1, -1), ((1 << 16) - 1, 0, 0), (-(1 << 16) - 1, 0, -1)]
    for z, shift, expected in cases:
        assert model.round_shift(np.int64(z), shift) == expected, (z, shift)
        assert bool(model.is_tie(np.int64(z), shift)) == (z & ((1 << (17 + shift)) - 1) == 1 << (16 + shift))


def test_saturation():
    y, flag = model.saturate(np.array([model.SAMPLE_MAX, model.SAMPLE_MIN]))
    assert not flag
    y, flag = model.saturate(np.array([model.SAMPLE_MAX + 1, 0]))
    assert flag and y[0] == model.SAMPLE_MAX
    y, flag = model.saturate(np.array([model.SAMPLE_MIN - 1]))
    assert flag and y[0] == model.SAMPLE_MIN


def test_constants():
    assert model.check_constant_range()
    assert model.CONSTANTS["C3"] == 113512
    assert model.CONSTANTS["WI"][16] == model.CONSTANT_MIN
    with open(model.CONSTANTS_FILE) as handle:
        assert handle.read() == model.constant_table(), "constants.txt is stale, rerun fft_model.py --write-constants"


def test_maps():
    for length in model.LENGTHS:
        assert sorted(model.input_positions(length)) == list(range(length))
        assert sorted(model.output_positions(length)) == list(range(length))
        for radix, groups, _ in model.passes(length):
            assert sorted(groups.ravel()) == list(range(length)), (length, radix)


def test_overflow_flag():
    full = np.full((2, 60), model.SAMPLE_MAX)
    _, _, overflow = model.transform(full, full, 60, False, [0, 0, 0, 0])
    assert overflow
    _, _, overflow = model.transform(full, full, 60, False, [1, 1, 2, 3])
    assert not overflow


def test_scalar():
    rng = np.random.default_rng(21)
    for length in model.LENGTHS:
        for inverse in (False, True):
            for amplitude in (1 << 16, model.SAMPLE_MAX):
                shifts = [int(shift) for shift in rng.integers(0, 4, model.pass_count(length))]
                re = rng.integers(-amplitude, amplitude + 1, (2, length))
                im = rng.integers(-amplitude, amplitude + 1, (2, length))
                out_re, out_im, overflow = model.transform(re, im, length, inverse, shifts)
                flags = []
                for line in range(2):
                    expected, flag = scalar_line(list(zip(re[line].tolist(), im[line].tolist())),
                                                 length, inverse, shifts)
                    flags.append(flag)
                    assert expected == list(zip(out_re[line].tolist(), out_im[line].tolist())), \
                        f"N={length} inverse={inverse} shifts={shifts} line {line} differs"
                assert overflow == any(flags), f"N={length} overflow flag differs"


def test_float():
    assert not float_check(verbose=True), "model outside the error bound"


def test_broken_constants_fail():
    for name in ("C3", "C1", "C2", "S1", "S2", "WR", "WI"):
        failures = float_check(broken(name), verbose=False)
        assert failures, f"the float check passed with {name} negated"
        print(f"expected failure, {name} negated: {len(failures)} of 72 outside, first: {failures[0]}")


TESTS = [test_rounding, test_saturation, test_constants, test_maps, test_overflow_flag,
         test_scalar, test_float, test_broken_constants_fail]


def main():
    parser = argparse.ArgumentParser(description="model checks")
    parser.add_argument("--break", dest="broken", choices=["C3", "C1", "C2", "S1", "S2", "WR", "WI"],
                        help="run the float check with this constant negated (must fail)")
    arguments = parser.parse_args()

    if arguments.broken:
        failures = float_check(broken(arguments.broken), verbose=False)
        for line in failures:
            print("FAIL " + line)
        if failures:
            sys.exit(f"error: {len(failures)} configurations outside the bound with {arguments.broken} negated")
        print("float check passed")
        return

    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
