"""Scan record of a revision: the base's chains, with the registers that its
ECO added counted into the chain that they were stitched into."""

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
    added = 0
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "added" and re.search(r"__s?e?dfx", words[-1]):
                added += 1
    if added == 0:
        sys.exit("revb_chains: the change list adds no scan register")
    chains = [chain for chain in record["chains"] if chain["chain"] == args.chain]
    if len(chains) != 1:
        sys.exit(f"revb_chains: {args.base} has no chain {args.chain}")
    chains[0]["length"] += added
    chains[0]["members"] += added
    record["lengths"][args.chain] += added
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"revb_chains: chain {args.chain} now {chains[0]['length']} long ({added} added)")


if __name__ == "__main__":
    main()
