#!/usr/bin/env python3
"""Summary of the top's flat timing reports, held to zero negative slack less the pending list."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
PENDING_KEY = "flat_timing"
CHECKS = ("setup", "hold")


class Missing(Exception):
    pass


def section(text, name, source):
    match = re.search(rf"^FLAT {name} begin\n(.*?)^FLAT {name} end$", text, re.S | re.M)
    if not match:
        raise Missing(f"{source}: no {name} section")
    return match.group(1)


def number(text, pattern, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{source}: no line matching '{pattern}'")
    try:
        return float(match.group(1))
    except ValueError:
        raise Missing(f"{source}: '{match.group(0)}' holds no number") from None


def paths(text, name, source):
    """Start, end, group and slack of each path in a report_checks section, in report order."""
    if text.strip() == "No paths found." or re.fullmatch(r"\s*", text):
        raise Missing(f"{source}: no paths in the {name} section")
    found = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise Missing(f"{source}: a path of the {name} section could not be read")
        found.append({"start": start.group(1), "end": end.group(1),
                      "group": group.group(1).strip(), "slack_ns": float(slack.group(1))})
    if not found:
        raise Missing(f"{source}: the {name} section could not be read")
    return found


def worst(text, name, source):
    found = paths(text, name, source)
    return min(found, key=lambda path: path["slack_ns"])


def read_report(path, mode, corner):
    """Figures of one mode at one corner, and the faults in its inputs."""
    if not path.exists():
        raise Missing(f"{path}: no report")
    text = path.read_text(errors="replace")
    faults = []

    heading = section(text, "inputs", path)
    if not re.search(rf"^mode {mode}$", heading, re.M) or not re.search(rf"^corner {corner}$", heading, re.M):
        raise Missing(f"{path}: not a report of mode {mode} at the {corner} corner")
    inputs = {}
    for line in heading.splitlines():
        fields = line.split()
        if fields and fields[0] == "input":
            if len(fields) != 5:
                raise Missing(f"{path}: input line could not be read: {line}")
            inputs[fields[1]] = {"path": fields[2], "modified": f"{fields[3]} {fields[4]} UTC"}
    if not inputs:
        raise Missing(f"{path}: no inputs listed")

    parasitics = section(text, "parasitics", path)
    match = re.search(r"^lanes in netlist: (.*)$", parasitics, re.M)
    if not match:
        raise Missing(f"{path}: no line naming the lanes in the netlist")
    lanes = match.group(1).split()
    if not lanes:
        faults.append("the netlist has no lane")
    read = re.findall(r"^spef (\S+) ", parasitics, re.M)
    if "markab_desp" not in read:
        faults.append("no parasitics read for the top")
    for lane in lanes:
        if lane not in read:
            faults.append(f"{lane} has no parasitics read")
    for lane in read:
        if lane != "markab_desp" and lane not in lanes:
            faults.append(f"parasitics read for {lane}, which the netlist lacks")
    annotation = {
        "unannotated_drivers": int(number(parasitics, r"^unannotated drivers (\d+)$", path)),
        "unannotated_loaded_drivers": int(number(parasitics, r"^unannotated drivers with loads (\d+)$", path)),
        "partially_unannotated_drivers": int(number(parasitics, r"^partially unannotated drivers (\d+)$", path)),
        "partial": re.findall(r"^\s+partial (\S+)$", parasitics, re.M),
    }
    if annotation["unannotated_loaded_drivers"]:
        examples = re.findall(r"^\s+unannotated (\S+)$", parasitics, re.M)[:3]
        faults.append(f"{annotation['unannotated_loaded_drivers']} drivers with loads have no parasitics"
                      f" (first: {', '.join(examples)})")

    sdc = section(text, "sdc", path)
    if re.search(r"^\[?ERROR", sdc, re.M):
        faults.append("the SDC gave an error")

    # Each clock's port budgets count from the register that the session of
    # the top alone chose, which its file beside the report names
    chosen = {}
    reference_file = path.with_suffix(".reference")
    if not reference_file.exists():
        raise Missing(f"{reference_file}: no reference file")
    for line in reference_file.read_text().splitlines():
        match = re.fullmatch(r"(\S+) \{?([^{}\s]+)\}? (-?\d+\.\d+)", line.strip())
        if not match:
            raise Missing(f"{reference_file}: line could not be read: {line}")
        chosen[match.group(1)] = {"pin": match.group(2), "top_mean_ns": float(match.group(3))}
    clocks = {}
    for line in section(text, "clocks", path).splitlines():
        match = re.fullmatch(r"clock (\S+) reference (\S+) flat mean arrival (-?\d+\.\d+)", line.strip())
        if not match:
            raise Missing(f"{path}: clock line could not be read: {line}")
        name, pin = match.group(1), match.group(2)
        if name not in chosen or chosen[name]["pin"] != pin:
            faults.append(f"clock {name} counts from {pin}, not from the top's reference "
                          f"{chosen.get(name, {}).get('pin')}")
        clocks[name] = {"reference": pin, "flat_mean_arrival_ns": float(match.group(3)),
                        "top_mean_arrival_ns": chosen.get(name, {}).get("top_mean_ns")}
    if not clocks:
        raise Missing(f"{path}: no clock listed")

    setup = section(text, "setup", path)
    hold = section(text, "hold", path)
    figures = {
        "clocks": clocks,
        "setup_wns_ns": number(setup, r"^worst slack max (\S+)$", path),
        "setup_tns_ns": number(setup, r"^tns max (\S+)$", path),
        "hold_wns_ns": number(hold, r"^worst slack min (\S+)$", path),
        "hold_tns_ns": number(hold, r"^tns min (\S+)$", path),
    }

    # check_setup prints nothing when every endpoint is constrained
    endpoints = section(text, "endpoints", path)
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", endpoints)
    if match:
        figures["unconstrained_endpoints"] = int(match.group(1))
    elif endpoints.strip() == "":
        figures["unconstrained_endpoints"] = 0
    else:
        raise Missing(f"{path}: the endpoints section could not be read")

    figures["worst_setup"] = worst(section(text, "worst_setup", path), "worst_setup", path)
    figures["worst_hold"] = worst(section(text, "worst_hold", path), "worst_hold", path)
    for check in CHECKS:
        if abs(figures[f"worst_{check}"]["slack_ns"] - figures[f"{check}_wns_ns"]) > 0.0015:
            faults.append(f"the worst {check} path ({figures[f'worst_{check}']['slack_ns']}) is not the"
                          f" worst slack ({figures[f'{check}_wns_ns']})")

    figures["lanes"] = {}
    for lane in lanes:
        figures["lanes"][lane] = {}
        for kind in ("from", "to", "across"):
            for check in CHECKS:
                name = f"{kind}_{lane}_{check}"
                figures["lanes"][lane][f"{kind}_{check}"] = worst(section(text, name, path), name, path)
    return inputs, annotation, figures, faults


def read_pending(path):
    if not path.exists():
        raise Missing(f"{path}: no pending list")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def point(path):
    return f"{path['start']} -> {path['end']} ({path['slack_ns']:.3f} ns, {path['group']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = {"runs": {}, "failures": [], "pending": []}
    lines = []

    def finish():
        passed = not summary["failures"]
        summary["result"] = "PASS" if passed else "FAIL"
        verdict = f"{summary['result']} flat_timing: {len(summary['failures'])} failed, {len(summary['pending'])} pending"
        lines.extend(f"FAIL {text}" for text in summary["failures"])
        lines.extend(f"pending {PENDING_KEY}: {text}" for text in summary["pending"])
        lines.append(verdict)
        (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
        (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
        (args.out / "result.txt").write_text(verdict + "\n")
        print("\n".join(lines))
        sys.exit(0 if passed else 1)

    try:
        pending = read_pending(args.pending)
    except Missing as error:
        summary["failures"].append(str(error))
        finish()

    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode} {CORNER_NAMES[corner]}"
            report = args.reports / f"{mode}_{corner}.rpt"
            try:
                inputs, annotation, figures, faults = read_report(report, mode, corner)
            except Missing as error:
                summary["failures"].append(f"{name}: {error}")
                lines.append(f"{name}: not read")
                continue
            summary["runs"][f"{mode}/{CORNER_NAMES[corner]}"] = {
                "report": str(report), "inputs": inputs, "parasitics": annotation, **figures}
            summary["failures"] += [f"{name}: {fault}" for fault in faults]

            lines.append(f"{name}: setup WNS {figures['setup_wns_ns']:.3f} ns, TNS {figures['setup_tns_ns']:.3f} ns;"
                         f" hold WNS {figures['hold_wns_ns']:.3f} ns, TNS {figures['hold_tns_ns']:.3f} ns;"
                         f" {figures['unconstrained_endpoints']} unconstrained endpoints")
            lines.append(f"{name}: port budgets from " + ", ".join(
                f"{clock} at {entry['reference']} (mean arrival {entry['top_mean_arrival_ns']:.3f} ns at the"
                f" top alone, {entry['flat_mean_arrival_ns']:.3f} ns flat)"
                for clock, entry in figures["clocks"].items()))
            lines.append(f"{name}: worst setup {point(figures['worst_setup'])}")
            lines.append(f"{name}: worst hold {point(figures['worst_hold'])}")
            for lane, worst_paths in figures["lanes"].items():
                for check in CHECKS:
                    inside = min((worst_paths[f"from_{check}"], worst_paths[f"to_{check}"]),
                                 key=lambda path: path["slack_ns"])
                    lines.append(f"{name}: {lane} {check}, inside {point(inside)};"
                                 f" across {point(worst_paths[f'across_{check}'])}")
            if annotation["partial"]:
                lines.append(f"{name}: partly annotated drivers {' '.join(annotation['partial'])}")

            for check in CHECKS:
                slack = figures[f"{check}_wns_ns"]
                if slack < 0:
                    text = f"{name}: {check} slack {slack:.3f} ns at {point(figures[f'worst_{check}'])}"
                    if PENDING_KEY in pending:
                        summary["pending"].append(text)
                    else:
                        summary["failures"].append(text)

    sources = sorted({f"{Path(entry['path']).parent.parent} ({entry['modified']})"
                      for run in summary["runs"].values() for key, entry in run["inputs"].items()
                      if key in ("FLAT_LANE_NETLIST", "FLAT_TOP_NETLIST")})
    lines.insert(0, "netlists from " + ", ".join(sources) if sources else "no report read")
    finish()


if __name__ == "__main__":
    main()
