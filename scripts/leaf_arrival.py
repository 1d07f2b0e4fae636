#!/usr/bin/env python3
"""Comparison of the clock arrival at every sink of a frozen and an ECO database, per corner and class."""

import argparse
import fnmatch
import json
import sys
from pathlib import Path

CLASSES = ("flop", "port", "sram", "lane")
VALUES = ("late_rise", "early_rise", "late_fall", "early_fall")
HEADER = ("level", "side", "corner", "database", "constraints", "parasitics", "liberty", "static_ports")
LISTED = 5


class Missing(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read_arrivals(path, side, corner):
    """Header, fault and sinks of one session's arrivals file."""
    if not path.exists():
        raise Missing(f"{path}: no arrivals file")
    header = {}
    fault = None
    fault_sinks = []
    sinks = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        if ended is not None:
            raise Missing(f"{path}:{number}: line after the end")
        if key in HEADER and len(fields) == 2:
            header[key] = fields[1]
        elif key == "fault" and len(fields) == 5:
            fault = {"buffer": fields[1], "from": fields[2], "to": fields[3], "net": fields[4]}
        elif key == "fault_sink" and len(fields) == 2:
            fault_sinks.append(fields[1])
        elif key == "columns" and fields[1:] == ["pin", "class", "clocks", *VALUES]:
            pass
        elif key == "sink" and len(fields) == 8:
            pin, kind, clocks = fields[1:4]
            if kind not in CLASSES:
                raise Missing(f"{path}:{number}: unknown class {kind}")
            values = []
            for text in fields[4:]:
                if text == "-":
                    values.append(None)
                    continue
                try:
                    values.append(float(text))
                except ValueError:
                    raise Missing(f"{path}:{number}: '{text}' is no arrival") from None
            if pin in sinks:
                raise Missing(f"{path}:{number}: {pin} listed twice")
            sinks[pin] = {"class": kind, "clocks": clocks, "values": values}
        elif key == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise Missing(f"{path}:{number}: line could not be read: {line[:120]}")
    if ended is None:
        raise Missing(f"{path}: no end line, the session did not finish")
    if ended != len(sinks):
        raise Missing(f"{path}: end line counts {ended} sinks, the file holds {len(sinks)}")
    for key in HEADER:
        if key not in header:
            raise Missing(f"{path}: no {key} line")
    if header["side"] != side or header["corner"] != corner:
        raise Missing(f"{path}: holds side {header['side']} at corner {header['corner']}, not {side} at {corner}")
    if not sinks:
        raise Missing(f"{path}: no sinks")
    return {"header": header, "fault": fault, "fault_sinks": fault_sinks, "sinks": sinks}


def means(sinks):
    """Mean of each arrival kind over the sinks of each clock."""
    sums = {}
    for sink in sinks.values():
        for index, value in enumerate(sink["values"]):
            if value is not None:
                total, number = sums.get((sink["clocks"], index), (0.0, 0))
                sums[(sink["clocks"], index)] = (total + value, number + 1)
    return {key: total / number for key, (total, number) in sums.items()}


def compare(frozen, eco, tolerance, relative=False, added=(), dropped=(), same_signal=False):
    """Failures, per-class figures and moved sinks of one corner. Relative
    arrivals count from the mean of the clock's sinks on each side, so that
    a shift of the whole tree is left out and only the spread is judged."""
    failures = []
    shift_old = means(frozen["sinks"]) if relative else {}
    shift_new = means(eco["sinks"]) if relative else {}
    if frozen["header"]["level"] != eco["header"]["level"]:
        failures.append(f"levels differ: {frozen['header']['level']} and {eco['header']['level']}")
    old = dict(frozen["sinks"])
    new = eco["sinks"]
    # Synthesis names a register after its signal and its type ("x$_DFF_P_"),
    # so a register whose type the ECO changed is the same sink under a new
    # name: a lost and a new sink of one signal and pin are paired
    if same_signal:
        def signal(pin):
            cell, _, name = pin.rpartition("/")
            return cell.split("$", 1)[0] + "/" + name if "$" in cell else None
        lost_by = {}
        for pin in set(old) - set(new):
            lost_by.setdefault(signal(pin), []).append(pin)
        gained_by = {}
        for pin in set(new) - set(old):
            gained_by.setdefault(signal(pin), []).append(pin)
        for key, pins in lost_by.items():
            if key is not None and len(pins) == 1 and len(gained_by.get(key, [])) == 1:
                old[gained_by[key][0]] = old.pop(pins[0])
    lost = sorted(set(old) - set(new))
    for pattern in dropped:
        if not any(fnmatch.fnmatchcase(pin, pattern) for pin in lost):
            failures.append(f"no lost sink matches {pattern}, which the ECO takes out")
    lost = [pin for pin in lost if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in dropped)]
    gained = sorted(set(new) - set(old))
    for pattern in added:
        if not any(fnmatch.fnmatchcase(pin, pattern) for pin in gained):
            failures.append(f"no new sink matches {pattern}, which the ECO adds")
    gained = [pin for pin in gained if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in added)]
    if lost:
        failures.append(f"{count(len(lost), 'sink')} of the frozen database missing in the ECO one (first: {', '.join(lost[:3])})")
    if gained:
        failures.append(f"{count(len(gained), 'sink')} of the ECO database missing in the frozen one (first: {', '.join(gained[:3])})")

    classes = {kind: {"sinks": 0, "moved": 0, "worst": None} for kind in CLASSES}
    moves = []
    reclassed = []
    for pin in sorted(set(old) & set(new)):
        before = old[pin]
        after = new[pin]
        entry = classes[before["class"]]
        entry["sinks"] += 1
        if after["class"] != before["class"]:
            reclassed.append(f"{pin} {before['class']} -> {after['class']}")
        if after["clocks"] != before["clocks"]:
            failures.append(f"{pin}: clocks {before['clocks']} in the frozen database, {after['clocks']} in the ECO one")
            continue
        shift = 0.0
        for index, (name, first, second) in enumerate(zip(VALUES, before["values"], after["values"])):
            if (first is None) != (second is None):
                failures.append(f"{pin}: {name} arrival only in the {'frozen' if second is None else 'ECO'} database")
                break
            # Every sink takes the rising edge, so only rising arrivals count
            if first is None or not name.endswith("rise"):
                continue
            change = (second - shift_new.get((after["clocks"], index), 0.0)) - \
                     (first - shift_old.get((before["clocks"], index), 0.0))
            if abs(change) > abs(shift):
                shift = change
        move = {"pin": pin, "class": before["class"], "move_ns": shift,
                "late_rise_ns": [before["values"][0], after["values"][0]]}
        if entry["worst"] is None or abs(shift) > abs(entry["worst"]["move_ns"]):
            entry["worst"] = move
        if abs(shift) > tolerance:
            entry["moved"] += 1
            moves.append(move)
    if moves:
        failures.append(f"{count(len(moves), 'sink')} moved by more than {tolerance:.3f} ns")
    moves.sort(key=lambda move: -abs(move["move_ns"]))
    return failures, classes, moves, reclassed, lost, gained


def late(values):
    return " -> ".join("-" if value is None else f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of frozen_CORNER.tsv and eco_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", required=True, type=float, help="largest move in ns")
    parser.add_argument("--relative", action="store_true",
                        help="judge each rising arrival, the registers' active edge, against its clock's mean on "
                             "each side, leaving out a shift of the whole tree, which the timing sign-off judges")
    parser.add_argument("--added", action="append", default=[],
                        help="sinks (a glob) that the ECO adds on purpose; each must match a new sink")
    parser.add_argument("--dropped", action="append", default=[],
                        help="sinks (a glob) that the ECO takes out on purpose; each must match a lost sink")
    parser.add_argument("--same-signal", action="store_true",
                        help="pair a lost and a new register of one signal (the name before its $), renamed with its type")
    parser.add_argument("--expect-fault", action="store_true",
                        help="pass only when every corner fails on the sinks of the planted fault")
    args = parser.parse_args()

    name = "leaf_arrival_fault" if args.expect_fault else "leaf_arrival"
    summary = {"tolerance_ns": args.tolerance, "corners": {}, "failures": []}
    lines = []
    caught = []

    for corner in args.corners:
        try:
            frozen = read_arrivals(args.dir / f"frozen_{corner}.tsv", "frozen", corner)
            eco = read_arrivals(args.dir / f"eco_{corner}.tsv", "eco", corner)
        except Missing as error:
            summary["failures"].append(f"{corner}: {error}")
            lines.append(f"{corner}: not read")
            continue
        failures, classes, moves, reclassed, lost, gained = compare(frozen, eco, args.tolerance, args.relative, args.added,
                                                                 args.dropped, args.same_signal)
        if args.relative:
            old_means = means(frozen["sinks"])
            new_means = means(eco["sinks"])
            for key in sorted(old_means):
                if key in new_means and key[1] == 0:
                    lines.append(f"{corner}: clock {key[0]} mean late rise {old_means[key]:.3f} -> "
                                 f"{new_means[key]:.3f} ns, left out of the comparison")
        summary["failures"] += [f"{corner}: {text}" for text in failures]
        summary["corners"][corner] = {
            "frozen": frozen["header"], "eco": eco["header"], "classes": classes,
            "moved": moves, "missing_in_eco": lost, "missing_in_frozen": gained, "reclassed": reclassed,
            "fault": eco["fault"], "fault_sinks": eco["fault_sinks"]}

        lines.append(f"{corner}: frozen {frozen['header']['database']}")
        lines.append(f"{corner}: eco    {eco['header']['database']}")
        lines.append(f"{corner}: {len(frozen['sinks'])} sinks frozen, {len(eco['sinks'])} ECO,"
                     f" {len(lost)} missing in the ECO database, {len(gained)} missing in the frozen one,"
                     f" {len(moves)} moved by more than {args.tolerance:.3f} ns")
        for kind in CLASSES:
            entry = classes[kind]
            worst = entry["worst"]
            text = f"{corner}: {kind:4} {entry['sinks']:6d} sinks, {entry['moved']:5d} moved"
            if worst is not None:
                text += (f", worst {worst['move_ns']:+.3f} ns at {worst['pin']}"
                         f" (late rise {late(worst['late_rise_ns'])} ns)")
            lines.append(text)
        for move in moves[:LISTED]:
            lines.append(f"{corner}: moved {move['class']} {move['pin']} {move['move_ns']:+.3f} ns"
                         f" (late rise {late(move['late_rise_ns'])} ns)")
        if reclassed:
            lines.append(f"{corner}: {count(len(reclassed), 'sink')} changed class (first: {reclassed[0]})")

        if args.expect_fault:
            fault = eco["fault"]
            if fault is None or not eco["fault_sinks"]:
                summary["failures"].append(f"{corner}: the ECO session planted no fault")
                continue
            moved = {move["pin"] for move in moves}
            missed = [pin for pin in eco["fault_sinks"] if pin not in moved]
            lines.append(f"{corner}: fault {fault['buffer']} {fault['from']} -> {fault['to']},"
                         f" {len(eco['fault_sinks'])} sinks on {fault['net']}, {len(missed)} of them not caught")
            if failures and not missed:
                caught.append(corner)

    if args.expect_fault:
        passed = set(caught) == set(args.corners)
        lines.extend(f"fail {text}" for text in summary["failures"])
        verdict = (f"PASS {name}: the planted fault is caught at {', '.join(caught)}" if passed else
                   f"FAIL {name}: the planted fault is caught at {', '.join(caught) or 'no corner'}"
                   f" of {', '.join(args.corners)}")
    else:
        passed = not summary["failures"]
        lines.extend(f"FAIL {text}" for text in summary["failures"])
        verdict = f"{'PASS' if passed else 'FAIL'} {name}: {len(summary['failures'])} failed"
    summary["result"] = verdict.split()[0]
    lines.append(verdict)
    (args.dir / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    (args.dir / "summary.txt").write_text("\n".join(lines) + "\n")
    (args.dir / "result.txt").write_text(verdict + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
