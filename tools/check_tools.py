#!/usr/bin/env python3
"""Simulator and equivalence-checker calls of the project's own checks."""

import argparse
import json
import os
import shlex
import subprocess
import sys

SIM_EXE = os.environ.get("SIM_EXE", "poppy")
SYNTH_EXE = os.environ.get("SYNTH_EXE", "gatesyn")
EQUIV_EXE = os.environ.get("EQUIV_EXE", "eqcheck")
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "sky130A/libs.ref/sky130_fd_sc_hd/verilog")


def run(command, log, cwd=None):
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def simulate(args):
    # Four-state run with the kit's functional cell models. Gate-level runs
    # leave out the specify blocks, whose notifiers would turn unit-delay
    # races into X.
    command = [SIM_EXE, "sim", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-v", os.path.join(CELL_MODELS, "primitives.v"),
               "-v", os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"),
               "--top", args.top, "--seed", str(args.seed), "-f", args.files]
    if args.gates:
        command.append("-nospecify")
    command += ["-D" + name for name in args.define]
    command += ["+" + word for word in args.plusarg]
    return run(command, args.log, cwd=args.cwd)


def reference(args):
    # The golden is the RTL read as Yosys's word cells, with the black
    # boxes' ports in a file beside it
    command = [SYNTH_EXE, "ref", "--top", args.top, "-o", args.out,
               "--findings", args.out + ".findings"]
    for liberty in args.lib:
        command += ["--lib", liberty]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    return run(command, args.log)


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def prove(args):
    # The checker refuses inputs in its working folder and paths through a
    # link, so it runs in the real folder with its inputs one level below
    work = os.path.realpath(args.work)
    golden = os.path.relpath(os.path.realpath(args.golden), work)
    netlist = os.path.relpath(os.path.realpath(args.netlist), work)
    for path in (golden, netlist):
        if path.startswith("..") or os.path.dirname(path) == "":
            sys.exit(f"check_tools: {path} must lie in a folder below {work}")
    boxes = golden + ".boxes"

    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = value
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{boxes}']",
        f"  - ['{netlist}', '{boxes}']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: " + quoted(os.path.realpath(path) for path in args.lib),
        "mode: replace",
        # Out-of-range reads of the RTL are X, and may take any value
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
    ]
    # With two clocks the pulse guard cannot run, so crossings stay with
    # the timing and CDC checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join('"%s": %s' % item for item in constants.items()) + "}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: checker.log",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Exit 0 alone is a proof; 1 is a difference, 2 no answer, 3 to 5 a
    # refused input or a tool that did not run
    status = run([EQUIV_EXE, "--config", "job.yaml"], args.log, cwd=work)

    # The report's verdict must agree with the exit status. The differing
    # outputs go to differences.txt, one a line, for the callers.
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {}
    verdict = report.get("verdict", "none")
    points = [item.get("candidate", "?") for item in report.get("comparison", {}).get("differences", [])]
    with open(os.path.join(work, "differences.txt"), "w") as handle:
        handle.writelines(point + "\n" for point in points)
    agreed = (status == 0 and verdict == "EQUIVALENT" and not points) or \
             (status == 1 and verdict == "NOT-EQUIVALENT" and points) or status > 1
    if not agreed:
        print(f"check_tools: exit {status} with a report of {verdict}, taken as no answer")
        return 2
    return status


def compare(args):
    # Two netlists, register by register: registers and boxes pair by name
    # and are cut points. The differences go to points.json with the
    # checker's own verdict.
    work = os.path.realpath(args.work)
    golden = os.path.relpath(os.path.realpath(args.golden), work)
    netlist = os.path.relpath(os.path.realpath(args.netlist), work)
    for path in (golden, netlist):
        if path.startswith("..") or os.path.dirname(path) == "":
            sys.exit(f"check_tools: {path} must lie in a folder below {work}")

    lines = [
        f"input_paths: ['{golden}', '{netlist}']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: " + quoted(os.path.realpath(path) for path in args.lib),
        "registers: paired",
        "clock: " + quoted(args.clock),
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append("constants: {" + ", ".join('"%s": %s' % tuple(item.split("=")) for item in args.constant) + "}")
    # The checker lists 16 differences unless told otherwise, and flags the
    # cut as truncated
    lines += [
        f"max_reported_differences: {args.limit}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: checker.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name in ("report.json", "points.json"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    status = run([EQUIV_EXE, "--config", "job.yaml"], args.log, cwd=work)

    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {}
    verdict = report.get("verdict", "none")
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    diagnosis = report.get("diagnosis") or {}

    # A point left out of the comparison makes it undecided. A list of
    # differences that is cut short is not: the caller takes those points
    # off and runs again until the rest is proved.
    gaps = []
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        counts = {key: points.get(key, 0) for key in ("one_sided", "open", "agreed_open", "broken")}
        counts.update(points.get("skipped", {}))
        for key, count in counts.items():
            if count:
                gaps.append(f"{design.get('role')}: {count} points {key.replace('_', ' ')}")
    if diagnosis.get("undecided"):
        gaps.append(f"{diagnosis['undecided']} points undecided")

    compared = comparison.get("compare_points_compared")
    if status == 0 and verdict == "EQUIVALENT" and not differences and not gaps and compared and \
            compared == comparison.get("compare_points_comparable"):
        result = "equal"
    elif status == 1 and verdict == "NOT-EQUIVALENT" and differences and not gaps:
        result = "differ"
    else:
        result = "undecided"
    summary = {
        "result": result,
        "exit": status,
        "verdict": verdict,
        "why": report.get("why", ""),
        "assumptions": report.get("assumes", []),
        "compared": compared,
        "listed_all": bool(diagnosis) and not comparison.get("differences_truncated")
        and comparison.get("differences_found", 0) == len(differences),
        "gaps": gaps,
        "differences": [{"golden": item.get("golden", "?"), "netlist": item.get("candidate", "?")}
                        for item in differences],
        "unpaired": [{"design": item.get("design"), "register": item.get("register"), "cause": item.get("cause")}
                     for item in diagnosis.get("unmatched", [])],
        "wall_s": (report.get("resources") or {}).get("wall_s"),
    }
    with open(os.path.join(work, "points.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"check_tools: exit {status}, {verdict}, {len(differences)} differences, result {result}")
    return {"equal": 0, "differ": 1}.get(result, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sim = commands.add_parser("simulate")
    sim.add_argument("--top", required=True)
    sim.add_argument("--files", required=True)
    sim.add_argument("--log", required=True)
    sim.add_argument("--cwd")
    sim.add_argument("--seed", type=int, default=1)
    sim.add_argument("--gates", action="store_true")
    sim.add_argument("--define", action="append", default=[])
    sim.add_argument("--plusarg", action="append", default=[])
    sim.set_defaults(handler=simulate)

    ref = commands.add_parser("reference")
    ref.add_argument("--top", required=True)
    ref.add_argument("--out", required=True)
    ref.add_argument("--log", required=True)
    ref.add_argument("--lib", action="append", default=[])
    ref.add_argument("--blackbox", action="append", default=[])
    ref.add_argument("--remove-port", action="append", default=[])
    ref.add_argument("sources", nargs="+")
    ref.set_defaults(handler=reference)

    proof = commands.add_parser("prove")
    proof.add_argument("--work", required=True)
    proof.add_argument("--top", required=True)
    proof.add_argument("--golden", required=True)
    proof.add_argument("--netlist", required=True)
    proof.add_argument("--log", required=True)
    proof.add_argument("--lib", action="append", default=[])
    proof.add_argument("--clock", action="append", required=True)
    proof.add_argument("--constant", action="append", default=[])
    proof.add_argument("--budget", type=int, default=1200)
    proof.add_argument("--threads", type=int, default=3)
    proof.set_defaults(handler=prove)

    pair = commands.add_parser("compare")
    pair.add_argument("--work", required=True)
    pair.add_argument("--top", required=True)
    pair.add_argument("--golden", required=True)
    pair.add_argument("--netlist", required=True)
    pair.add_argument("--log", required=True)
    pair.add_argument("--lib", action="append", default=[])
    pair.add_argument("--clock", action="append", required=True)
    pair.add_argument("--constant", action="append", default=[])
    pair.add_argument("--limit", type=int, default=1000000)
    pair.add_argument("--budget", type=int, default=900)
    pair.add_argument("--threads", type=int, default=3)
    pair.set_defaults(handler=compare)

    args = parser.parse_args()
    sys.exit(args.handler(args))


if __name__ == "__main__":
    main()
