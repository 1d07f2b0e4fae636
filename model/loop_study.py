# Loop and wrap-rule behaviour of one lane over random single users,
# python3 -m model.loop_study [--trials N]

import argparse
import random
import statistics
import sys

from . import evaluate
from . import lane
from . import stimulus

THRESHOLDS = (256, 384, 512, 768)


def locked_with(errors, threshold):
    run = 0
    for _, error in errors:
        if error is None:
            continue
        run = run + 1 if abs(error) < threshold else 0
        if run >= 8:
            return True
    return False


def trial(generator, offset_bins, kp, ki, interference):
    phase = generator.randrange(1, 1024)
    amplitude = generator.uniform(14, 36)
    users = [stimulus.User(phase, amplitude, offset_bins / 1024.0, generator.random(),
                           generator.uniform(0, 0.45), seed=generator.randrange(1 << 30))]
    for _ in range(interference):
        users.append(stimulus.User(generator.randrange(1024), generator.uniform(14, 36),
                                   generator.uniform(-2, 2) / 1024.0, generator.random(),
                                   generator.uniform(0, 0.45), seed=generator.randrange(1 << 30)))
    words, samples, clean = stimulus.make_frame(users, 8.0, generator.randrange(1 << 30))
    residuals = [samples[(phase + r) % 8192] for r in range(8192)]
    outcome = lane.despread(residuals, phase, 0, kp, ki, THRESHOLDS[0])
    magnitudes = [abs(complex(*s)) for s in outcome.soft]
    weakest = min(magnitudes) / statistics.median(magnitudes)
    return {
        "locks": [locked_with(outcome.errors, threshold) for threshold in THRESHOLDS],
        "collapse": weakest < 0.5,
        "errors": evaluate.tracked_errors(outcome.soft, users[0].data),
        "differential": evaluate.differential_errors(outcome.soft, users[0].data),
    }


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--kp", type=int, default=3)
    parser.add_argument("--ki", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    print("kp %d ki %d, %d trials per row, noise 8 LSB per part, amplitude 14 to 36"
          % (arguments.kp, arguments.ki, arguments.trials))
    print("%-8s %-6s " % ("offset", "users") + " ".join("lock<%d" % t for t in THRESHOLDS)
          + "  collapsed  with_errors  with_differential_errors")
    for interference in (0, 4):
        for offset in (0.0, 0.1, 0.2, 0.3, 0.4, 0.5):
            rows = [trial(generator, offset, arguments.kp, arguments.ki, interference)
                    for _ in range(arguments.trials)]
            locks = [sum(row["locks"][n] for row in rows) for n in range(len(THRESHOLDS))]
            print("%-8.2f %-6d " % (offset, interference + 1) + " ".join("%8d" % value for value in locks)
                  + "  %9d  %11d  %24d" % (sum(row["collapse"] for row in rows), sum(row["errors"] > 0 for row in rows),
                                           sum(row["differential"] > 0 for row in rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
