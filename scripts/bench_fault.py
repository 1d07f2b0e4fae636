#!/usr/bin/env python3
"""Run the top-level testbench on a copy of the RTL with one planted fault.

The design's file list and bench come from its design file. One source file
is copied into --out with exactly one text replacement, and the bench runs
on the copy through the simulator adapter (CHECK_TOOL simulate). The target
passes only when the run ends with the bench's own failure line and its log
holds the expected miss, so that a fault the monitor under test lets through
shows as a failure of this check, and so does a run that ends early or does
not build.

Faults:
  idle_tready   the west port's tready rises whenever ingest is closed and
                the core is stopped, so it is high while STATUS reads idle;
                the bench's monitor of tready after an idle STATUS read must
                report it
  none          the same line unchanged: the bench passes, so this check
                must fail (the check's own control)
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))

FAULTS = {
    "idle_tready": {
        "file": "desp_ingest.sv",
        "old": "s_axis_tready <= open & ~complete & ~frame_end & ~(stop & empty);",
        "new": "s_axis_tready <= (open & ~complete & ~frame_end & ~(stop & empty)) | (~open & stop);",
        "plusargs": ["test=stop_rule", "stop_case=alternating_data", "timeout_us=40000"],
        "miss": re.compile(r"^BENCH FAIL s_axis_tready high at cycle \d+ after STATUS read idle$"),
    },
}
FAULTS["none"] = dict(FAULTS["idle_tready"], new=FAULTS["idle_tready"]["old"])


def finish(passed, text):
    print(("PASS" if passed else "FAIL") + " bench-fault: " + text)
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".")
    parser.add_argument("--design", required=True, help="the design file, from the root")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model, from the root")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not CHECK_TOOL:
        finish(False, "CHECK_TOOL is not set")
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    fault = FAULTS[args.fault]

    with open(os.path.join(root, args.design)) as handle:
        design = json.load(handle)
    sources = [os.path.join(root, path) for path in design["files"]]
    bench = [os.path.join(root, path) for path in design["bench"]["files"]]
    models = [os.path.join(root, path) for path in args.model]
    for path in sources + bench + models:
        if not os.path.isfile(path):
            finish(False, f"missing input {path}")

    targets = [path for path in sources if os.path.basename(path) == fault["file"]]
    if len(targets) != 1:
        finish(False, f"{len(targets)} sources named {fault['file']} in {args.design}, expected one")
    with open(targets[0]) as handle:
        text = handle.read()
    count = text.count(fault["old"])
    if count != 1:
        finish(False, f"the fault's line occurs {count} times in {targets[0]}, expected once")
    broken = os.path.join(out, fault["file"])
    with open(broken, "w") as handle:
        handle.write(text.replace(fault["old"], fault["new"]))
    print(f"planted in {broken}: {fault['new']}")

    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        for path in models + [broken if path == targets[0] else path for path in sources] + bench:
            handle.write(path + "\n")

    log = os.path.join(out, "sim.log")
    command = CHECK_TOOL + ["simulate", "--top", design["bench"]["top"], "--files", files,
                            "--cwd", root, "--log", log]
    for word in fault["plusargs"]:
        command += ["--plusarg", word]
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    status = subprocess.run(command).returncode
    if not os.path.isfile(log):
        finish(False, f"no simulator log (exit {status})")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if re.match(r"^BENCH (PASS|FAIL \d+ failures)$", line)]
    if len(verdict) != 1:
        finish(False, f"the bench gave {len(verdict)} verdict lines (simulator exit {status}), see {log}")
    if verdict[0] == "BENCH PASS":
        finish(False, f"the bench passed on the planted fault {args.fault}, see {log}")
    misses = [line for line in lines if fault["miss"].match(line)]
    if not misses:
        finish(False, f"{verdict[0]}, but not the expected miss of {args.fault}; see {log}")
    print(misses[0])
    finish(True, f"planted fault {args.fault} caught by the monitor ({len(misses)} of its misses), "
                 f"the bench ends with {verdict[0]} (simulator exit {status})")


if __name__ == "__main__":
    main()
