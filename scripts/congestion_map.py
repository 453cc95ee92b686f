#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py: global-route overflow over the placed units
# ==============================================================================
# Needs a Python with the klayout module ($PYTHON_EXE)

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("window",     r"u_window\.",                  0x1f77b4),
    ("lane 0",     r"g_lane\\?\[0\\?\]\.",          0xff7f0e),
    ("lane 1",     r"g_lane\\?\[1\\?\]\.",          0xffbb78),
    ("bank 0",     r"u_cal\.g_bank\\?\[0\\?\]\.",   0x2ca02c),
    ("bank 1",     r"u_cal\.g_bank\\?\[1\\?\]\.",   0x98df8a),
    ("bank 2",     r"u_cal\.g_bank\\?\[2\\?\]\.",   0x17becf),
    ("bank 3",     r"u_cal\.g_bank\\?\[3\\?\]\.",   0x9edae5),
    ("cal",        r"u_cal\.",                      0x8c564b),
    ("pile-up",    r"u_pileup\.",                   0x9467bd),
    ("registers",  r"u_regs\.",                     0xe377c2),
    ("input",      r"u_input\.",                    0xbcbd22),
    ("output",     r"u_output\.",                   0xdbdb8d),
    ("interface",  r"u_axi\.",                      0xc5b0d5),
]
OTHER_COLOUR = 0x7f7f7f
MACRO_COLOUR = 0xd0d0d0
HOT_COLOURS = [0xffe000, 0xff8000, 0xff0000]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
EDGE = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer")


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
    units = 1000
    die = None
    cells = []
    nets = {}
    section = None
    pending = ""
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
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name, master, int(x) / units, int(y) / units, orient))
                else:
                    words = pending.split("+")[0].split()
                    if len(words) > 1:
                        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", pending.split("+")[0])
                pending = ""
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return die, cells, nets


def label_cells(cells, nets):
    """Named registers give their unit; every other cell takes the unit most
    common among the cells that share a net of fewer than 20 pins with it."""
    labels = {name: unit_of(name) for name, *_ in cells}
    neighbours = collections.defaultdict(list)
    for members in nets.values():
        members = [member for member in members if member != "PIN"]
        if len(members) > 20:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(12):
        changed = 0
        for name, unit in list(labels.items()):
            if unit != "other":
                continue
            votes = collections.Counter(labels.get(other, "other") for other in neighbours[name])
            votes.pop("other", None)
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return labels


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def read_congestion(path):
    text = open(path).read()
    edges = []
    for match in EDGE.finditer(text):
        kind, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
        nets = re.findall(r"net:(\S+)", sources)
        edges.append((kind, nets, int(capacity), int(usage), int(overflow),
                      float(x0), float(y0), float(x1), float(y1)))
    if text.count("violation type:") != len(edges):
        sys.exit(f"{path}: {text.count('violation type:')} entries, {len(edges)} parsed")
    return edges


def net_unit(net, nets, labels):
    votes = collections.Counter(labels.get(member, "other") for member in nets.get(net, []))
    votes.pop("other", None)
    return votes.most_common(1)[0][0] if votes else unit_of(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, nets = read_def(args.def_file)
    labels = label_cells(cells, nets)
    edges = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {}
    for index, (unit, _, colour) in enumerate(UNITS + [("other", "", OTHER_COLOUR)]):
        layers[unit] = (layout.layer(index + 1, 0), colour)
    macro_layer = layout.layer(50, 0)
    hot_layers = [layout.layer(60 + index, 0) for index in range(len(HOT_COLOURS))]
    die_layer = layout.layer(70, 0)

    top.shapes(die_layer).insert(db.DBox(*die))
    counts = collections.Counter()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_"):
            top.shapes(macro_layer).insert(box)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
            continue
        unit = labels[name]
        counts[unit] += 1
        top.shapes(layers[unit][0]).insert(box)

    worst = max((edge[4] for edge in edges), default=0)
    for kind, sources, capacity, usage, overflow, x0, y0, x1, y1 in edges:
        level = min(len(HOT_COLOURS) - 1, (overflow - 1) * len(HOT_COLOURS) // max(worst, 1))
        top.shapes(hot_layers[level]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "map"

    def add(layer_index, colour, dither, frame=None):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = frame if frame is not None else colour
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add(macro_layer, MACRO_COLOUR, 0)
    for unit, (layer_index, colour) in layers.items():
        add(layer_index, colour, 0)
    for layer_index, colour in zip(hot_layers, HOT_COLOURS):
        add(layer_index, colour, 0, 0x000000)
    add(die_layer, 0x000000, 1, 0x000000)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(10, 10))
    height = int(args.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
    view.save_image(args.image, args.width, height)

    # Overflow by tile
    tiles = collections.Counter()
    for kind, sources, capacity, usage, overflow, x0, y0, x1, y1 in edges:
        tiles[(int(x0 // args.tile * args.tile), int(y0 // args.tile * args.tile), kind)] += overflow
    total = sum(edge[4] for edge in edges)
    print(f"{args.title}overflow {total} tracks on {len(edges)} gcell edges")
    print(f"{'tile x (um)':>12} {'tile y (um)':>12} {'edge':>11} {'tracks':>7}")
    for (x, y, kind), overflow in tiles.most_common(12):
        print(f"{x:>12} {y:>12} {kind:>11} {overflow:>7}")

    # Units of the nets on the overflowing edges, weighted by the edge's overflow
    by_unit = collections.Counter()
    for kind, sources, capacity, usage, overflow, x0, y0, x1, y1 in edges:
        for net in sources:
            by_unit[net_unit(net, nets, labels)] += overflow / max(len(sources), 1)
    print(f"{'unit of net':<24} {'share':>6}")
    for unit, weight in by_unit.most_common():
        print(f"{unit:<24} {100 * weight / max(total, 1):>5.1f}%")

    # Units that the nets on the overflowing edges join, weighted the same way
    pairs = collections.Counter()
    for kind, sources, capacity, usage, overflow, x0, y0, x1, y1 in edges:
        for net in sources:
            joined = sorted({labels.get(member, "other") for member in nets.get(net, [])} - {"other"})
            pairs[" to ".join(joined) if joined else "other"] += overflow / max(len(sources), 1)
    print(f"{'units joined by the net':<40} {'share':>6}")
    for joined, weight in pairs.most_common(12):
        print(f"{joined:<40} {100 * weight / max(total, 1):>5.1f}%")
    print(f"image {args.image}, cells drawn by unit: " +
          ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))


if __name__ == "__main__":
    main()
