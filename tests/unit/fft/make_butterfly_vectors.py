#!/usr/bin/env python3
"""Random butterfly and product operations with their results, from model/.

Writes FILE with one operation a line: mode, a, b, coefficient, then the
expected out_a and out_b, each a hexadecimal word {im, re} (mode 0 DIF, 1
DIT, 2 product). Decimation in
frequency and in time use twiddles of the model's table, the product any
16-bit coefficient, and a share of the operands sit at full scale so that
every saturating step clamps.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import fft  # noqa: E402

MODE_DIF = 0
MODE_DIT = 1
MODE_PRODUCT = 2
EDGES = (-32768, -32767, 32767, 32766)


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def operand(generator):
    if generator.random() < 0.3:
        return generator.choice(EDGES)
    return generator.randint(-32768, 32767)


def forward(a, b, cosine, sine):
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    out_a = (fft.round1(a[0] + b[0]), fft.round1(a[1] + b[1]))
    out_b = (fft.sat16(fft.roundn(d_re * cosine + d_im * sine, 16)),
             fft.sat16(fft.roundn(d_im * cosine - d_re * sine, 16)))
    return out_a, out_b


def inverse(a, b, cosine, sine):
    u_re = fft.roundn(b[0] * cosine - b[1] * sine, 15)
    u_im = fft.roundn(b[0] * sine + b[1] * cosine, 15)
    out_a = (fft.sat16(fft.round1(a[0] + u_re)), fft.sat16(fft.round1(a[1] + u_im)))
    out_b = (fft.sat16(fft.round1(a[0] - u_re)), fft.sat16(fft.round1(a[1] - u_im)))
    return out_a, out_b


def product(x, c):
    z_re = x[0] * c[0] + x[1] * c[1]
    z_im = x[1] * c[0] - x[0] * c[1]
    return (fft.sat16(fft.roundn(z_re, 6)), fft.sat16(fft.roundn(z_im, 6)))


# Values on either side of both limits, before the clamp
BOUNDARY = (32767, 32768, -32768, -32769)


def forward_unclamped(a, b, cosine, sine):
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    return (fft.roundn(d_re * cosine + d_im * sine, 16), fft.roundn(d_im * cosine - d_re * sine, 16))


def inverse_unclamped(a, b, cosine, sine):
    u_re = fft.roundn(b[0] * cosine - b[1] * sine, 15)
    u_im = fft.roundn(b[0] * sine + b[1] * cosine, 15)
    return (fft.round1(a[0] + u_re), fft.round1(a[1] + u_im),
            fft.round1(a[0] - u_re), fft.round1(a[1] - u_im))


def boundary_operations(generator, wanted):
    # Random search for the transforms, a solved real part for the product
    found = []
    for mode, unclamped in ((MODE_DIF, forward_unclamped), (MODE_DIT, inverse_unclamped)):
        hits = 0
        for _ in range(2000000):
            a = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            b = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            coef = fft.TWIDDLE[generator.randint(0, 511)]
            if any(value in BOUNDARY for value in unclamped(a, b, *coef)):
                found.append((mode, a, b, coef))
                hits += 1
                if hits == wanted:
                    break
    hits = 0
    while hits < wanted:
        target = BOUNDARY[hits % 4]
        coef = (generator.randint(1, 512) * generator.choice((1, -1)), generator.randint(-512, 512))
        x_im = generator.randint(-32768, 32767)
        x_re = round((target * 64 - x_im * coef[1]) / coef[0])
        if -32768 <= x_re <= 32767 and fft.roundn(x_re * coef[0] + x_im * coef[1], 6) == target:
            found.append((MODE_PRODUCT, (generator.randint(-32768, 32767), 0), (x_re, x_im), coef))
            hits += 1
    return found


def main():
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 30000
    generator = random.Random(7)
    lines = []
    clamps = [0, 0, 0]
    operations = []
    for n in range(count):
        mode = n % 3
        a = (operand(generator), operand(generator))
        b = (operand(generator), operand(generator))
        if mode == MODE_PRODUCT:
            if generator.random() < 0.5:
                coef = (generator.randint(-512, 512), generator.randint(-512, 512))
            else:
                coef = (operand(generator), operand(generator))
        else:
            coef = fft.TWIDDLE[generator.randint(0, 511)]
        operations.append((mode, a, b, coef))
    boundary = boundary_operations(generator, 24)
    operations += boundary
    for mode, a, b, coef in operations:
        if mode == MODE_PRODUCT:
            out_b = product(b, coef)
            out_a = None
        else:
            if mode == MODE_DIF:
                out_a, out_b = forward(a, b, *coef)
            else:
                out_a, out_b = inverse(a, b, *coef)
        results = out_b if out_a is None else out_a + out_b
        clamps[mode] += sum(1 for v in results if v in (-32768, 32767))
        # The product leaves on out_b alone, so its out_a is written as 0
        # and not compared
        a_word = "%08x" % (0 if out_a is None else word(*out_a))
        lines.append("%d %08x %08x %08x %s %08x" % (
            mode, word(*a), word(*b), word(*coef), a_word, word(*out_b)))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%d operations in %s (%d next to a limit), results at a limit: %d DIF, %d DIT, %d product"
          % (len(operations), path, len(boundary), clamps[0], clamps[1], clamps[2]))


if __name__ == "__main__":
    main()
