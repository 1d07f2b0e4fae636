#!/usr/bin/env python3
"""Four-state run of the top from X through both resets at minimum length.

The bench runs on the top's RTL, or with --netlist on the routed netlists of
the top and the lane (fill, tap and diode cells left out) with the kit's
functional cell models."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402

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
    parser.add_argument("--probe", action="store_true",
                        help="put the AHB slave in its reset-wait state when the reset takes hold (RTL only); "
                             "passes only if the check fails")
    parser.add_argument("--expect-idle", action="store_true",
                        help="with --probe, for a slave that a reset defines: passes only if the bench passes")
    parser.add_argument("--netlist", help="the top's routed netlist, for a gate-level run")
    parser.add_argument("--lane-netlist", help="the lane's routed netlist, with --netlist")
    parser.add_argument("--models", action="append", default=[], help="macro models, with --netlist")
    parser.add_argument("--pending", help="the pending list: a failed run that it names under --key is open")
    parser.add_argument("--key", default="xcheck", help="this run's name in the pending list")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    root = os.path.abspath(args.root)

    listed = False
    if args.pending:
        if not os.path.isfile(args.pending):
            print(f"FAIL xcheck: missing pending list {args.pending}")
            sys.exit(1)
        with open(args.pending) as handle:
            listed = any(line.split()[:1] == [args.key] for line in handle)

    def finish(passed, text, verdict=None):
        verdict = verdict or ("PASS" if passed else "FAIL")
        line = "%s %s: %s (%.0f s)" % (verdict, args.key, text, time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(0 if passed or verdict == "OPEN" else 1)

    if not CHECK_TOOL:
        finish(False, "CHECK_TOOL is not set")
    if (args.plant_fault or args.probe) and args.netlist:
        finish(False, "the planted fault and the probe change the RTL run only")
    files = args.files
    if args.netlist:
        netlists = [args.netlist, args.lane_netlist]
        for path in netlists + args.models:
            if not path or not os.path.isfile(path):
                finish(False, f"missing input {path}")
        dropped = 0
        for index, path in enumerate(netlists):
            with open(path) as handle:
                text = handle.read()
            try:
                text, counts = netlist_edit.strip_physical(text)
            except ValueError as error:
                finish(False, f"{path}: {error}")
            dropped += sum(counts.values())
            netlists[index] = os.path.join(out, ("top_" if index == 0 else "lane_") + os.path.basename(path))
            with open(netlists[index], "w") as handle:
                handle.write(text)
        print(f"netlists: {args.netlist} and {args.lane_netlist}, {dropped} fill, tap and diode cells left out")
        files = os.path.join(out, "files.f")
        with open(files, "w") as handle:
            for path in [os.path.abspath(model) for model in args.models] + netlists[::-1] + \
                    [os.path.join(root, "tests/xcheck/xcheck_tb.sv")]:
                handle.write(path + "\n")
    if args.plant_fault:
        root = os.path.join(out, "broken")
        if break_gates(os.path.abspath(args.root), root) == 0:
            finish(False, "no clock gate enable with a reset term found to break")

    log = os.path.join(out, "sim.log")
    command = CHECK_TOOL + ["simulate", "--top", "xcheck_tb", "--files", files,
                            "--cwd", root, "--log", log, "--seed", str(args.seed),
                            "--plusarg", f"cycles={args.cycles}"]
    if args.netlist:
        command += ["--gates", "--define", "GATES"]
    if args.probe:
        command += ["--plusarg", "power_up_reset_wait"]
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
    if args.probe and args.expect_idle:
        probed = any(line.startswith("PROBE: ") for line in lines)
        finish(passed and probed,
               f"probe {'applied' if probed else 'NOT applied'}: "
               f"{verdict[0] if ran else 'no verdict'}, simulator exit {status}")
    if args.probe:
        probed = any(line.startswith("PROBE: ") for line in lines)
        idle = [line for line in misses if " idle: " in line]
        finish(bool(failed) and probed and bool(idle),
               f"probe {'applied' if probed else 'NOT applied'}: "
               f"{'a response with no transfer after reset' if idle else 'no idle miss'}, simulator exit {status}")
    if not ran:
        finish(False, f"the bench did not finish (simulator exit {status}), see {log}")
    if failed and listed:
        finish(False, f"{verdict[0]}, simulator exit {status}; listed in {args.pending} as {args.key}",
               verdict="OPEN")
    if passed and listed:
        finish(False, f"{verdict[0]}, but {args.pending} still lists {args.key}: take the row off")
    finish(passed, f"{verdict[0]}, simulator exit {status}")


if __name__ == "__main__":
    main()
