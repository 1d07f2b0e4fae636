#!/usr/bin/env python3
"""Four-state run of the top RTL from X through both resets at minimum length."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))

# Every clock gate's enable carries the reset term, written as "| ~reset"
# at the top and "|| !reset" in the lane
GATE_RESET_TERM = re.compile(r"(\.enable\s*\([^()]*?)\s*(?:\|\||\|)\s*[~!]\s*\w+\s*\)")


def break_gates(root, copy):
    """Copy of the sources whose clock gates lose the reset term of their enable."""
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for folder in ("rtl", "tests"):
        shutil.copytree(os.path.join(root, folder), os.path.join(copy, folder))
    removed = 0
    for name in sorted(os.listdir(os.path.join(copy, "rtl"))):
        path = os.path.join(copy, "rtl", name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        text, count = GATE_RESET_TERM.subn(r"\1)", text)
        if count:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"planted: {count} clock gates in rtl/{name} without the reset term")
            removed += count
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", default="tests/xcheck/files.f",
                        help="the bench's file list, from the root")
    parser.add_argument("--plant-fault", action="store_true",
                        help="run a copy whose clock gates lack the reset term; passes only if the check fails")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    root = os.path.abspath(args.root)

    def finish(passed, text):
        line = "%s xcheck: %s (%.0f s)" % ("PASS" if passed else "FAIL", text, time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(0 if passed else 1)

    if not CHECK_TOOL:
        finish(False, "CHECK_TOOL is not set")
    if args.plant_fault:
        root = os.path.join(out, "broken")
        if break_gates(os.path.abspath(args.root), root) == 0:
            finish(False, "no clock gate enable with a reset term found to break")

    log = os.path.join(out, "sim.log")
    command = CHECK_TOOL + ["simulate", "--top", "xcheck_tb", "--files", args.files,
                            "--cwd", root, "--log", log, "--seed", str(args.seed),
                            "--plusarg", f"cycles={args.cycles}"]
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    status = subprocess.run(command).returncode
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    misses = [line for line in lines if line.startswith("MISS ")]
    for line in misses:
        print(line)
    verdict = [line for line in lines if line.startswith("XCHECK ")]

    # The bench's own last line decides, and the simulator must agree
    ran = len(verdict) == 1
    passed = ran and verdict[0].startswith("XCHECK PASS") and status == 0
    failed = ran and verdict[0].startswith("XCHECK FAIL") and status != 0 and misses
    if args.plant_fault:
        finish(bool(failed), f"planted fault: {'caught' if failed else 'not caught'}, simulator exit {status}")
    if not ran:
        finish(False, f"the bench did not finish (simulator exit {status}), see {log}")
    finish(passed, f"{verdict[0]}, simulator exit {status}")


if __name__ == "__main__":
    main()
