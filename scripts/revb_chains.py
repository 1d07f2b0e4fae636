"""Scan record of a revision: the base's chains, with the registers that its
ECO added or dropped counted in the chains that they were stitched into or
taken out of."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's chains.json")
    parser.add_argument("--changes", required=True, help="the ECO's change list")
    parser.add_argument("--chain", type=int, required=True, help="the chain that takes the new registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        record = json.load(handle)
    # Registers stitched in or taken out, by chain. A change list that names
    # each one's chain by its scan_out port says so; otherwise every added
    # register joins --chain.
    # A register renamed by the ECO is listed as added under its new name,
    # and stays in its chain
    moves = {}
    added = []
    renamed = set()
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "added" and re.search(r"__s?e?dfx", words[-1]):
                added.append(words[1])
            elif words and words[0] == "renamed":
                renamed.add(words[2])
            elif words and words[0] in ("chained", "unchained"):
                port = re.fullmatch(r"\{?scan_out\\?\[(\d+)\\?\]\}?", words[-1])
                if not port:
                    sys.exit(f"revb_chains: no scan_out port in: {line.strip()}")
                chain = int(port[1])
                moves[chain] = moves.get(chain, 0) + (1 if words[0] == "chained" else -1)
    added = len([name for name in added if name not in renamed])
    stitched = sum(count for count in moves.values() if count > 0)
    if not moves:
        moves = {args.chain: added}
    elif stitched != added:
        sys.exit(f"revb_chains: {added} scan registers added, {stitched} stitched into a named chain")
    if not any(moves.values()):
        sys.exit("revb_chains: the change list adds or drops no scan register")
    for number, count in sorted(moves.items()):
        chains = [chain for chain in record["chains"] if chain["chain"] == number]
        if len(chains) != 1:
            sys.exit(f"revb_chains: {args.base} has no chain {number}")
        chains[0]["length"] += count
        chains[0]["members"] += count
        record["lengths"][number] += count
        print(f"revb_chains: chain {number} now {chains[0]['length']} long ({count:+d})")
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)


if __name__ == "__main__":
    main()
