#!/usr/bin/env python3
# ==============================================================================
# floorplan.py: outline of pcp_top from the synthesized area
# ==============================================================================
"""Size the die and core of pcp_top from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def read_lef_sizes(paths):
    """Width and height of each site and macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name and name not in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def count_instances(netlist, sizes):
    """Number of instances of each master in a flat gate-level netlist."""
    counts = {}
    for master, _ in INSTANCE.findall(Path(netlist).read_text()):
        if master in sizes:
            counts[master] = counts.get(master, 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--margin", type=float, required=True, help="least space between core and die in um")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--window-channel", type=float, required=True)
    parser.add_argument("--frozen-core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core size in um fixed at RTL freeze, in place of the one sized here")
    parser.add_argument("--makefile", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    site_width, row_height = sizes[args.site]
    counts = count_instances(args.netlist, sizes)

    # Buffers are left out, because the floorplan step removes the buffer trees
    # of synthesis
    macro_area = 0.0
    cell_area = 0.0
    buffer_area = 0.0
    for master, count in counts.items():
        width, height = sizes[master]
        if master in args.macros:
            macro_area += count * width * height
        elif master.startswith("sg13g2_buf_"):
            buffer_area += count * width * height
        else:
            cell_area += count * width * height
    if not cell_area or not macro_area:
        sys.exit(f"floorplan.py: no cells or no macros found in {args.netlist}")

    # Core at the starting utilization
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    core_width = snap_up(math.sqrt(core_area * args.aspect), site_width)
    core_height = snap_up(core_width / args.aspect, row_height)
    if args.frozen_core:
        core_width, core_height = args.frozen_core

    # Macros as the floorplan stacks them
    line_width, line_height = sizes["RM_IHPSG13_1P_64x64_c2_bm_bist"]
    if "RM_IHPSG13_1P_1024x64_c2_bm_bist" in args.macros:
        # cal1k derivative: one macro a bank, its registers in front of its pins
        bank_width, bank_height = sizes["RM_IHPSG13_1P_1024x64_c2_bm_bist"]
        least_height = (2 * (bank_height + args.bank_channel) + 3 * line_height
                        + args.window_channel + 4 * args.halo)
    else:
        bank_width, bank_height = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"]
        least_height = (2 * (2 * bank_height + args.bank_channel) + 3 * line_height
                        + args.window_channel + 4 * args.halo)
    least_width = 2 * bank_width + 2 * args.halo
    if core_width < max(least_width, line_width) or core_height < least_height:
        sys.exit(f"floorplan.py: core {core_width:.2f} x {core_height:.2f} um is smaller than "
                 f"the macro stacks ({least_width:.2f} x {least_height:.2f} um)")

    # Die with the core on the site grid
    margin_x = snap_up(args.margin, site_width)
    margin_y = snap_up(args.margin, row_height)
    core = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]
    die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)

    def text(box):
        return " ".join(f"{value:.3f}" for value in box)

    Path(args.makefile).parent.mkdir(parents=True, exist_ok=True)
    Path(args.makefile).write_text(
        "# floorplan.mk: outline of pcp_top, written by flow/floorplan.py\n"
        f"export DIE_AREA  = {text(die)}\n"
        f"export CORE_AREA = {text(core)}\n")
    Path(args.json).write_text(json.dumps({
        "netlist": args.netlist,
        "lef": args.lef,
        "cell_area_um2": round(cell_area, 3),
        "buffer_area_um2": round(buffer_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "target_utilization_pct": args.utilization,
        "utilization_pct": round(utilization, 3),
        "aspect": args.aspect,
        "core_um": [round(value, 3) for value in core],
        "die_um": [round(value, 3) for value in die],
        "instances": counts,
    }, indent=2) + "\n")
    print(f"floorplan.py: cells {cell_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2, "
          f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.2f} %")


if __name__ == "__main__":
    main()
