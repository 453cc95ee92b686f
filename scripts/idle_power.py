#!/usr/bin/env python3
# ==============================================================================
# idle_power.py: idle against full-load standard-cell power
# ==============================================================================
"""Compare the standard-cell power of the workload's idle window with its full-load window."""

import argparse
import csv
import fnmatch
import json
import os
import sys

DEFAULT_LOAD = "build/signoff/power-load/report.json"
DEFAULT_IDLE = "build/signoff/power-idle/report.json"
LIMIT_PCT = 15.0
MACRO_CELLS = "RM_IHPSG13_*"

# The figures and the instance table are rounded differently
TABLE_TOLERANCE = 0.01


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# One power run
# ------------------------------------------------------------------------------

def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise CheckError(f"{path}: figure {name} missing")
    return float(value)


def instance_table(path, macro_cells):
    cells = 0.0
    macros = 0.0
    rows = 0
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise CheckError(f"{path}: no instance, cell and total_w columns")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unreadable line {reader.line_num}")
            if fnmatch.fnmatchcase(row["cell"], macro_cells):
                macros += watts
            else:
                cells += watts
            rows += 1
    if rows == 0:
        raise CheckError(f"{path}: no instance")
    return cells * 1e3, macros * 1e3


def read_run(path, macro_cells):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: unreadable ({error})")

    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise CheckError(f"{path}: the power check did not run")
    if check.get("status") != "pass":
        raise CheckError(f"{path}: the power check ended as {check.get('status')}")

    total = figure(report, "power_mw", path)
    macros = figure(report, "macro_power_mw", path)
    window = figure(report, "workload_ns", path)
    if total <= 0.0 or macros < 0.0 or macros > total or window <= 0.0:
        raise CheckError(f"{path}: power {total} mW, macros {macros} mW, window {window} ns")
    cells = total - macros

    # The instance table beside the report must agree with the figures
    table = os.path.join(os.path.dirname(path), "power", "instances.tsv")
    if not os.path.isfile(table):
        raise CheckError(f"{table}: missing")
    table_cells, table_macros = instance_table(table, macro_cells)
    if abs(table_cells - cells) > TABLE_TOLERANCE * cells:
        raise CheckError(f"{table}: standard cells {table_cells:.4f} mW, report {cells:.4f} mW")
    if abs(table_macros - macros) > TABLE_TOLERANCE * total:
        raise CheckError(f"{table}: SRAMs {table_macros:.4f} mW, report {macros:.4f} mW")

    notes = [note for note in check.get("notes", []) if "activity is counted" in note]
    return {
        "path": path,
        "total": total,
        "macros": macros,
        "cells": cells,
        "window": window,
        "inputs": report.get("inputs", {}),
        "run": next((item.get("text", "") for item in check.get("items", [])
                     if item.get("name") == "total"), ""),
        "notes": notes,
    }


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(load, idle, limit):
    # Both windows must come from the same layout, constraints and bench
    for name in sorted(set(load["inputs"]) & set(idle["inputs"])):
        if load["inputs"][name] != idle["inputs"][name]:
            raise CheckError(f"{name} differs between {load['path']} and {idle['path']}")

    # A run that ignored its window would report the other window's length
    if load["window"] == idle["window"]:
        raise CheckError(f"both runs cover {load['window']:.0f} ns: the idle window was not applied")

    ratio = 100.0 * idle["cells"] / load["cells"]
    print(f"{'window':<10} {'total mW':>10} {'SRAM mW':>10} {'cells mW':>10} {'length ns':>11}  run")
    for name, run in (("full load", load), ("idle", idle)):
        print(f"{name:<10} {run['total']:10.4f} {run['macros']:10.4f} {run['cells']:10.4f} "
              f"{run['window']:11.0f}  {run['run']}")
        for note in run["notes"]:
            print(f"{'':<10} {note}")
    verdict = "PASSED" if ratio <= limit else "FAILED"
    print(f"IDLE POWER {verdict}: standard cells idle {idle['cells']:.4f} mW, "
          f"full load {load['cells']:.4f} mW, {ratio:.2f} % (limit {limit:.1f} %)")
    return ratio <= limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--load", default=DEFAULT_LOAD, help="report.json of the full-load window")
    parser.add_argument("--idle", default=DEFAULT_IDLE, help="report.json of the idle window")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="may only tighten the limit")
    parser.add_argument("--macro-cells", default=MACRO_CELLS, help="cell name pattern of the SRAM macros")
    args = parser.parse_args()

    if not 0.0 < args.limit_pct <= LIMIT_PCT:
        print(f"IDLE POWER FAILED: limit {args.limit_pct} % is not within the specification's {LIMIT_PCT} %")
        return 1

    try:
        load = read_run(args.load, args.macro_cells)
        idle = read_run(args.idle, args.macro_cells)
        passed = compare(load, idle, args.limit_pct)
    except CheckError as error:
        print(f"IDLE POWER FAILED: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
