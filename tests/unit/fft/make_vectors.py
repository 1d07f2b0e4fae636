#!/usr/bin/env python3
"""Expected memory contents of the FFT engine's unit test, from model/.

Writes into DIR a frame (frame.hex, one sample {Q, I} a line) and, for every
segment and lag block of one search, the work banks after each pass and the
accumulator after each magnitude pass, one value a line in element or bin
order. The bench compares the memories with these files bit for bit.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import code, fft, search  # noqa: E402


def word(value):
    re, im = value
    return "%08x" % (((im & 0xFFFF) << 16) | (re & 0xFFFF))


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def make_frame(kind, seed):
    generator = random.Random(seed)
    frame = []
    if kind == "dc":
        # A constant at full scale, whose product with the code spectrum clamps
        return [(127, -128)] * 8192
    if kind == "full":
        # Full-scale noise, to drive the saturating steps
        for _ in range(8192):
            frame.append((generator.randint(-128, 127), generator.randint(-128, 127)))
        return frame
    # Two users in noise, with BPSK data and a carrier offset of a quarter bin
    users = [(37, 0.25, 50), (700, -1.0, 30)]
    for n in range(8192):
        re = generator.gauss(0, 12)
        im = generator.gauss(0, 12)
        for phase, bins, amplitude in users:
            chip = (n - phase) % 8192
            symbol_sign = 1 if ((chip >> 8) * 2654435761 >> 7) & 1 else -1
            value = amplitude * code.chip_sign(chip) * symbol_sign
            angle = 2 * math.pi * bins * n / 1024
            re += value * math.cos(angle)
            im += value * math.sin(angle)
        frame.append((max(-128, min(127, round(re))), max(-128, min(127, round(im)))))
    return frame


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--frame", choices=["users", "full", "dc"], default="users")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hyp", type=int, default=0)
    parser.add_argument("--segments", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    frame = make_frame(arguments.frame, arguments.seed)
    write(os.path.join(arguments.directory, "frame.hex"),
          ["%04x" % (((q & 0xFF) << 8) | (i & 0xFF)) for i, q in frame])

    # Bins 0 to 1,023 and bin 1,024, which element 512 of lag block 1 feeds
    accumulator = [0] * 1025
    for segment in range(arguments.segments):
        load = [(0, 0)] * fft.POINTS
        for m in range(256):
            load[m] = (-search.CODE_LEVEL if code.chip(256 * segment + m) else search.CODE_LEVEL, 0)
        spectrum = search.code_spectrum(segment)
        assert spectrum == fft.forward(load)
        prefix = os.path.join(arguments.directory, "s%d" % segment)
        write(prefix + "_code.hex", [word(v) for v in load])
        write(prefix + "_spectrum.hex", [word(v) for v in spectrum])
        for block in range(2):
            samples = search.sample_load(frame, segment, block)
            forward = fft.forward(samples)
            product = fft.product(forward, spectrum, arguments.hyp)
            inverse = fft.inverse(product)
            magnitudes = [fft.magnitude(re, im) for re, im in inverse[:512 + block]]
            for l, value in enumerate(magnitudes):
                accumulator[512 * block + l] += value
            name = "%s_b%d" % (prefix, block)
            write(name + "_samples.hex", [word(v) for v in samples])
            write(name + "_forward.hex", [word(v) for v in forward])
            write(name + "_product.hex", [word(v) for v in product])
            write(name + "_inverse.hex", [word(v) for v in inverse])
            write(name + "_acc.hex", ["%08x" % v for v in accumulator])

    # The whole search, as the model's own search function gives it
    model_accumulator = search.search(frame, arguments.hyp, arguments.segments)
    if model_accumulator != accumulator:
        print("model/search.py gives another accumulator (%d bins) than its own passes (%d bins)"
              % (len(model_accumulator), len(accumulator)))
        sys.exit(1)
    print("vectors in %s: %s frame, hyp %d, %d segments, peak bin %d" % (
        arguments.directory, arguments.frame, arguments.hyp, arguments.segments,
        max(range(1025), key=lambda k: accumulator[k])))


if __name__ == "__main__":
    main()
