#!/usr/bin/env python3
"""Picture of the port wires that an ECO round buffered, before and after.

Reads the base DEF and the round's DEF, and the round's listing of port
wires (eco/report_port_wires.tcl). Draws the die twice side by side, with
the macros in grey: on the left, the base's routed wire of each port that
the round buffered (red); on the right, the same ports after the round, the
port's own wire (blue) and the wire that its buffer took over (green). A
selected net that the DEF does not route stops the script.
"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_COLOUR = 0xd0d0d0
BEFORE_COLOUR = 0xd62728
PORT_COLOUR = 0x1f77b4
BUFFERED_COLOUR = 0x2ca02c
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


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


def routed_segments(text, units):
    """Straight segments of a DEF net's routing, in um."""
    segments = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            last = (px, py)
            points.append(last)
        segments.extend(zip(points, points[1:]))
    return segments


def read_def(path, wanted):
    units, die, macros, routes = 1000, None, [], {}
    section, pending = None, ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = COMPONENT.match(pending)
                    if match and match.group(2).startswith("RM_"):
                        macros.append((match.group(2), int(match.group(3)) / units,
                                       int(match.group(4)) / units, match.group(5)))
                else:
                    words = pending.split()
                    if len(words) > 1 and words[1].replace("\\", "") in wanted:
                        routes[words[1].replace("\\", "")] = routed_segments(pending, units)
                pending = ""
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    missing = [name for name in wanted if not routes.get(name)]
    if missing:
        sys.exit(f"{path}: no routing for {', '.join(missing[:5])}")
    return die, macros, routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the base's DEF")
    parser.add_argument("--after", required=True, help="the round's DEF")
    parser.add_argument("--wires", required=True, help="the round's port wire listing")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    with open(args.wires) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["buffered_wire_um"] != "-"]
    if not rows:
        sys.exit(f"{args.wires} lists no buffered port")
    ports = [row["port"] for row in rows]
    buffers = {row["port"]: row["cells"].split("/")[0] for row in rows}

    die, macros, before = read_def(args.before, set(ports))
    # The buffer's other net is found by its name in the round's DEF
    buffered_nets = {}
    with open(args.after) as stream:
        section, pending = None, ""
        for line in stream:
            if line.startswith("NETS"):
                section = "NETS"
            elif line.startswith("END NETS"):
                break
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                words = pending.split("+")[0].split()
                members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", pending.split("+")[0])
                for port, buffer in buffers.items():
                    if buffer in members and len(words) > 1 and words[1].replace("\\", "") != port:
                        buffered_nets[port] = words[1].replace("\\", "")
                pending = ""
    if set(buffered_nets) != set(ports):
        sys.exit(f"{args.after}: no buffered net for {', '.join(sorted(set(ports) - set(buffered_nets))[:5])}")
    _, _, after = read_def(args.after, set(ports) | set(buffered_nets.values()))

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ports")
    macro_layer, die_layer = layout.layer(1, 0), layout.layer(2, 0)
    wire_layers = {colour: layout.layer(10 + index, 0)
                   for index, colour in enumerate((BEFORE_COLOUR, PORT_COLOUR, BUFFERED_COLOUR))}
    shift = die[2] - die[0] + 100.0

    def draw(segments, colour, offset):
        for (x0, y0), (x1, y1) in segments:
            path = db.DPath([db.DPoint(x0 + offset, y0), db.DPoint(x1 + offset, y1)], 6.0)
            top.shapes(wire_layers[colour]).insert(path)

    for offset in (0.0, shift):
        top.shapes(die_layer).insert(db.DBox(die[0] + offset, die[1], die[2] + offset, die[3]))
        for master, x, y, orient in macros:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macro_layer).insert(db.DBox(x + offset, y, x + width + offset, y + height))
    for port in ports:
        draw(before[port], BEFORE_COLOUR, 0.0)
        draw(after[port], PORT_COLOUR, shift)
        draw(after[buffered_nets[port]], BUFFERED_COLOUR, shift)

    view = lay.LayoutView()
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "ports"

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
    for colour in (BEFORE_COLOUR, BUFFERED_COLOUR, PORT_COLOUR):
        add(wire_layers[colour], colour, 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = db.DBox(die[0], die[1], die[2] + shift, die[3]).enlarged(20, 20)
    view.zoom_box(box)
    view.save_image(args.image, args.width, int(args.width * box.height() / box.width()))
    print(f"{len(ports)} ports drawn in {args.image}")


if __name__ == "__main__":
    main()
