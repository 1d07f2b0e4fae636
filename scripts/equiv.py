#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL, scan held off."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))


def sources(path, root):
    if path.endswith(".json"):
        with open(path) as handle:
            files = json.load(handle)["files"]
    else:
        with open(path) as handle:
            files = []
            for line in handle:
                line = line.split("//")[0].split("#")[0].strip()
                if line:
                    files.append(line)
    return [os.path.join(root, name) for name in files]


def tool(words):
    if not CHECK_TOOL:
        print("equiv: CHECK_TOOL is not set")
        sys.exit(2)
    print("+ " + " ".join(shlex.quote(word) for word in CHECK_TOOL + words), flush=True)
    return subprocess.run(CHECK_TOOL + words).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", required=True, help="file list (.f) or design description (.json)")
    parser.add_argument("--root", default=".")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-input", action="append", default=[], metavar="INSTANCE/PIN=VALUE",
                        help="tie a box's input to a constant in both designs")
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-fault", metavar="PORT",
                        help="invert the driver of an output port in the netlist copy; "
                             "the proof must then fail with a difference")
    args = parser.parse_args()

    started = time.time()
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "inputs")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    # Exit 0 for a proof, 1 for a difference, 2 for anything else
    def finish(code, text):
        word = {0: "PASS", 1: "FAIL"}.get(code, "FAIL, NO ANSWER")
        line = "%s %s: %s (%.0f s)" % (word, args.top, text, time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(code)

    if not os.path.isfile(args.netlist):
        finish(2, f"no netlist {args.netlist}")

    # Reference from the RTL, without the ports that the layout drives
    golden = os.path.join(inputs, "reference.v")
    words = ["reference", "--top", args.top, "--out", golden, "--log", os.path.join(out, "reference.log")]
    for liberty in args.lib:
        words += ["--lib", liberty]
    for module in args.blackbox:
        words += ["--blackbox", module]
    for port in args.remove_port:
        words += ["--remove-port", port]
    status = tool(words + sources(args.sources, args.root))
    if status != 0:
        finish(2, f"the reference was not written (exit {status}), see reference.log")

    # The stitch feeds each lane chain from a top flop where the RTL feeds it
    # from a scan_in port. No lane flop reads it with scan_en at 0, so the
    # box's scan inputs are tied alike on both sides.
    def tie(text, source):
        for item in args.tie_input:
            target, _, value = item.partition("=")
            instance, _, pin = target.rpartition("/")
            try:
                text, was = netlist_edit.tie_pin(text, instance, pin, value)
            except ValueError as error:
                finish(2, f"{source}: {error}")
            print(f"tied in {source}: {instance}/{pin} = {value}, was {' '.join(was.split())[:60]}")
        return text

    if args.tie_input:
        with open(golden) as handle:
            reference = handle.read()
        with open(golden, "w") as handle:
            handle.write(tie(reference, "reference"))

    # Netlist copy without the scan outputs and the cells that have no logic
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text, dropped = netlist_edit.strip_physical(text)
        text = netlist_edit.remove_ports(text, args.top, args.remove_port)
        text = tie(text, "netlist")
        if args.plant_fault:
            text, change = netlist_edit.invert_port_driver(text, args.top, args.plant_fault)
            print(f"planted: {change}, so {args.plant_fault} reads its complement")
    except ValueError as error:
        finish(2, f"netlist copy: {error}")
    print("dropped: " + ", ".join(f"{count} {cell}" for cell, count in sorted(dropped.items())))
    netlist = os.path.join(inputs, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    words = ["prove", "--work", out, "--top", args.top, "--golden", golden, "--netlist", netlist,
             "--log", os.path.join(out, "prove.log"), "--budget", str(args.budget),
             "--threads", str(args.threads)]
    for liberty in args.lib:
        words += ["--lib", liberty]
    for clock in args.clock:
        words += ["--clock", clock]
    for constant in args.constant:
        words += ["--constant", constant]
    status = tool(words)
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, "refused or did not run")

    # A difference counts only with the outputs at which it shows
    try:
        with open(os.path.join(out, "differences.txt")) as handle:
            points = handle.read().split()
    except OSError:
        points = []
    code = status if status == 0 or (status == 1 and points) else 2
    text = f"{args.netlist} less {sum(dropped.values())} fill, tap and diode cells: exit {status}, {meaning}"
    if points:
        text += ", differs at " + " ".join(points)
    if args.plant_fault:
        caught = code == 1 and args.plant_fault in points
        if code == 1 and not caught:
            code = 2
        text += f"; planted fault at {args.plant_fault} {'caught' if caught else 'NOT caught'}"
    finish(code, text)


if __name__ == "__main__":
    # A crash must not read as exit 1, a difference
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
