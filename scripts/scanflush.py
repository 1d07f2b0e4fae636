#!/usr/bin/env python3
"""Scan shift of a level's layout netlist against the flow's chain record."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain record of this level")
    parser.add_argument("--lane-netlist", help="the lane's own netlist, at the top")
    parser.add_argument("--models", action="append", default=[], help="macro models, at the top")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-fault", type=int, metavar="CHAIN",
                        help="tie the scan input of the chain's last flop in a netlist copy; "
                             "passes only if the check fails")
    parser.add_argument("--late-enable", action="store_true",
                        help="raise scan_en one edge after the first shift edge; passes only if the check fails")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    top = "markab_desp" if args.level == "top" else "desp_lane"

    def finish(passed, text):
        line = "%s scanflush %s: %s (%.0f s)" % ("PASS" if passed else "FAIL", args.level, text,
                                                 time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(0 if passed else 1)

    if not CHECK_TOOL:
        finish(False, "CHECK_TOOL is not set")
    netlists = [args.netlist] + ([args.lane_netlist] if args.level == "top" else [])
    for path in netlists + [args.chains] + args.models:
        if not path or not os.path.isfile(path):
            finish(False, f"missing input {path}")

    # Chains in the record against the netlist's scan ports
    with open(args.chains) as handle:
        record = json.load(handle)
    lengths = record["lengths"]
    with open(args.netlist) as handle:
        text = handle.read()
    ports = netlist_edit.port_width(text, top, "scan_in")
    if len(lengths) != ports or len(record["chains"]) != ports:
        finish(False, f"the record has {len(lengths)} chains, the netlist {ports} scan inputs")

    if args.plant_fault is not None:
        chain = record["chains"][args.plant_fault]
        text, net = netlist_edit.tie_pin(text, chain["last"], "SCD")
        print(f"planted: chain {args.plant_fault} cut at {chain['last']}, SCD was {net}")

    # Copies without fill, tap and diode cells, which have no logic
    texts = [text]
    for path in netlists[1:]:
        with open(path) as handle:
            texts.append(handle.read())
    dropped = 0
    for index, path in enumerate(netlists):
        try:
            texts[index], counts = netlist_edit.strip_physical(texts[index])
        except ValueError as error:
            finish(False, f"{path}: {error}")
        dropped += sum(counts.values())
        netlists[index] = os.path.join(out, os.path.basename(path))
        with open(netlists[index], "w") as handle:
            handle.write(texts[index])

    # The chains together hold every flip-flop, the lanes' at the top included
    def flops(text):
        return len(re.findall(r"^\s*sky130_fd_sc_hd__\w*df\w*_\d+\s", text, re.M))

    counted = flops(texts[0])
    if args.level == "top":
        lanes = len(re.findall(r"^\s*desp_lane\s", texts[0], re.M))
        counted += lanes * flops(texts[1])
    if counted != sum(lengths):
        finish(False, f"{counted} flip-flops in the netlist, {sum(lengths)} on the recorded chains")

    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        for path in args.models + netlists[::-1] + [os.path.join(args.root, "tests/scanflush/scanflush_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(out, "sim.log")
    command = CHECK_TOOL + ["simulate", "--gates", "--top", "scanflush_tb", "--files", files, "--log", log]
    if args.level == "top":
        command += ["--define", "LEVEL_TOP"]
    if args.late_enable:
        command += ["--plusarg", "late_enable=1"]
    for index, length in enumerate(lengths):
        command += ["--plusarg", f"length{index}={length}"]
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    status = subprocess.run(command).returncode

    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("MISS ") or line.startswith("chain "):
            print(line)
    verdict = [line for line in lines if line.startswith("SCANFLUSH ")]
    ran = len(verdict) == 1
    passed = ran and verdict[0].startswith("SCANFLUSH PASS") and status == 0
    failed = ran and verdict[0].startswith("SCANFLUSH FAIL") and status != 0
    summary = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, all {counted} of {args.netlist}"
               f"{' with the lane' if args.level == 'top' else ''}, {dropped} fill, tap and diode cells left out")
    if args.late_enable:
        finish(failed, f"scan_en one edge late: {'caught' if failed else 'not caught'}, simulator exit {status}")
    if args.plant_fault is not None:
        finish(failed, f"planted cut in chain {args.plant_fault}: {'caught' if failed else 'not caught'}, "
                       f"simulator exit {status}")
    if not ran:
        finish(False, f"the bench did not finish (simulator exit {status}), see {log}")
    finish(passed, f"{summary}, {verdict[0]}, simulator exit {status}")


if __name__ == "__main__":
    main()
