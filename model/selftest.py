# Self-tests of the reference model, run as python3 -m model.selftest

import math
import random
import sys

import numpy

from . import code
from . import fft

FAILURES = []


def check(name, passed, detail=""):
    print(("PASS " if passed else "FAIL ") + name + (": " + detail if detail else ""))
    if not passed:
        FAILURES.append(name)


def test_code():
    state_a = code.SEED_A
    state_b = code.SEED_B
    period_a = 0
    period_b = 0
    for n in range(1, code.PERIOD + 1):
        state_a = code.step(state_a, code.TAPS_A)
        state_b = code.step(state_b, code.TAPS_B)
        if state_a == code.SEED_A and not period_a:
            period_a = n
        if state_b == code.SEED_B and not period_b:
            period_b = n
    check("code LFSR periods", period_a == 8191 and period_b == 8191,
          "A %d, B %d" % (period_a, period_b))

    ones = sum(code.CHIP_BITS)
    check("code balance", abs(2 * ones - code.CHIPS) <= 64 and code.CHIP_BITS[8191] == 0,
          "%d ones, %d zeros in 8192 chips" % (ones, code.CHIPS - ones))

    generator = random.Random(1)
    indices = [0, 1, 2, 4095, 8189, 8190, 8191] + [generator.randrange(8192) for _ in range(200)]
    mismatches = [k for k in indices if code.jump(k) != code.states(k)]
    check("code jump-ahead", not mismatches, "%d indices, %d mismatches" % (len(indices), len(mismatches)))

    # Periodic autocorrelation peak and worst side lobe over the 8191-chip sequence
    signs = numpy.array([code.chip_sign(k) for k in range(code.PERIOD)], dtype=numpy.int64)
    spectrum = numpy.fft.fft(signs)
    correlation = numpy.rint(numpy.fft.ifft(spectrum * numpy.conj(spectrum)).real).astype(numpy.int64)
    side = int(numpy.max(numpy.abs(correlation[1:])))
    check("code autocorrelation", correlation[0] == 8191 and side < 8191 // 16,
          "peak %d, largest side lobe %d" % (correlation[0], side))


def test_twiddles():
    direct = []
    for k in range(512):
        direct.append((fft.round_half_away(32767 * math.cos(2 * math.pi * k / 1024)),
                       fft.round_half_away(32767 * math.sin(2 * math.pi * k / 1024))))
    differences = sum(1 for k in range(512) if direct[k] != fft.TWIDDLE[k])
    check("twiddle octant symmetry", differences == 0,
          "%d of 512 entries differ from direct rounding" % differences)


def random_vector(generator, scale):
    return [(generator.randint(-scale, scale), generator.randint(-scale, scale)) for _ in range(1024)]


def as_complex(values):
    return numpy.array([complex(re, im) for re, im in values])


def test_transforms():
    generator = random.Random(7)
    positions = numpy.array([fft.bitrev(q) for q in range(1024)])
    worst_forward = 0.0
    worst_inverse = 0.0
    rms_forward = 0.0
    rms_inverse = 0.0
    trials = 8
    for trial in range(trials):
        scale = [16383, 4000, 300, 16383][trial % 4]
        data = random_vector(generator, scale)
        if trial == 3:
            data = [(16383 if m < 256 else 0, 0) for m in range(1024)]

        result = as_complex(fft.forward(data))
        expected = numpy.fft.fft(as_complex(data))[positions] / 1024
        error = numpy.abs(result - expected)
        worst_forward = max(worst_forward, float(error.max()))
        rms_forward = max(rms_forward, float(numpy.sqrt(numpy.mean(error ** 2))))

        spectrum = random_vector(generator, scale // 2)
        result = as_complex(fft.inverse(spectrum))
        natural = numpy.zeros(1024, dtype=complex)
        natural[positions] = as_complex(spectrum)
        expected = numpy.fft.ifft(natural)
        error = numpy.abs(result - expected)
        worst_inverse = max(worst_inverse, float(error.max()))
        rms_inverse = max(rms_inverse, float(numpy.sqrt(numpy.mean(error ** 2))))

    # Every stage rounds half up and the later stages halve what it adds, so
    # each part carries a bias of about +0.5 LSB and a random error of about
    # 0.4 LSB rms. We allow 1.5 LSB rms and 5 LSB at worst.
    check("forward transform against numpy", worst_forward < 5.0 and rms_forward < 1.5,
          "max error %.2f LSB, rms %.2f LSB" % (worst_forward, rms_forward))
    check("inverse transform against numpy", worst_inverse < 5.0 and rms_inverse < 1.5,
          "max error %.2f LSB, rms %.2f LSB" % (worst_inverse, rms_inverse))

    data = [(0, 0)] * 1024
    data[5] = (16384, -8192)
    round_trip = fft.inverse(fft.forward(data))
    peak = round_trip[5]
    rest = max(max(abs(re), abs(im)) for n, (re, im) in enumerate(round_trip) if n != 5)
    check("transform round trip", abs(peak[0] - 16) <= 3 and abs(peak[1] + 8) <= 3 and rest <= 3,
          "impulse (16384, -8192) comes back as %s, elsewhere at most %d, after two divisions by 1024"
          % (peak, rest))


def test_bad_input_detected():
    # The comparison must notice a wrong transform: a swapped twiddle sign
    generator = random.Random(3)
    data = random_vector(generator, 8000)
    saved = list(fft.TWIDDLE)
    fft.TWIDDLE[:] = [(c, -s) for c, s in saved]
    try:
        result = as_complex(fft.forward(data))
    finally:
        fft.TWIDDLE[:] = saved
    positions = numpy.array([fft.bitrev(q) for q in range(1024)])
    expected = numpy.fft.fft(as_complex(data))[positions] / 1024
    worst = float(numpy.abs(result - expected).max())
    check("transform check rejects a wrong twiddle sign", worst >= 5.0, "max error %.1f LSB" % worst)


TESTS = [test_code, test_twiddles, test_transforms, test_bad_input_detected]


def main():
    for test in TESTS:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, "raised %r" % error)
    if FAILURES:
        print("%d self-test(s) failed" % len(FAILURES))
        return 1
    print("all self-tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
