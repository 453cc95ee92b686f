#!/usr/bin/env python3
"""Picture of the cells that an ECO round changed, over the die.

Reads the DEF that the round started from, the round's DEF and the round's
list of changes (changes.txt of the post-route stage). Draws the die with
the macros in grey and a square at each changed cell of the round's DEF:
blue where a cell was resized on its site, orange where it was resized and
put on another site, with a line from its site in the start DEF, and green
where a cell was added. A listed cell that either DEF does not place, a
line of the list that the script does not read, or a list with no change
stops the script.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_COLOUR = 0xd0d0d0
RESIZED_COLOUR = 0x1f77b4
DISPLACED_COLOUR = 0xff7f0e
ADDED_COLOUR = 0x2ca02c
MARK_UM = 16.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CHANGE = re.compile(r"^(added|resized|moved|removed) (\S+)$|^displaced (\S+) ([\d.]+) um$")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes


def read_def(path):
    """Die, macros and every placed component's origin, in um."""
    units, die, macros, places = 1000, None, [], {}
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
                if match:
                    name = match.group(1).replace("\\", "")
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    places[name] = (x, y)
                    if match.group(2).startswith("RM_"):
                        macros.append((match.group(2), x, y, match.group(5)))
                pending = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    if not places:
        sys.exit(f"{path}: no placed component")
    return die, macros, places


def read_changes(path):
    changes = {"added": [], "resized": [], "moved": [], "removed": [], "displaced": []}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = CHANGE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: a line that this script does not read")
            # Names as the DEF gives them, without the escapes of the list
            if match.group(1):
                changes[match.group(1)].append(match.group(2).replace("\\", ""))
            else:
                changes["displaced"].append(match.group(3).replace("\\", ""))
    if not any(changes.values()):
        sys.exit(f"{path}: no change")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the DEF that the round started from")
    parser.add_argument("--after", required=True, help="the round's DEF")
    parser.add_argument("--changes", required=True, help="the round's changes.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    _, _, before = read_def(args.before)
    die, macros, after = read_def(args.after)
    displaced = set(changes["displaced"])
    marks = [(name, ADDED_COLOUR) for name in changes["added"]]
    marks += [(name, DISPLACED_COLOUR if name in displaced else RESIZED_COLOUR)
              for name in changes["resized"] + changes["moved"]]
    missing = [name for name, _ in marks if name not in after]
    missing += [name for name in displaced if name not in before]
    if missing:
        sys.exit(f"not placed in the DEF that should hold them: {', '.join(sorted(set(missing))[:5])}")

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cells")
    macro_layer, die_layer = layout.layer(1, 0), layout.layer(2, 0)
    colours = (RESIZED_COLOUR, DISPLACED_COLOUR, ADDED_COLOUR)
    mark_layers = {colour: layout.layer(10 + index, 0) for index, colour in enumerate(colours)}
    top.shapes(die_layer).insert(db.DBox(*die))
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no SIZE for {master} in the LEF files")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    half = MARK_UM / 2.0
    for name, colour in marks:
        x, y = after[name]
        top.shapes(mark_layers[colour]).insert(db.DBox(x - half, y - half, x + half, y + half))
        if name in displaced:
            x0, y0 = before[name]
            top.shapes(mark_layers[colour]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x, y)], 3.0))

    view = lay.LayoutView()
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "cells"

    def add(layer_index, colour, dither):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour if dither == 0 else 0x000000
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add(macro_layer, MACRO_COLOUR, 0)
    add(die_layer, 0x000000, 1)
    for colour in colours:
        add(mark_layers[colour], colour, 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = db.DBox(*die).enlarged(20, 20)
    view.zoom_box(box)
    view.save_image(args.image, args.width, int(args.width * box.height() / box.width()))
    print(f"{len(marks)} cells drawn in {args.image}: {len(changes['added'])} added, "
          f"{len(marks) - len(changes['added']) - len(displaced)} resized on their site, "
          f"{len(displaced)} resized on another site")


if __name__ == "__main__":
    main()
