"""Floorplan and scan check of a revision's final DEF against its base's.

The check is written for a placed DEF, and on a final DEF it misses what
fill and the base's own ECOs bring (utilization with fillers, ECO cells
outside a region, scan enables behind cells that it does not trace). A
revision passes when it misses nothing that its base does not, and no more
of it: each of its MISS lines must match one of the base's with the numbers
left out, with no more cells outside a region and no more scan enables
unreached.
"""

import argparse
import re
import subprocess
import sys


def misses(command, label):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if re.match(r"^top: (PASS|FAIL),", line)]
    if len(verdicts) != 1:
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit(f"FAIL floorplan against base: the check on the {label} gave no verdict (exit {result.returncode})")
    found = {}
    for line in lines:
        if not line.startswith("MISS "):
            continue
        key = re.sub(r"\[.*\]", "[...]", re.sub(r"[0-9.]+", "#", line))
        amount = 0.0
        reached = re.search(r"reaches (\d+) of (\d+)", line)
        counted = re.search(r"(\d+) of (\d+) cells", line)
        if reached:
            amount = int(reached.group(2)) - int(reached.group(1))
        elif counted:
            amount = int(counted.group(1))
        found[key] = (amount, line)
    return found, verdicts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="revision_def", required=True)
    parser.add_argument("--base-scan", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    rest = [word for word in args.check if word != "--"]

    command = [sys.executable, "scripts/check_floorplan.py", "--level", "top"]
    base, base_verdict = misses(command + ["--def", args.base_def, "--scan", args.base_scan] + rest, "base")
    revision, verdict = misses(command + ["--def", args.revision_def, "--scan", args.scan] + rest, "revision")
    print(f"base:     {base_verdict}")
    print(f"revision: {verdict}")
    failed = []
    for key, (amount, line) in sorted(revision.items()):
        if key not in base:
            failed.append(f"new miss: {line}")
        elif amount > base[key][0]:
            failed.append(f"more than the base ({base[key][0]:g}): {line}")
        else:
            print(f"as the base: {line}")
    for line in failed:
        print(f"MISS {line}")
    if failed:
        print(f"FAIL floorplan against base: {len(failed)} misses that the base does not have")
        sys.exit(1)
    print(f"PASS floorplan against base: {len(revision)} misses, each also the base's, {len(base) - len(revision)} fewer")


if __name__ == "__main__":
    main()
