#!/usr/bin/env python3
# ==============================================================================
# spare_map.py: spare-cell groups of a layout, as a picture and tables
# ==============================================================================
"""Picture and tables of the spare cells (components named spare_*) of a DEF.

The picture shows the die, the macros in grey and each spare group as a
square: green for a full group, orange for a fringe group. Spares named in
--used are drawn in red. The tables give each group's place, size and
spread, and for each kind of spare the largest Manhattan distance from any
standard cell to the nearest spare of that kind.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from eco_cell_map import read_sizes

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
FULL_COLOUR = 0x2ca02c
FRINGE_COLOUR = 0xff7f0e
USED_COLOUR = 0xd62728
MACRO_COLOUR = 0xd0d0d0


def read_def(path, sizes):
    units, die, components = 1000, None, []
    section, pending = False, ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                pending = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"SPARE MAP FAILED: no SIZE for {master} in the LEF files")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                components.append((name.replace("\\", ""), master, x, y, width, height))
    if die is None or not components:
        sys.exit(f"SPARE MAP FAILED: {path}: no DIEAREA or no component")
    return die, components


def reach_table(logic, spares):
    points = np.array([(x, y) for _, _, x, y in logic])
    kinds = defaultdict(list)
    for name, master, x, y in spares:
        kinds[master].append((x, y))
    rows = []
    for master in sorted(kinds):
        sites = np.array(kinds[master])
        nearest = np.full(len(points), np.inf)
        for site in sites:
            nearest = np.minimum(nearest, np.abs(points - site).sum(axis=1))
        worst = int(nearest.argmax())
        rows.append((master, len(sites), nearest.max(), nearest.mean(), logic[worst][0]))
    return rows


def draw(args, die, macros, groups, used_places):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(("die", "macro", "full", "fringe", "used"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for x, y, width, height in macros:
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
    for group in groups.values():
        half = max(8.0, group["spread"])
        x, y = group["centre"]
        top.shapes(layers[group["kind"]]).insert(db.DBox(x - half, y - half, x + half, y + half))
    for x, y in used_places:
        top.shapes(layers["used"]).insert(db.DBox(x - 10, y - 10, x + 10, y + 10))

    view = lay.LayoutView()
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "spares"
    for name, colour, dither in (("macro", MACRO_COLOUR, 0), ("die", 0x000000, 1), ("full", FULL_COLOUR, 0),
                                 ("fringe", FRINGE_COLOUR, 0), ("used", USED_COLOUR, 0)):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour if dither == 0 else 0x000000
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = db.DBox(*die).enlarged(20, 20)
    view.zoom_box(box)
    view.save_image(args.image, args.width, int(args.width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell's and macro's size")
    parser.add_argument("--used", help="names of the spares that a change uses, one a line")
    parser.add_argument("--image", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file, sizes)
    macros = [(x, y, width, height) for _, master, x, y, width, height in components if master.startswith("RM_")]
    spares, logic = [], []
    for name, master, x, y, width, height in components:
        centre = (name, master, x + width / 2, y + height / 2)
        if name.startswith("spare_"):
            spares.append(centre)
        elif not master.startswith("RM_") and not NOT_LOGIC.match(master):
            logic.append(centre)
    if not spares:
        sys.exit("SPARE MAP FAILED: no spare cells in the DEF")

    groups = {}
    for name, master, x, y in spares:
        group = groups.setdefault(name.split("_")[1], {"cells": [], "flops": 0})
        group["cells"].append((x, y))
        group["flops"] += master.startswith("sg13g2_sdfrbp")
    for group in groups.values():
        cells = np.array(group["cells"])
        group["centre"] = cells.mean(axis=0)
        group["spread"] = float(np.abs(cells - group["centre"]).sum(axis=1).max())
        group["kind"] = "full" if group["flops"] > 1 else "fringe"

    used_places = []
    if args.used:
        places = {name: (x, y) for name, _, x, y in spares}
        for line in open(args.used):
            name = line.strip()
            if not name:
                continue
            if name not in places:
                sys.exit(f"SPARE MAP FAILED: {name} is no spare of the DEF")
            used_places.append(places[name])

    lines = [f"Spare cells: {len(spares)} in {len(groups)} groups "
             f"({sum(g['kind'] == 'full' for g in groups.values())} full, "
             f"{sum(g['kind'] == 'fringe' for g in groups.values())} fringe)", "",
             f"{'Group':<6} {'Kind':<7} {'Centre x (um)':>13} {'Centre y (um)':>13} {'Cells':>6} {'Spread (um)':>12}"]
    for key in sorted(groups):
        group = groups[key]
        lines.append(f"{key:<6} {group['kind']:<7} {group['centre'][0]:>13.1f} {group['centre'][1]:>13.1f} "
                     f"{len(group['cells']):>6} {group['spread']:>12.1f}")
    lines += ["", f"{'Kind':<22} {'Spares':>6} {'Largest distance (um)':>22} {'Mean (um)':>10}  Farthest cell"]
    for master, count, largest, mean, cell in reach_table(logic, spares):
        lines.append(f"{master:<22} {count:>6} {largest:>22.1f} {mean:>10.1f}  {cell}")
    text = "\n".join(lines)
    with open(args.table, "w") as handle:
        handle.write(text + "\n")
    print(text)

    draw(args, die, macros, groups, used_places)
    print(f"Spare map in {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
