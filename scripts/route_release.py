#!/usr/bin/env python3
"""Held nets to release after an ECO's routing round.

Reads the router's violation report of a round. A violation between a
routed net and a held one is released for the next round by naming the held
net in the release list. A violation between routed nets alone gives a
hot spot, around which the next round releases every held net; a spot
seen again comes back 10 um wider. Exit 0 when
no violation touches a routed net, 3 when the lists grew, 1 when a
violation can't be answered so (a supply net, or nothing new to release).
"""

import argparse
import re
import sys

SUPPLIES = {"VPWR", "VGND", "VDD", "VSS", "vccd1", "vssd1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--hotspots", required=True, help="boxes in microns, one a line, around which held nets go")
    args = parser.parse_args()

    def plain(name):
        return name.replace("\\", "")

    with open(args.routed) as handle:
        routed = {plain(line.split(None, 1)[1].strip()) for line in handle if line.startswith("net ")}
    with open(args.release) as handle:
        released = [line.strip() for line in handle if line.strip()]
    with open(args.drc) as handle:
        text = handle.read()
    if not routed:
        sys.exit("route_release: no routed nets in " + args.routed)

    names = {}
    touching = 0
    stuck = []
    spots = []
    for violation in text.split("violation type: ")[1:]:
        kind = violation.split("\n", 1)[0].strip()
        sources = re.findall(r"net:(\S+)", violation)
        if not any(plain(source) in routed for source in sources):
            continue
        touching += 1
        held = [source for source in sources if plain(source) not in routed and plain(source) not in SUPPLIES]
        if not held:
            box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", violation)
            if box and not any(plain(source) in SUPPLIES for source in sources):
                spots.append(" ".join(box.groups()))
            else:
                stuck.append(f"{kind} between {', '.join(sources)}")
            continue
        for source in held:
            names[plain(source)] = source
    new = [names[key] for key in sorted(names) if key not in {plain(name) for name in released}]
    try:
        with open(args.hotspots) as handle:
            known = {line.strip() for line in handle}
    except FileNotFoundError:
        known = set()
    # A spot that an earlier round knew already comes back 10 um wider, so
    # that the next round releases the held nets around it too
    new_spots = set(spots) - known
    for spot in set(spots) & known:
        x0, y0, x1, y1 = (float(value) for value in spot.split())
        wider = "%.4f %.4f %.4f %.4f" % (x0 - 10, y0 - 10, x1 + 10, y1 + 10)
        if wider not in known:
            new_spots.add(wider)
    new_spots = sorted(new_spots)
    print(f"route_release: {touching} violations touch routed nets, {len(new)} held nets to release, "
          f"{len(new_spots)} new hot spots, {len(stuck)} not answerable")
    for line in stuck[:20]:
        print("  " + line)
    if new or new_spots:
        with open(args.release, "a") as handle:
            for name in new:
                handle.write(name + "\n")
        with open(args.hotspots, "a") as handle:
            for spot in new_spots:
                handle.write(spot + "\n")
        sys.exit(3)
    if stuck or touching:
        sys.exit(1)


if __name__ == "__main__":
    main()
