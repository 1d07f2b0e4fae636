#!/usr/bin/env python3
"""ECO budget of a level: its ECO DEF against the frozen DEF, by instance name.

Kinds of change, for instances with a logic function (standard cells and
macros other than the physical-only tap, fill, decap and antenna diode cells):

  replacement  a frozen banned instance kept by name with an allowed master,
               or a new cell named <banned name>_eco_<n> (n = 0, 1, ...)
               whose banned instance was removed
  resized      any other master change of a frozen instance
  added        any other new name
  removed      a frozen cell that is gone and was not banned
  moved        an unchanged cell at another location or orientation

A removed banned instance without a <name>_eco_<n> cell is an error. The
budget is (resized + added) / frozen logic instances, at most 8%. Physical-
only cells are reported on their own and never counted.

Exit 0 for a pass, 1 for an error or a budget over the limit (or a planted
fault that is not caught), and 2 for a DEF that can't be read completely.
"""

import argparse
import json
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_census import (ECO_NAME, LIBRARY, PHYSICAL_RULE, DefError, is_banned, is_logic,
                         is_macro, read_def, split_master)

LIMIT_PCT = 8.0
FAULT_PCT = 9.0
LISTED = 20


def compare(frozen, eco):
    frozen_logic = {name: cell for name, cell in frozen.components.items() if is_logic(cell.master)}
    eco_logic = {name: cell for name, cell in eco.components.items() if is_logic(cell.master)}
    names = defaultdict(list)
    errors = []

    # Cells of both
    for name, old in frozen_logic.items():
        new = eco_logic.get(name)
        if new is None:
            continue
        if new.master == old.master:
            if new.place() != old.place():
                names["moved"].append(name)
            if is_banned(old.master):
                names["banned left in place"].append(name)
        elif is_banned(old.master) and not is_banned(new.master):
            names["replacement"].append(name)
        else:
            names["resized"].append(name)
            if split_master(old.master) and split_master(new.master) \
                    and split_master(old.master)[1] != split_master(new.master)[1]:
                names["resized to another family"].append(name)
            if is_banned(new.master):
                names["banned left in place" if is_banned(old.master) else "banned introduced"].append(name)
        if is_macro(old.master) and (new.master != old.master or new.place() != old.place()):
            names["macro changed"].append(name)

    # New names
    replaced = Counter()
    for name, new in eco_logic.items():
        if name in frozen_logic:
            continue
        match = ECO_NAME.match(name)
        base = match.group(1) if match else None
        if (base in frozen_logic and is_banned(frozen_logic[base].master)
                and base not in eco.components and not is_banned(new.master)):
            names["replacement"].append(name)
            replaced[base] += 1
        else:
            names["added"].append(name)
            if is_banned(new.master):
                names["banned introduced"].append(name)

    # Names gone
    for name, old in frozen_logic.items():
        if name in eco_logic:
            continue
        if is_banned(old.master):
            if replaced[name]:
                names["banned removed and replaced"].append(name)
            else:
                names["banned removed without replacement"].append(name)
                errors.append(f"banned instance {old.name} ({old.master}) removed without a {old.name}_eco_<n> cell")
        else:
            names["removed"].append(name)
        if is_macro(old.master):
            names["macro changed"].append(name)

    # Physical-only cells, reported alone
    physical = Counter()
    frozen_physical = {name: cell for name, cell in frozen.components.items() if not is_logic(cell.master)}
    eco_physical = {name: cell for name, cell in eco.components.items() if not is_logic(cell.master)}
    for name, old in frozen_physical.items():
        new = eco_physical.get(name)
        if new is None:
            physical["removed"] += 1
        elif new.master != old.master:
            physical["changed"] += 1
        elif new.place() != old.place():
            physical["moved"] += 1
        else:
            physical["unchanged"] += 1
    physical["added"] = sum(1 for name in eco_physical if name not in frozen_physical)

    base = len(frozen_logic)
    charged = len(names["resized"]) + len(names["added"])
    budget_pct = 100.0 * charged / base if base else math.inf
    if not base:
        errors.append("the frozen DEF has no logic instances")
    allowed = math.floor(LIMIT_PCT * base / 100)
    over = charged > allowed
    if over:
        errors.append(f"{charged:,} resized or added instances are over the {LIMIT_PCT:g}% budget "
                      f"of {allowed:,} ({budget_pct:.3f}%)")
    unchanged = sum(1 for name, cell in frozen_logic.items()
                    if name in eco_logic and eco_logic[name].master == cell.master)

    def shown(kind, source):
        return [source.components[name].name for name in sorted(names[kind])[:LISTED]]

    return {
        "design": eco.design,
        "frozen_def": frozen.path,
        "eco_def": eco.path,
        "rule": PHYSICAL_RULE,
        "frozen_logic": base,
        "eco_logic": len(eco_logic),
        "unchanged": unchanged,
        "counts": {kind: len(names[kind]) for kind in KINDS + NOTES},
        "banned_replaced": len(names["replacement"]) - sum(replaced.values()) + len(replaced),
        "charged": charged,
        "allowed": allowed,
        "budget_pct": round(budget_pct, 4),
        "limit_pct": LIMIT_PCT,
        "over_budget": over,
        "physical_only": dict(physical),
        "errors": errors,
        "examples": {kind: shown(kind, eco if kind in ("added", "replacement", "banned introduced") else frozen)
                     for kind in KINDS + NOTES if names[kind]},
    }


KINDS = ["replacement", "resized", "added", "removed", "moved"]
NOTES = ["resized to another family", "banned left in place", "banned introduced", "banned removed and replaced",
         "banned removed without replacement", "macro changed"]


def table(result):
    counts = result["counts"]
    lines = [f"ECO budget of {result['design']}",
             f"frozen {result['frozen_def']}",
             f"ECO    {result['eco_def']}", "",
             f"{'kind':38s}{'count':>9s}  budget"]
    for kind in KINDS:
        charge = "counted" if kind in ("resized", "added") else "no"
        lines.append(f"{kind:38s}{counts[kind]:>9,}  {charge}")
    lines += ["", f"{'of which, or besides':38s}{'count':>9s}"]
    lines += [f"{kind:38s}{counts[kind]:>9,}" for kind in NOTES]
    lines += ["",
              f"{'frozen logic instances':38s}{result['frozen_logic']:>9,}",
              f"{'ECO logic instances':38s}{result['eco_logic']:>9,}",
              f"{'unchanged masters':38s}{result['unchanged']:>9,}",
              f"{'banned instances replaced':38s}{result['banned_replaced']:>9,}",
              "", f"{'physical-only cells, not counted':38s}{'count':>9s}"]
    for kind in ("unchanged", "moved", "changed", "removed", "added"):
        lines.append(f"  {kind:36s}{result['physical_only'].get(kind, 0):>9,}")
    lines += ["", f"Note that {result['rule']}.",
              f"budget (resized + added) / frozen logic = {result['charged']:,} / {result['frozen_logic']:,}"
              f" = {result['budget_pct']:.2f}%, limit {result['limit_pct']:g}% ({result['allowed']:,} instances)"]
    for kind, examples in result["examples"].items():
        if kind in ("moved", "resized", "added", "removed", "banned left in place"):
            continue
        lines.append(f"{kind}: {' '.join(examples)}")
    lines += [f"error: {error}" for error in result["errors"]]
    return "\n".join(lines) + "\n"


# Planted fault
# Resizes 9% of the frozen logic count among the ECO copy's unchanged cells,
# each to another drive of its family seen in either DEF, spread evenly over
# the sorted names.

def plant(frozen, eco):
    drives = defaultdict(set)
    for layout in (frozen, eco):
        for cell in layout.components.values():
            parts = split_master(cell.master)
            if parts and parts[0] == LIBRARY and is_logic(cell.master) and not is_banned(cell.master):
                drives[parts[1]].add(cell.master)
    frozen_logic = sum(1 for cell in frozen.components.values() if is_logic(cell.master))
    wanted = math.ceil(FAULT_PCT / 100 * frozen_logic)
    candidates = []
    for name in sorted(eco.components):
        cell = eco.components[name]
        old = frozen.components.get(name)
        parts = split_master(cell.master)
        if (old and old.master == cell.master and parts and parts[0] == LIBRARY and is_logic(cell.master)
                and not is_banned(cell.master) and len(drives[parts[1]]) > 1):
            candidates.append(cell)
    if len(candidates) < wanted:
        raise DefError(f"only {len(candidates)} cells can be resized, {wanted} are needed for the fault")
    step = len(candidates) / wanted
    for index in range(wanted):
        cell = candidates[int(index * step)]
        others = sorted(drives[split_master(cell.master)[1]] - {cell.master})
        cell.master = others[0]
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the database after the ECO")
    parser.add_argument("--json", help="result as JSON")
    parser.add_argument("--table", help="result as a text table")
    parser.add_argument("--plant-fault", action="store_true",
                        help=f"resize {FAULT_PCT:g}%% of the instances in a copy of the ECO DEF in memory; "
                             "passes only if the budget fails")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        if frozen.design != eco.design:
            raise DefError(f"the frozen DEF is of {frozen.design}, the ECO DEF of {eco.design}")
        if frozen.units != eco.units:
            raise DefError(f"units differ: {frozen.units} and {eco.units} per micron")
        planted = plant(frozen, eco) if args.plant_fault else 0
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL ECO budget: {error}")
        return 2
    if planted:
        print(f"planted: {planted:,} cells resized in the copy of {args.eco}")

    result = compare(frozen, eco)
    text = table(result)
    for path, content in ((args.json, json.dumps(result, indent=1) + "\n"), (args.table, text)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(content)
    print(text, end="")

    figure = f"{result['budget_pct']:.2f}% of {result['frozen_logic']:,} frozen logic instances"
    if args.plant_fault:
        caught = result["over_budget"] and result["counts"]["resized"] >= planted
        print(f"{'PASS' if caught else 'FAIL'} ECO budget fault: {planted:,} resized cells give {figure}, "
              f"{'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    passed = not result["errors"]
    print(f"{'PASS' if passed else 'FAIL'} ECO budget of {result['design']}: {figure}, limit {LIMIT_PCT:g}%"
          + ("" if passed else f", {len(result['errors'])} errors"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
