#!/usr/bin/env python3
# ==============================================================================
# cut_demand.py: routed nets across floorplan cuts
# ==============================================================================
"""Count the nets whose routed wires cross each given cut of a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_segments(path):
    """Straight wire pieces of every net's regular routing, in DBU."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        sys.exit(f"cut_demand.py: {path} has no units or no NETS section")
    segments = []
    for entry in nets.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = part.split()[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if current != previous:
                        segments.append((name.group(1), layer, *previous, *current))
                previous = current
    if not segments:
        sys.exit(f"cut_demand.py: {path} holds no routed wire")
    return int(units.group(1)), segments


def crossing(segments, kind, at, low, high):
    """Nets by layer whose pieces cross a vertical (v) or horizontal (h) cut."""
    nets = defaultdict(set)
    for name, layer, x0, y0, x1, y1 in segments:
        if kind == "v" and y0 == y1 and low <= y0 <= high and min(x0, x1) < at < max(x0, x1):
            nets[layer].add(name)
        elif kind == "h" and x0 == x1 and low <= x0 <= high and min(y0, y1) < at < max(y0, y1):
            nets[layer].add(name)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--cut", nargs=5, action="append", required=True,
                        metavar=("NAME", "KIND", "AT", "FROM", "TO"),
                        help="v at x from y to y, or h at y from x to x, in um")
    args = parser.parse_args()

    dbu, segments = read_segments(args.def_file)
    for name, kind, at, low, high in args.cut:
        if kind not in ("v", "h"):
            sys.exit(f"cut_demand.py: cut {name} is of kind {kind}, not v or h")
        at, low, high = (round(float(value) * dbu) for value in (at, low, high))
        nets = crossing(segments, kind, at, low, high)
        total = set().union(*nets.values()) if nets else set()
        layers = ", ".join(f"{layer} {len(names)}" for layer, names in sorted(nets.items()))
        print(f"{name}: {len(total)} nets over {(high - low) / dbu:.2f} um ({layers or 'none'})")


if __name__ == "__main__":
    main()
