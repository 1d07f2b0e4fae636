#!/usr/bin/env python3
"""Connections of the spare cells in a level's final DEF.

Every input of a spare is on its group's tie net (spare_G_low), but a
flip-flop's clock, which must be on a clock net; the tie cell's LO drives
that net and its HI nothing; no other output of a spare drives anything,
so no spare flip-flop is in a scan chain. A group's feed buffer
(spare_G_clkfeed) takes its input from a clock net and drives its group's
clock net (spare_G_clk), which must be a clock net too.
"""

import argparse
import collections
import os
import re
import sys

LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
SPARE = re.compile(r"^spare_(\d+)_")


def directions(lef):
    pins = collections.defaultdict(dict)
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
    return pins


def read(path):
    spares = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                words = text.split()
                if len(words) > 2 and words[0] == "-" and words[1].startswith("spare_"):
                    spares[words[1]] = words[2]
            elif "spare_" in text.split("+")[0]:
                head = text.split("+")[0]
                name = head.split()[1]
                clock = "+ USE CLOCK" in text
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst.startswith("spare_"):
                        nets[(inst, pin)] = (name, clock)
    if not spares:
        sys.exit(f"spare_pins: no spare cells in {path}")
    return spares, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", default=LEF)
    parser.add_argument("--plant-fault", action="store_true",
                        help="put one spare flip-flop's output on a net before the check")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check fails")
    args = parser.parse_args()

    pins = directions(args.lef)
    spares, nets = read(args.def_path)
    if args.plant_fault:
        flop = sorted(name for name, master in spares.items() if "dfxtp" in master)[0]
        nets[(flop, "Q")] = ("planted_chain_net", False)
        print(f"spare_pins: fault planted, {flop}/Q drives a net")

    findings = []
    flops = 0
    for name, master in sorted(spares.items()):
        match = SPARE.match(name)
        if not match or master not in pins:
            findings.append(f"{name}: no group index or unknown master {master}")
            continue
        low = f"spare_{match.group(1)}_low"
        feed = name.endswith("_clkfeed")
        for pin, direction in pins[master].items():
            net, clock = nets.get((name, pin), (None, False))
            if feed:
                wanted = f"spare_{match.group(1)}_clk"
                if direction == "INPUT" and (net is None or not clock):
                    findings.append(f"{name}/{pin} is on {net}, not a clock net")
                elif direction == "OUTPUT" and (net != wanted or not clock):
                    findings.append(f"{name}/{pin} drives {net}, not the clock net {wanted}")
                continue
            if master.endswith("conb_1"):
                if pin == "LO" and net != low:
                    findings.append(f"{name}/LO is on {net}, not {low}")
                elif pin == "HI" and net is not None:
                    findings.append(f"{name}/HI drives {net}")
            elif direction == "INPUT" and pin == "CLK":
                flops += 1
                if net is None or not clock:
                    findings.append(f"{name}/CLK is on {net}, not a clock net")
            elif direction == "INPUT":
                if net != low:
                    findings.append(f"{name}/{pin} is on {net}, not {low}")
            elif net is not None:
                findings.append(f"{name}/{pin} drives {net}")

    failed = bool(findings)
    print(f"spare_pins: {len(spares)} spares, {flops} flip-flops on clock nets, {len(findings)} findings in {args.def_path}")
    for line in findings[:20]:
        print("  " + line)
    if args.expect_fail:
        print("spare_pins: " + ("failed as it must" if failed else "PASSED where it must fail"))
        sys.exit(0 if failed else 1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
