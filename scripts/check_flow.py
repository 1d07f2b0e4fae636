#!/usr/bin/env python3
"""Hold a routed level's reports to the flow's bars, less the pending list."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95", "typical": "tt_025C_1v80"}


class Missing(Exception):
    pass


def section(text, name, source):
    match = re.search(rf"^FLOWCHECK {name} begin\n(.*?)^FLOWCHECK {name} end$", text, re.S | re.M)
    if not match:
        raise Missing(f"{source}: no {name} section")
    return match.group(1)


def number(text, pattern, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{source}: no line matching '{pattern}'")
    return float(match.group(1))


def timing_items(path, mode, corner):
    text = path.read_text()
    items = []
    name = CORNER_NAMES[corner]
    setup = section(text, "setup", path)
    hold = section(text, "hold", path)
    setup_slack = number(setup, r"^worst slack max (\S+)$", path)
    hold_slack = number(hold, r"^worst slack min (\S+)$", path)
    setup_tns = number(setup, r"^tns max (\S+)$", path)
    hold_tns = number(hold, r"^tns min (\S+)$", path)
    figures = f"setup {setup_slack:.3f} ns (TNS {setup_tns:.3f}), hold {hold_slack:.3f} ns (TNS {hold_tns:.3f})"
    if setup_slack < 0:
        items.append((f"slack:setup/{mode}/{name}", f"worst setup slack {setup_slack:.3f} ns, TNS {setup_tns:.3f} ns"))
    if hold_slack < 0:
        items.append((f"slack:hold/{mode}/{name}", f"worst hold slack {hold_slack:.3f} ns, TNS {hold_tns:.3f} ns"))

    # A warning while the constraints are read is most often a name that
    # matches nothing, so every one counts but the timer's notes on the lane
    # model's pins, which come with the first timing query: tied pins
    # (STA-3793), and two pins on one net (STA-3792), as where a top flop
    # drives both a lane's input and the lane chain's scan_in.
    model_notes = ("STA-3793", "STA-3792")
    for line in section(text, "sdc", path).splitlines():
        if ("WARNING" in line.upper() or "ERROR" in line.upper()) and not any(note in line for note in model_notes):
            items.append((f"sdc:unmatched/{mode}", line.strip()))
    for line in section(text, "endpoints", path).splitlines():
        if line.strip():
            items.append((f"constrained:endpoints/{mode}", line.strip()))
    return items, figures


def layout_items(path):
    text = path.read_text()
    items = []
    lines = [line for line in text.splitlines() if line.startswith("FLOWCHECK ")]
    for key in ("placement", "macros", "supply_pins", "routed_nets"):
        if not any(line.split()[1] == key for line in lines):
            raise Missing(f"{path}: no FLOWCHECK {key} line")
    grids = 0
    for line in lines:
        words = line.split()
        kind = words[1]
        if kind == "placement" and words[2] != "pass":
            items.append(("placement:legal", " ".join(words[3:])[:200]))
        elif kind == "macro":
            items.append((f"macros:{words[2]}", " ".join(words[3:])))
        elif kind == "supply":
            items.append((f"grid:pins/{words[2]}", " ".join(words[3:])))
        elif kind == "grid":
            grids += 1
            if words[3] != "pass":
                items.append((f"grid:{words[2]}", " ".join(words[4:])[:200]))
        elif kind == "unrouted":
            items.append(("routing:opens", f"net {words[2]} has no wire"))
    if grids == 0:
        raise Missing(f"{path}: no supply net was checked")
    return items


def route_items(route_log, drc_report):
    text = route_log.read_text()
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        raise Missing(f"{route_log}: no violation count")
    if "Complete detail routing" not in text:
        raise Missing(f"{route_log}: detailed routing did not complete")
    items = []
    if not drc_report.exists():
        raise Missing(f"{drc_report}: missing")
    report = drc_report.read_text()
    for kind, layer in re.findall(r"violation type: (.*?)\n.*?on Layer (\S+)", report, re.S):
        items.append((f"routing:rules/{kind.strip().replace(' ', '_')}/{layer}", "router violation"))
    last = int(counts[-1])
    if last > 0 and not items:
        items.append(("routing:rules/unlisted", f"{last} violations at the end of detailed routing"))
    return items, last


def overflow_items(grt_log):
    text = grt_log.read_text()
    summaries = re.findall(r"^.*GRT-9010.*$", text, re.M)
    if not summaries:
        raise Missing(f"{grt_log}: no overflow summary (GRT-9010)")
    items = []
    if "all have free tracks" not in summaries[-1]:
        items.append(("routing:overflow", summaries[-1].strip()))
    if "GRT-9013" in text:
        items.append(("routing:overflow", "wires laid off the track grid (GRT-9013)"))
    return items, summaries[-1].strip()


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def covered(name, key, rows):
    check, _, item = key.partition(":")
    full = f"{name}:{key}"
    for row in rows:
        parts = row.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(name, parts[0]) and parts[1] == check:
            return True
        if len(parts) >= 3 and fnmatch.fnmatchcase(full, row):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--grt-log", required=True, type=Path)
    parser.add_argument("--route-log", required=True, type=Path)
    parser.add_argument("--drc-report", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    items = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                found, figures = timing_items(args.reports / f"route_{mode}_{corner}.rpt", mode, corner)
                items += found
                print(f"{args.name}: {mode} {CORNER_NAMES[corner]}: {figures}")
        items += layout_items(args.reports / "route_layout.rpt")
        found, last = route_items(args.route_log, args.drc_report)
        items += found
        print(f"{args.name}: router violations {last}")
        found, summary = overflow_items(args.grt_log)
        items += found
        print(f"{args.name}: global route: {summary}")
    except (Missing, OSError, ValueError) as error:
        print(f"{args.name}: ERROR {error}")
        sys.exit(2)

    rows = read_pending(args.pending)
    failed = 0
    for key, detail in items:
        if covered(args.name, key, rows):
            print(f"{args.name}: pending {args.name}:{key}: {detail}")
        else:
            print(f"{args.name}: FAIL {args.name}:{key}: {detail}")
            failed += 1
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}, {failed} failed, {len(items) - failed} pending")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
