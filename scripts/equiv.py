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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))

# A fault that changes logic without changing pins
FAULT_CELL = ("sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nor2_1")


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
        sys.exit("equiv: CHECK_TOOL is not set")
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
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-fault", action="store_true",
                        help="swap one gate in the netlist copy; passes only if a difference is found")
    args = parser.parse_args()

    started = time.time()
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "inputs")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    def finish(passed, text):
        line = "%s %s: %s (%.0f s)" % ("PASS" if passed else "FAIL", args.top, text, time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(0 if passed else 1)

    if not os.path.isfile(args.netlist):
        finish(False, f"no netlist {args.netlist}")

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
        finish(False, f"the reference was not written (exit {status}), see reference.log")

    # Netlist copy without the scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = netlist_edit.remove_ports(text, args.top, args.remove_port)
        if args.plant_fault:
            text, instance = netlist_edit.swap_first_cell(text, *FAULT_CELL)
            print(f"planted: {instance} is now {FAULT_CELL[1]}")
    except ValueError as error:
        finish(False, f"netlist copy: {error}")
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

    if args.plant_fault:
        finish(status == 1, f"planted fault: exit {status}, {meaning}; only a difference passes")
    finish(status == 0, f"{args.netlist}: exit {status}, {meaning}")


if __name__ == "__main__":
    main()
