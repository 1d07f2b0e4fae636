#!/usr/bin/env python3
"""Vectors for the lane testbench: one lane's chain of passes over a frame, from the reference model.

Each pass cancels the user despread in the pass before and despreads the next one from the
residual, which also goes back to the frame. The last pass only cancels.
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import lane, stimulus  # noqa: E402

# phase, amplitude, frequency in bins, carrier phase, delay in chips
SCENARIOS = {
    # The despread phases put the wrap at offsets 10, 23, none, 20 and 0 of a symbol
    "chain": {
        "gains": (3, 6, 256),
        "users": [
            (1014, 30.0, 0.30, 0.10, 0.25),
            (1001, 24.0, -0.45, 0.62, 0.50),
            (0, 28.0, 0.12, 0.33, 0.00),
            (1004, 22.0, -0.20, 0.81, 0.75),
            (768, 26.0, 0.40, 0.05, 0.10),
        ],
    },
    # A strong user whose residual reaches the rails of 8 bits,
    # other gains, and wraps at offsets 19, 21, 22, 24 and 255
    "edges": {
        "gains": (0, 15, 40),
        "users": [
            (1005, 120.0, -0.35, 0.45, 0.50),
            (1003, 20.0, 0.49, 0.20, 0.30),
            (1002, 25.0, -1.20, 0.90, 0.00),
            (1000, 18.0, 0.25, 0.70, 0.90),
            (769, 30.0, -0.48, 0.15, 0.40),
        ],
    },
    # Phases beyond the 1,023 that endpoints pick, which the lane takes all the
    # same: wraps inside the early chips of symbol 0, at read index 1 and 256
    "far": {
        "gains": (3, 6, 384),
        "users": [
            (8180, 28.0, 0.22, 0.40, 0.30),
            (8191, 26.0, -0.33, 0.10, 0.60),
            (7936, 30.0, 0.41, 0.85, 0.15),
            (4095, 24.0, -0.05, 0.25, 0.45),
        ],
    },
    # A symbol that almost vanishes and then comes back turned by 60 degrees,
    # so that the normalised error reaches its clamp, upwards and downwards
    "jump_up": {
        "gains": (3, 6, 384),
        "users": [(300, 125.0, 0.05, 0.20, 0.50)],
        "data": [[1, -1, 1, 0.01, cmath.exp(1j * math.pi / 3)] + [1, -1] * 13 + [1]],
    },
    "jump_down": {
        "gains": (3, 6, 384),
        "users": [(650, 125.0, -0.05, 0.70, 0.50)],
        "data": [[1, 1, -1, 0.02, cmath.exp(-1j * math.pi / 3)] + [-1, 1] * 13 + [1]],
    },
    # Fast loop gains, a threshold that every error passes, and a wrap at the
    # last read index
    "fast": {
        "gains": (6, 2, 65535),
        "users": [
            (520, 35.0, 1.30, 0.55, 0.20),
            (270, 30.0, -0.30, 0.35, 0.60),
            (1, 33.0, 0.45, 0.75, 0.05),
        ],
    },
}


def random_scenario(seed):
    # Seven users at any phase, with gains and threshold drawn too
    generator = random.Random(seed)
    users = []
    for _ in range(7):
        users.append((generator.randrange(8192), generator.uniform(10.0, 60.0), generator.uniform(-1.5, 1.5),
                      generator.random(), generator.random()))
    gains = (generator.randrange(8), generator.randrange(16), generator.randrange(1024))
    return {"gains": gains, "users": users}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--scenario", choices=sorted(SCENARIOS) + ["random"], default="chain")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--noise", type=float, default=6.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.scenario == "random":
        scenario = random_scenario(args.seed)
    else:
        scenario = SCENARIOS[args.scenario]
    kp, ki, lock_threshold = scenario["gains"]
    table = scenario["users"]

    data = scenario.get("data", [None] * len(table))
    users = [stimulus.User(phase, amplitude, bins / 1024.0, carrier, delay, data=data[n], seed=args.seed + n)
             for n, (phase, amplitude, bins, carrier, delay) in enumerate(table)]
    _, samples, _ = stimulus.make_frame(users, args.noise, args.seed)
    frame = list(samples)

    # The lane starts from the nearest bin, so the loop has the rest to pull in
    starting_word = [int(round(bins)) << 14 for _, _, bins, _, _ in table]

    passes = []
    previous = None
    for k in range(len(table) + 1):
        despread_user = k if k < len(table) else None
        read_phase = table[despread_user][0] if despread_user is not None else previous[1].phase
        ordered = [frame[(read_phase + r) % 8192] for r in range(8192)]
        if previous is not None:
            regenerated = lane.regenerate(previous[1], read_phase)
            residuals = lane.cancel(ordered, regenerated)
            for r in range(8192):
                frame[(read_phase + r) % 8192] = residuals[r]
        else:
            residuals = ordered
        result = None
        if despread_user is not None:
            result = lane.despread(residuals, read_phase, starting_word[k], kp, ki, lock_threshold)
        passes.append((despread_user, previous, ordered, residuals, result))
        previous = (despread_user, result.store) if result is not None else None

    with open(os.path.join(args.out, "config.hex"), "w") as config:
        for despread_user, cancel, _, _, _ in passes:
            desp_valid = 1 if despread_user is not None else 0
            desp_phase = table[despread_user][0] if desp_valid else 0
            desp_freq = starting_word[despread_user] & 0xFFFFFF if desp_valid else 0
            cancel_valid = 1 if cancel is not None else 0
            cancel_phase = cancel[1].phase if cancel_valid else 0
            word = desp_valid
            word = word << 13 | desp_phase
            word = word << 24 | desp_freq
            word = word << 1 | cancel_valid
            word = word << 13 | cancel_phase
            word = word << 4 | kp
            word = word << 4 | ki
            word = word << 16 | lock_threshold
            config.write(f"{word:019x}\n")

    def half_word(value):
        return (value[1] & 0xFF) << 8 | (value[0] & 0xFF)

    for n, (despread_user, cancel, ordered, residuals, result) in enumerate(passes):
        with open(os.path.join(args.out, f"samples{n}.hex"), "w") as out:
            out.writelines(f"{half_word(v):04x}\n" for v in ordered)
        with open(os.path.join(args.out, f"residuals{n}.hex"), "w") as out:
            out.writelines(f"{half_word(v):04x}\n" for v in residuals)
        with open(os.path.join(args.out, f"symbols{n}.hex"), "w") as out:
            for i in range(32):
                if result is None:
                    out.write("0000000000\n")
                    continue
                soft_i, soft_q = result.soft[i]
                word = (soft_q & 0xFFFF) << 16 | (soft_i & 0xFFFF)
                word = word << 5 | i
                word = word << 1 | result.lock_flags[i]
                word = word << 1 | (1 if i == 31 else 0)
                out.write(f"{word:010x}\n")
        with open(os.path.join(args.out, f"stats{n}.hex"), "w") as out:
            if result is None:
                out.write("00000000000\n")
            else:
                word = (result.frequency & 0xFFFFFF) << 17 | (result.amplitude & 0xFFFF) << 1 | result.lock
                out.write(f"{word:011x}\n")
        if result is not None:
            print(f"pass {n}: despread phase {table[despread_user][0]}, wrap index {result.wrap_index}, "
                  f"frequency {result.frequency}, amplitude {result.amplitude}, lock {result.lock}, "
                  f"cancel {'yes' if cancel else 'no'}")
        else:
            print(f"pass {n}: cancel only")
    with open(os.path.join(args.out, "passes.txt"), "w") as out:
        out.write(f"{len(passes)}\n")
    print(f"passes {len(passes)}")


if __name__ == "__main__":
    main()
