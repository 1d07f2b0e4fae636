"""Writes the [frozen] table of a revision B configuration from its ECO's
change list: the cells removed, the registers added (which join the clock
tree) and every net whose wiring the ECO changed go under except, by name,
so that anything else that moved fails. Other added cells change nothing
that the table keeps, and the check refuses a name that matches no change,
so a rerouted net whose wiring came out as before in both DEFs is left out.

With --check the table is compared with the committed file instead, and a
difference fails.
"""

import argparse
import re
import sys

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def printed(name):
    """A database name as the sign-off command prints it."""
    return name.replace("\\", "").replace("/", ".")


def tcl_words(line):
    """Splits a line of Tcl list words, with braces around words that need them."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            end = line.index("}", index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def read_changes(changes, routed, spares, added_cells):
    cells = set()
    nets = set()
    with open(changes) as handle:
        for line in handle:
            words = tcl_words(line.strip())
            if not words:
                continue
            if spares and words[0] == "added" and words[1].startswith("spare_"):
                continue
            if words[0] == "removed" or (words[0] == "added" and (added_cells or re.search(r"__s?e?dfx", words[2]))):
                cells.add(printed(words[1]))
            elif words[0] == "renamed":
                cells.update(printed(name) for name in words[1:3])
            elif words[0] in ("added", "clock_sink", "chained", "unchained"):
                continue
            elif words[0] in ("net", "net_removed"):
                nets.add(printed(words[1]))
            elif words[0] in ("filler_added", "filler_removed", "resized", "moved"):
                if words[0] in ("resized", "moved") and not words[1].startswith("FILLER_"):
                    sys.exit(f"revb_frozen: {words[0]} {words[1]} is not a filler; the ECO moves only its own cells")
            else:
                sys.exit(f"revb_frozen: unknown line in {changes}: {line.strip()}")
    with open(routed) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if len(words) != 2 or words[0] != "net":
                sys.exit(f"revb_frozen: unknown line in {routed}: {line.strip()}")
            nets.add(printed(words[1].strip()))
    if spares:
        cells.add("spare_*")
    if not cells or not nets:
        sys.exit("revb_frozen: the change list names no cell or no net")
    return sorted(cells), sorted(nets)


def normalized(statement):
    """A NETS statement with its pins and its wire pieces in sorted order,
    since the same wiring can be written in another order."""
    text = " ".join(statement.split())
    # TAPER on a piece that is a via alone changes no metal
    text = re.sub(r"(\b\w+) TAPER (\( \S+ \S+ \) \w+)(?= NEW | ;|$)", r"\1 \2", text)
    head, _, wiring = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+", 1)[0]))
    pieces = sorted(piece.strip().rstrip(";").strip() for piece in re.split(r"\bNEW\b", wiring))
    return " ".join(pins) + " | " + " | ".join(pieces)


def net_wiring(path, names):
    """The NETS statements of the named nets (every net for None), with
    spaces normalized."""
    wanted = None if names is None else set(names)
    found = {}
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if not current and not line.lstrip().startswith("- "):
                continue
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                name = printed(current[0].split()[1])
                if wanted is None or name in wanted:
                    found[name] = normalized(" ".join(current))
                current = []
    if not inside:
        sys.exit(f"revb_frozen: {path} has no NETS section")
    return found


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def table(start, base, cells, nets, revision, reason):
    lines = [
        f"# Frozen table of a revision {revision} configuration against its base database.",
        "# Written by scripts/revb_frozen.py from the ECO's change list (make",
        f"# rev{revision.lower()}-frozen); make rev{revision.lower()}-frozen-check compares it with a new one.",
        "[frozen]",
        f"start = {quoted(start)}",
        "keep = [" + ", ".join(quoted(item) for item in KEEP) + "]",
        "layers = [" + ", ".join(quoted(item) for item in LAYERS) + "]",
        "except = [",
    ]
    lines += [f"  {quoted(name)}," for name in cells + nets]
    lines += [
        "]",
        f'reason = "{reason}"' if reason else
        f'reason = "the fixed AHB slave on {base}: the cells that its patch removed, the registers '
        f'that it added to the hclk tree and the nets that it rerouted"',
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--start", required=True, help="the base's DEF, as the configuration names it")
    parser.add_argument("--base", required=True, help="the base's name, for the reason")
    parser.add_argument("--out", required=True)
    parser.add_argument("--base-def", required=True, help="the base's DEF, read")
    parser.add_argument("--revised-def", required=True, help="the revision's final DEF, read")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    parser.add_argument("--revision", default="B")
    parser.add_argument("--reason", default="", help="the exceptions' reason, where not revision B's")
    parser.add_argument("--spares", action="store_true", help="every spare_* cell under one entry")
    parser.add_argument("--added-cells", action="store_true", help="every added cell by name, not the registers alone")
    parser.add_argument("--every-changed-net", action="store_true",
                        help="also every net whose wiring differs between the DEFs, for a stage that routes without a list")
    args = parser.parse_args()

    cells, nets = read_changes(args.changes, args.routed, args.spares, args.added_cells)
    if args.every_changed_net:
        before = net_wiring(args.base_def, None)
        after = net_wiring(args.revised_def, None)
        # By wiring alone, since a renamed register changes a net's pin
        # list and not its wires
        def wiring(statement):
            return statement.split(" | ", 1)[1] if statement and " | " in statement else statement
        differing = {name for name in after if wiring(before.get(name)) != wiring(after[name])}
        differing |= {name for name in before if name not in after}
        nets = sorted(set(nets) | differing)
    else:
        before = net_wiring(args.base_def, nets)
        after = net_wiring(args.revised_def, nets)
    # A new net without wiring, such as a tie cell's unused output, changes
    # no layer either
    same = [name for name in nets if name in after and
            ((name in before and before[name].split(" | ", 1)[-1] == after[name].split(" | ", 1)[-1]) or
             (name not in before and after[name].split(" | ", 1)[1].strip() == ""))]
    nets = [name for name in nets if name not in same]
    if same:
        print(f"revb_frozen: {len(same)} rerouted nets came out as before, or new without wiring, and are left out: "
              f"{', '.join(same[:5])}")
    text = table(args.start, args.base, cells, nets, args.revision, args.reason)
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"revb_frozen: {error}")
        if committed != text:
            sys.exit(f"revb_frozen: {args.out} differs from the ECO's change list; run make revb-frozen")
        print(f"revb_frozen: {args.out} matches the ECO's change list ({len(cells)} cells, {len(nets)} nets)")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"revb_frozen: wrote {args.out} ({len(cells)} cells, {len(nets)} nets)")


if __name__ == "__main__":
    main()
