#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py: layer-by-layer comparison of two GDS layouts
# ==============================================================================
"""Compare the top cells of two GDS files layer by layer.

Each layer's shapes of the top cell are compared as a multiset of exact
polygons, and the top cell's instances as a multiset of cell name and
transformation. The table gives each layer's shapes in both files and how
many are only in one of them; the cells placed below the top are compared
by name, so a changed library cell is caught as well. With --metal-only the
comparison fails unless every difference lies on Metal1 to Metal5 or Via1 to
Via4 and the instances are the same, as a metal-only change requires. Runs
in a Python with the klayout module.
"""

import argparse
import sys
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    print("GDS LAYERS FAILED: no klayout module in this Python")
    sys.exit(1)


# Names of the kit's routing layers, for the table
LAYER_NAMES = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2", 19: "Via1", 29: "Via2", 49: "Via3",
               66: "Via4", 125: "TopVia1", 133: "TopVia2", 189: "prBoundary"}


# Layers that a metal-only change may alter: Metal1 to Metal5, Via1 to Via4
METAL_ONLY_LAYERS = {8, 10, 30, 50, 67, 19, 29, 49, 66}


def layer_label(layer, datatype):
    return f"{LAYER_NAMES.get(layer, '')} {layer}/{datatype}".strip()


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"GDS LAYERS FAILED: {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"GDS LAYERS FAILED: {path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = Counter()
        for shape in top.shapes(index).each():
            if shape.is_text():
                counter[("text", str(shape.text))] += 1
            else:
                counter[("polygon", str(shape.polygon))] += 1
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    return shapes


def instances(layout, top):
    counter = Counter()
    for instance in top.each_inst():
        counter[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return counter


def cell_contents(layout, top):
    """Shapes of every cell below the top, by cell name."""
    contents = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        counter = Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                counter[(info.layer, info.datatype, str(shape.polygon) if not shape.is_text() else str(shape.text))] += 1
        contents[cell.name] = counter
    return contents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--table", help="write the table here as well")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any difference off Metal1 to Metal5 and Via1 to Via4, or in the instances")
    args = parser.parse_args()

    old_layout, old_top = read(args.before)
    new_layout, new_top = read(args.after)
    old_shapes = layer_shapes(old_layout, old_top)
    new_shapes = layer_shapes(new_layout, new_top)
    if not old_shapes:
        print(f"GDS LAYERS FAILED: {args.before}: no shapes in the top cell")
        return 1

    lines = []
    header = f"{'Layer':<18} {'Shapes before':>14} {'Shapes after':>13} {'Only before':>12} {'Only after':>11}"
    lines += [header, "-" * len(header)]
    changed_layers = []
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        old = old_shapes.get(layer, Counter())
        new = new_shapes.get(layer, Counter())
        only_old = sum((old - new).values())
        only_new = sum((new - old).values())
        if only_old or only_new:
            changed_layers.append(layer)
        lines.append(f"{layer_label(*layer):<18} {sum(old.values()):>14} {sum(new.values()):>13} "
                     f"{only_old:>12} {only_new:>11}")

    old_instances = instances(old_layout, old_top)
    new_instances = instances(new_layout, new_top)
    removed = old_instances - new_instances
    added = new_instances - old_instances
    lines.append("")
    lines.append(f"Instances: {sum(old_instances.values())} before, {sum(new_instances.values())} after, "
                 f"{sum(removed.values())} only before, {sum(added.values())} only after")
    for label, counter in (("only before", removed), ("only after", added)):
        by_cell = Counter()
        for (name, trans), count in counter.items():
            by_cell[name] += count
        if by_cell:
            lines.append(f"  {label}: " + ", ".join(f"{name} {count}" for name, count in sorted(by_cell.items())))

    old_cells = cell_contents(old_layout, old_top)
    new_cells = cell_contents(new_layout, new_top)
    redrawn = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    lines.append(f"Cells below the top: {len(old_cells)} before, {len(new_cells)} after, "
                 f"{len(redrawn)} drawn differently{': ' + ', '.join(redrawn[:10]) if redrawn else ''}")
    lines.append("Layers changed: " + (", ".join(layer_label(*layer) for layer in changed_layers)
                                        if changed_layers else "none"))

    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")
    if redrawn:
        print("GDS LAYERS FAILED: library or macro cells are drawn differently")
        return 1
    if args.metal_only:
        # The router's vias are cells of their own; an instance may differ
        # only if its cell is drawn on the metal and via layers alone
        def metal_cell(layout, name):
            cell = layout.cell(name)
            layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                      if not cell.bbox_per_layer(index).empty()}
            return bool(layers) and layers <= METAL_ONLY_LAYERS

        held = [layer for layer in changed_layers if layer[0] not in METAL_ONLY_LAYERS]
        cells_differ = sorted({name for name, _ in removed if not metal_cell(old_layout, name)} |
                              {name for name, _ in added if not metal_cell(new_layout, name)})
        count = sum(count for (name, _), count in (removed + added).items() if name in cells_differ)
        if held or cells_differ:
            print("GDS LAYERS FAILED: not a metal-only change: " +
                  ", ".join([layer_label(*layer) for layer in held] +
                            ([f"{count} instances of {', '.join(cells_differ[:5])} differ"] if cells_differ else [])))
            return 1
        print("GDS LAYERS COMPARED: metal-only, differences on Metal1 to Metal5 and Via1 to Via4 alone, "
              "in shapes and in via cells")
        return 0
    print("GDS LAYERS COMPARED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
