#!/usr/bin/env python3
"""Worst slack by path class and the clock tree of each level, on the installed and the updated kit side by side."""

import argparse
import json
import sys
from pathlib import Path

CLASSES = {
    "lane": ("overall", "ports", "reg_to_reg"),
    "top": ("overall", "butterfly", "sram_capture", "crossbar", "ports", "other"),
}
CHECKS = {"slow": "setup", "fast": "hold"}
SIDES = {"slow": "late", "fast": "early"}
KITS = ("installed", "updated")
LATENCY = ("min", "max", "mean", "skew")
FAULTS = ("missing-report", "missing-section")


class Missing(Exception):
    pass


def number(text, path, line_number, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise Missing(f"{path}:{line_number}: '{text}' is no number") from None


def read_report(path, level, mode, corner, kit, drop=None):
    """One session's report; drop names a line kind left out, for the planted fault."""
    if not path.exists():
        raise Missing(f"{path}: no report, the session did not run or did not finish")
    report = {"inputs": {}, "liberty": [], "patterns": [], "references": {}, "slack": {},
              "latency": {}, "tree": {}, "tree_total": {}, "capture": None, "elapsed": None}
    header = None
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == drop:
            continue
        kind = words[0]
        if ended:
            raise Missing(f"{path}:{line_number}: line after the end")
        if kind == "classes" and len(words) == 5:
            header = words[1:]
        elif kind == "input" and len(words) == 3:
            if words[1] == "liberty":
                report["liberty"].append(words[2])
            else:
                report["inputs"][words[1]] = words[2]
        elif kind == "reference" and len(words) == 3:
            report["references"][words[1]] = words[2]
        elif kind == "capture" and len(words) == 9:
            report["capture"] = {name: number(words[index], path, line_number, int)
                                 for name, index in (("srams", 1), ("registers", 3), ("reached", 5), ("outside", 7))}
        elif kind == "capture_outside" and len(words) == 2:
            pass
        elif kind == "pattern" and len(words) == 5:
            report["patterns"].append({"class": words[1], "pattern": words[2],
                                       "cells": number(words[3], path, line_number, int),
                                       "registers": number(words[4], path, line_number, int)})
        elif kind == "slack" and len(words) == 6:
            check, name, slack, start, end = words[1:]
            if check != CHECKS[corner]:
                raise Missing(f"{path}:{line_number}: {check} slack in a {corner} corner report")
            if name in report["slack"]:
                raise Missing(f"{path}:{line_number}: class {name} given twice")
            if slack == "none":
                report["slack"][name] = None
            else:
                report["slack"][name] = {"slack": number(slack, path, line_number), "start": start, "end": end}
        elif kind == "latency" and len(words) == 13 and words[3] == "pins" and words[5:12:2] == list(LATENCY):
            clock, side = words[1], words[2]
            if side != SIDES[corner]:
                raise Missing(f"{path}:{line_number}: {side} latency in a {corner} corner report")
            report["latency"][clock] = {"pins": number(words[4], path, line_number, int)}
            for name, text in zip(LATENCY, words[6:13:2]):
                report["latency"][clock][name] = number(text, path, line_number)
        elif kind == "tree" and len(words) == 4:
            report["tree"].setdefault(words[1], {})[words[2]] = number(words[3], path, line_number, int)
        elif kind == "tree_total" and len(words) == 3:
            report["tree_total"][words[1]] = number(words[2], path, line_number, int)
        elif kind == "elapsed" and len(words) == 2:
            report["elapsed"] = number(words[1], path, line_number)
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise Missing(f"{path}:{line_number}: line could not be read: {line[:120]}")

    if header is None:
        raise Missing(f"{path}: no classes line")
    if header != [level, mode, corner, kit]:
        raise Missing(f"{path}: holds {' '.join(header)}, not {level} {mode} {corner} {kit}")
    if not ended:
        raise Missing(f"{path}: no end line")
    for name in ("database", "constraints", "setrc", "rules"):
        if name not in report["inputs"]:
            raise Missing(f"{path}: no input {name} line")
    if not report["liberty"]:
        raise Missing(f"{path}: no liberty line")
    if not report["patterns"]:
        raise Missing(f"{path}: no pattern lines")
    for pattern in report["patterns"]:
        if pattern["registers"] == 0:
            raise Missing(f"{path}: pattern {pattern['pattern']} matches no register")
    for name in CLASSES[level]:
        if name not in report["slack"]:
            raise Missing(f"{path}: no slack line for class {name}")
    extra = set(report["slack"]) - set(CLASSES[level])
    if extra:
        raise Missing(f"{path}: unknown classes {', '.join(sorted(extra))}")
    if report["slack"]["overall"] is None:
        raise Missing(f"{path}: no timed path at all")
    if level == "top" and report["capture"] is None:
        raise Missing(f"{path}: no capture line")
    if not report["latency"]:
        raise Missing(f"{path}: no latency lines")
    if set(report["references"]) != set(report["latency"]) or set(report["tree_total"]) != set(report["latency"]):
        raise Missing(f"{path}: the reference, latency and tree_total lines name different clocks")
    for clock, total in report["tree_total"].items():
        if sum(report["tree"].get(clock, {}).values()) != total:
            raise Missing(f"{path}: the tree lines of {clock} do not add up to {total}")
    if report["elapsed"] is None:
        raise Missing(f"{path}: no elapsed line")
    return report


def status(installed, updated):
    if installed is None or updated is None:
        return "no path"
    if updated < 0 <= installed:
        return "reopens"
    if installed < 0 <= updated:
        return "closes"
    if updated < 0:
        return "fails"
    return ""


def same(first, second, what, session):
    if first != second:
        raise Missing(f"{session}: the kits differ in {what}: {first} against {second}")


def compare(reports, levels, modes, corners):
    """Rows of the slack, latency and tree tables, and the session times."""
    slack_rows, latency_rows, tree_rows, sessions = [], [], [], []
    for level in levels:
        for mode in modes:
            for corner in corners:
                installed = reports[level, mode, corner, "installed"]
                updated = reports[level, mode, corner, "updated"]
                session = f"{level} {mode} {corner}"
                for key in ("database", "constraints"):
                    same(installed["inputs"][key], updated["inputs"][key], key, session)
                same(installed["patterns"], updated["patterns"], "pattern matches", session)
                same(installed["tree"], updated["tree"], "clock tree cells", session)
                for kit in KITS:
                    sessions.append({"level": level, "mode": mode, "corner": corner, "kit": kit,
                                     "seconds": reports[level, mode, corner, kit]["elapsed"]})

                for name in CLASSES[level]:
                    before = installed["slack"][name]
                    after = updated["slack"][name]
                    if (before is None) != (after is None):
                        raise Missing(f"{session}: class {name} has a path on one kit only")
                    row = {"level": level, "mode": mode, "corner": corner, "check": CHECKS[corner], "class": name}
                    for kit, found in zip(KITS, (before, after)):
                        for key in ("slack", "start", "end"):
                            row[kit if key == "slack" else f"{kit}_{key}"] = None if found is None else found[key]
                    row["change"] = None if before is None else round(after["slack"] - before["slack"], 4)
                    row["status"] = status(row["installed"], row["updated"])
                    slack_rows.append(row)

                for clock in sorted(installed["latency"]):
                    if clock not in updated["latency"]:
                        raise Missing(f"{session}: no latency of {clock} on the updated kit")
                    same(installed["latency"][clock]["pins"], updated["latency"][clock]["pins"],
                         f"clock pins of {clock}", session)
                    for figure in LATENCY:
                        before = installed["latency"][clock][figure]
                        after = updated["latency"][clock][figure]
                        latency_rows.append({"level": level, "mode": mode, "corner": corner, "clock": clock,
                                             "side": SIDES[corner], "figure": figure, "pins": installed["latency"][clock]["pins"],
                                             "installed": before, "updated": after, "change": round(after - before, 4)})

            # The tree's cells are those of the database, so both corners must agree
            first = reports[level, mode, corners[0], "installed"]["tree"]
            for corner in corners[1:]:
                same(first, reports[level, mode, corner, "installed"]["tree"], "clock tree cells between corners",
                     f"{level} {mode}")
            for clock in sorted(first):
                for cell, count in sorted(first[clock].items()):
                    tree_rows.append({"level": level, "mode": mode, "clock": clock, "cell": cell, "count": count})
    return slack_rows, latency_rows, tree_rows, sessions


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ns(value, signed=False):
    if value is None:
        return "none"
    if abs(value) < 0.0005:
        value = 0.0
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def merge_modes(rows, fields):
    """Rows that differ in their mode alone, joined into one row naming every mode."""
    merged = {}
    for row in rows:
        key = tuple(row[field] for field in fields if field != "mode")
        if key in merged:
            merged[key]["mode"] += ", " + row["mode"]
        else:
            merged[key] = dict(row)
    return list(merged.values())


def short(cell):
    return cell[len("sky130_fd_sc_hd__"):] if cell.startswith("sky130_fd_sc_hd__") else cell


def write_rst(path, name, levels, slack_rows, latency_rows, tree_rows, sessions, banned, capture):
    title = f"Timing by path class on the installed and the updated kit ({name})"
    lines = [title, "=" * len(title), "",
             "Written by scripts/report_classes.py from the reports of flow/report_classes.tcl.",
             "Slack and latency are in ns, and a change is the updated kit's figure less the installed kit's.",
             "Setup is timed at the slow corner and hold at the fast corner.", ""]
    titles = {"lane": "Lane (desp_lane)", "top": "Top (markab_desp)"}
    for level in levels:
        lines += [titles[level], "-" * len(titles[level]), ""]
        if level in capture:
            lines += [capture[level], ""]
        rows = [[row["mode"], row["check"], row["class"], ns(row["installed"]), ns(row["updated"]),
                 ns(row["change"], True), row["status"]] for row in slack_rows if row["level"] == level]
        lines += table(["mode", "check", "class", "installed", "updated", "change", "status"], rows) + [""]

        lines += ["Worst path of each class on the updated kit:", ""]
        rows = [[row["mode"], row["check"], row["class"], row["updated_start"] or "-", row["updated_end"] or "-"]
                for row in slack_rows if row["level"] == level]
        lines += table(["mode", "check", "class", "start", "end"], rows) + [""]

        lines += ["Clock latency at the level's own registers, late at the slow corner and early at the fast:", ""]
        level_rows = merge_modes([row for row in latency_rows if row["level"] == level],
                                 ("mode", "corner", "clock", "figure", "installed", "updated"))
        rows = [[row["mode"], row["corner"], row["clock"], row["figure"], ns(row["installed"]), ns(row["updated"]),
                 ns(row["change"], True)] for row in level_rows]
        lines += table(["mode", "corner", "clock", "figure", "installed", "updated", "change"], rows) + [""]

        lines += ["Buffers and inverters of the clock tree, the same on both kits:", ""]
        level_rows = merge_modes([row for row in tree_rows if row["level"] == level], ("mode", "clock", "cell", "count"))
        rows = [[row["mode"], row["clock"], short(row["cell"]), row["count"], "yes" if row["cell"] in banned else ""]
                for row in level_rows]
        lines += table(["mode", "clock", "cell", "count", "banned"], rows) + [""]

    lines += ["Run times", "---------", ""]
    rows = [[item["level"], item["mode"], item["corner"], item["kit"], f"{item['seconds']:.1f}"] for item in sessions]
    lines += table(["level", "mode", "corner", "kit", "seconds"], rows)
    lines += ["", f"The {len(sessions)} sessions took {sum(item['seconds'] for item in sessions):.0f} s in all."]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--levels", nargs="+", default=["lane", "top"], choices=sorted(CLASSES))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CHECKS))
    parser.add_argument("--dont-use", type=Path, help="the updated kit's list of banned cells")
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--plant-fault", choices=FAULTS,
                        help="lose the first report, or its latency lines; the summary must then fail")
    args = parser.parse_args()

    banned = set()
    try:
        if args.dont_use:
            if not args.dont_use.exists():
                raise Missing(f"{args.dont_use}: no list of banned cells")
            banned = {line.strip() for line in args.dont_use.read_text().splitlines() if line.strip()}
            if not banned:
                raise Missing(f"{args.dont_use}: the list of banned cells is empty")

        reports = {}
        first = True
        for level in args.levels:
            for mode in args.modes:
                for corner in args.corners:
                    for kit in KITS:
                        path = args.dir / f"{level}_{mode}_{corner}_{kit}.rpt"
                        drop = None
                        if first and args.plant_fault == "missing-report":
                            path = path.with_suffix(".lost")
                        elif first and args.plant_fault == "missing-section":
                            drop = "latency"
                        first = False
                        reports[level, mode, corner, kit] = read_report(path, level, mode, corner, kit, drop)

        slack_rows, latency_rows, tree_rows, sessions = compare(reports, args.levels, args.modes, args.corners)
    except Missing as error:
        print(f"FAIL kit timing: {error}")
        return 1

    capture = {}
    if "top" in args.levels:
        found = reports["top", args.modes[0], args.corners[0], "installed"]["capture"]
        capture["top"] = (f"The SRAM capture class holds the paths from the {found['srams']} SRAMs and the paths into "
                          f"their {found['registers']} read data registers. Of the {found['reached']} registers "
                          f"that an SRAM output reaches, {found['outside']} lie outside that set.")

    if args.rst:
        write_rst(args.rst, args.name, args.levels, slack_rows, latency_rows, tree_rows, sessions, banned, capture)
    if args.json:
        summary = {
            "generator": "scripts/report_classes.py",
            "name": args.name,
            "slack": slack_rows,
            "latency": latency_rows,
            "tree": [dict(row, banned=row["cell"] in banned) for row in tree_rows],
            "patterns": {level: reports[level, args.modes[0], args.corners[0], "installed"]["patterns"]
                         for level in args.levels},
            "inputs": {f"{level} {mode} {corner} {kit}": dict(report["inputs"], liberty=report["liberty"])
                       for (level, mode, corner, kit), report in reports.items()},
            "sessions": sessions,
        }
        args.json.write_text(json.dumps(summary, indent=2) + "\n")

    reopened = [row for row in slack_rows if row["status"] == "reopens"]
    for row in slack_rows:
        print("%-4s %-5s %-5s %-12s installed %8s  updated %8s  change %8s  %s" % (
            row["level"], row["mode"], row["check"], row["class"], ns(row["installed"]), ns(row["updated"]),
            ns(row["change"], True), row["status"]))
    print(f"kit timing {args.name}: {len(reports)} reports, {len(reopened)} classes reopen on the updated kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
