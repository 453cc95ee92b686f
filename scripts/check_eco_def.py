#!/usr/bin/env python3
# ==============================================================================
# check_eco_def.py: ECO layout against its start, by change list
# ==============================================================================
"""Compare an ECO round's DEF with the DEF that it started from.

Every component that the change list does not name must keep its master,
place and orientation, and every special net, pin, row and the die must be
unchanged. Fillers may change only in the free runs of a row where a listed
cell now stands, and every added cell must stand on free sites of the start.
"""

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


FILLER = re.compile(r"^sg13g2_fill_\d+$")


def read_sections(path):
    """Statements of a DEF by section; a statement ends at ';'."""
    sections = defaultdict(list)
    header = []
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not re.search(r"^END DESIGN", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, the file is cut")
    section = None
    pending = []
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (stripped.startswith("END ") or not stripped):
            words = stripped.split()
            if words and section and words[1] == section:
                section = None
            elif words:
                header.append(stripped)
            continue
        pending.append(stripped)
        if not stripped.endswith(";"):
            continue
        statement = " ".join(" ".join(pending)[:-1].split())
        pending = []
        match = re.match(r"^(COMPONENTS|SPECIALNETS|NETS|PINS|BLOCKAGES|VIAS|NONDEFAULTRULES|GROUPS|REGIONS) \d+$",
                         statement)
        if match:
            section = match.group(1)
        elif section:
            sections[section].append(statement)
        else:
            header.append(statement)
    if pending:
        raise CheckError(f"{path}: the last statement has no ';'")
    sections["HEADER"] = header
    return sections


def components(statements, path):
    table = {}
    pattern = re.compile(r"^- (\S+) (\S+)(?: .*?)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements:
        match = pattern.match(statement)
        if not match:
            raise CheckError(f"{path}: component not read: {statement[:100]}")
        name, master, status, x, y, orient = match.groups()
        if name in table:
            raise CheckError(f"{path}: component {name} twice")
        table[name] = (master, status, int(x), int(y), orient)
    return table


def special_nets(statements, path):
    table = {}
    for statement in statements:
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise CheckError(f"{path}: special net not read: {statement[:100]}")
        table[match.group(1)] = statement
    return table


def cell_widths(lef_paths, dbu):
    widths = {}
    for path in lef_paths:
        master = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"{path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                widths[master] = round(float(words[1]) * dbu)
                master = None
    return widths


def read_changes(path):
    listed = defaultdict(set)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("added", "resized", "moved", "removed", "displaced") or len(words) < 2:
            raise CheckError(f"{path}:{number}: line not read: {line}")
        listed[words[0]].add(words[1])
    return listed


def filler_runs(cells, widths):
    """Runs of abutting fillers in each row of the start, as (x0, x1) by row."""
    rows = defaultdict(list)
    for master, status, x, y, orient in cells.values():
        if FILLER.match(master):
            rows[y].append((x, x + widths[master]))
    runs = {}
    for y, spans in rows.items():
        spans.sort()
        merged = []
        for x0, x1 in spans:
            if merged and merged[-1][1] == x0:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        runs[y] = [tuple(span) for span in merged]
    return runs


def check(before_path, after_path, changes_path, lef_paths):
    faults = []
    before = read_sections(before_path)
    after = read_sections(after_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", " ".join(before["HEADER"]))
    if not units:
        raise CheckError(f"{before_path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    widths = cell_widths(lef_paths, dbu)
    listed = read_changes(changes_path)

    # Die, rows, tracks and the other header statements
    strip = lambda statements: [s for s in statements if not s.startswith(("VERSION", "#"))]
    if strip(before["HEADER"]) != strip(after["HEADER"]):
        faults.append("die, rows, tracks or another header statement differ")

    for section in ("PINS", "BLOCKAGES", "REGIONS", "GROUPS"):
        if before[section] != after[section]:
            faults.append(f"section {section} differs")

    old_special = special_nets(before["SPECIALNETS"], before_path)
    new_special = special_nets(after["SPECIALNETS"], after_path)
    if not old_special:
        raise CheckError(f"{before_path}: no special nets")
    for name in sorted(set(old_special) | set(new_special)):
        if old_special.get(name) != new_special.get(name):
            faults.append(f"special net {name} differs")

    old_cells = components(before["COMPONENTS"], before_path)
    new_cells = components(after["COMPONENTS"], after_path)
    missing = {cell[0] for cell in list(old_cells.values()) + list(new_cells.values())} - set(widths)
    if missing:
        raise CheckError(f"no LEF size for {sorted(missing)[:5]}")

    changed = listed["added"] | listed["resized"] | listed["moved"]
    kept = 0
    for name, cell in old_cells.items():
        if FILLER.match(cell[0]):
            continue
        if name not in new_cells:
            if name not in listed["removed"]:
                faults.append(f"{name} removed but not listed")
            continue
        if name in changed:
            continue
        if new_cells[name] != cell:
            faults.append(f"{name} changed from {cell} to {new_cells[name]} but not listed")
        else:
            kept += 1
    for name, cell in new_cells.items():
        if name not in old_cells and not FILLER.match(cell[0]) and name not in listed["added"]:
            faults.append(f"{name} added but not listed")
    for name in listed["added"]:
        if name in old_cells or name not in new_cells:
            faults.append(f"{name} listed as added but {'in the start' if name in old_cells else 'not in the layout'}")
    for name in listed["removed"]:
        if name in new_cells:
            faults.append(f"{name} listed as removed but still placed")

    # Added cells on free sites of the start; fillers change only in the runs
    # that a listed cell now takes
    runs = filler_runs(old_cells, widths)
    opened = defaultdict(set)
    for name in changed:
        if name not in new_cells:
            continue
        master, status, x, y, orient = new_cells[name]
        x1 = x + widths[master]
        hits = [run for run in runs.get(y, []) if run[0] < x1 and x < run[1]]
        opened[y].update(hits)
        if name in listed["added"] and not any(run[0] <= x and x1 <= run[1] for run in hits):
            faults.append(f"added {name} at ({x}, {y}) does not stand on free sites of the start")

    def in_opened(cell):
        master, status, x, y, orient = cell
        x1 = x + widths[master]
        return any(run[0] <= x and x1 <= run[1] for run in opened.get(y, ()))

    old_fill = {(cell[0], cell[2], cell[3], cell[4]) for cell in old_cells.values() if FILLER.match(cell[0])}
    new_fill = {(cell[0], cell[2], cell[3], cell[4]) for cell in new_cells.values() if FILLER.match(cell[0])}
    fill_removed = old_fill - new_fill
    fill_added = new_fill - old_fill
    for master, x, y, orient in sorted(fill_removed | fill_added):
        if not in_opened((master, None, x, y, orient)):
            faults.append(f"filler {master} at ({x}, {y}) changed outside the runs of the listed cells")

    summary = (f"{len(old_cells)} components in the start, {len(new_cells)} in the layout; "
               f"{kept} unlisted cells in place; listed: {len(listed['added'])} added, "
               f"{len(listed['resized'])} resized, {len(listed['moved'])} moved, {len(listed['removed'])} removed; "
               f"fillers: {len(fill_removed)} taken out and {len(fill_added)} put in, in "
               f"{sum(len(spans) for spans in opened.values())} free runs; "
               f"{len(old_special)} special nets compared")
    return summary, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF that the round started from")
    parser.add_argument("--after", required=True, help="DEF of the round")
    parser.add_argument("--changes", required=True, help="the round's changes.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    args = parser.parse_args()
    try:
        summary, faults = check(args.before, args.after, args.changes, args.lef)
    except CheckError as error:
        print(f"ECO DEF CHECK FAILED: {error}")
        return 1
    print(summary)
    for fault in faults[:50]:
        print(f"  {fault}")
    if faults:
        print(f"ECO DEF CHECK FAILED: {len(faults)} differences off the change list")
        return 1
    print("ECO DEF CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
