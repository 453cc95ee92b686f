#!/usr/bin/env python3
# ==============================================================================
# base_cells.py: placed standard cells of the base layout
# ==============================================================================
"""Print the placed standard-cell count of the base layout from a sign-off run on it."""

import argparse
import hashlib
import json
import os
import sys


class CheckError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def placed_cells(report_path, def_path):
    for path in (report_path, def_path):
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f"{report_path}: unreadable ({error})")

    # The run must have read this very DEF, not an older layout at the same path
    inputs = report.get("inputs", {})
    if def_path not in inputs:
        raise CheckError(f"{report_path}: the run did not read {def_path}")
    if inputs[def_path] != digest(def_path):
        raise CheckError(f"{report_path}: the run read another {def_path}; run the placement check again")

    check = report.get("checks", {}).get("placement")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise CheckError(f"{report_path}: no passed placement check")

    cells = report.get("figures", {}).get("placed_cells")
    if not isinstance(cells, (int, float)) or isinstance(cells, bool) or cells <= 0 or cells != int(cells):
        raise CheckError(f"{report_path}: figure placed_cells is {cells!r}")
    return int(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the placement check")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base, as the run names it")
    args = parser.parse_args()

    try:
        print(placed_cells(args.report, args.def_path))
    except CheckError as error:
        print(f"BASE CELLS FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
