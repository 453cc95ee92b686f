#!/usr/bin/env python3
"""Port wires of the 120 MHz revision's round 1: the rule and the table.

rule   Derives the longest port wire that a hand-off timing view may lump
       into its pin, from a revision's agreement figures (block and view
       tables of `make handoff-agreement`, slow and fast corners), the slow
       corner's SPEF of the same layout, and the port wires of that layout
       (eco/report_port_wires.tcl). The view's error on a port, the largest
       of its four compared figures, is bounded as k * R * C of the port's
       net; k is the largest ratio among ports whose R * C is at least
       --min-rc-ps, where the wire's share stands above the view's other
       errors. R * C is bounded as rc * L**2, rc being the largest ratio
       among ports of at least --min-length-um. The rule is the length at
       which k * rc * L**2 reaches --error-ps, rounded down to 10 um.

table  Lists each port whose wire before the round exceeds the rule, with
       its wire before and after, and fails if any port's wire after the
       round exceeds the rule, or if a port is in one listing only.

limit  Lists the longest port wires of one layout, and fails if any
       exceeds the rule.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def fail(message):
    print(f"PORT WIRES FAILED: {message}")
    sys.exit(1)


def read_wires(path):
    wires = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:3] != ["port", "direction", "wire_um"]:
        fail(f"{path} has no port wire header")
    for row in rows[1:]:
        if len(row) != 5:
            fail(f"{path}: cannot read the line {row}")
        try:
            wires[row[0]] = {"direction": row[1], "wire_um": float(row[2]), "cells": row[3],
                             "buffered_um": None if row[4] == "-" else float(row[4])}
        except ValueError:
            fail(f"{path}: cannot read the line {row}")
    if not wires:
        fail(f"{path} lists no port")
    return wires


def read_spef(path, nets):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets, in the
    file's units, which sign-off scales to the corner (*C_UNIT 1.12 PF)."""
    names, values = {}, {}
    section, current = None, None
    cap_scale, res_scale = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                scales = {"PF": 1000.0, "FF": 1.0}
                if len(unit) != 3 or unit[2] not in scales:
                    fail(f"{path}: cannot read the capacitance unit {' '.join(unit[1:])}")
                cap_scale = float(unit[1]) * scales[unit[2]]
            elif line.startswith("*R_UNIT"):
                unit = line.split()
                scales = {"OHM": 1.0, "KOHM": 1000.0}
                if len(unit) != 3 or unit[2] not in scales:
                    fail(f"{path}: cannot read the resistance unit {' '.join(unit[1:])}")
                res_scale = float(unit[1]) * scales[unit[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                current = name if name in nets else None
                if current:
                    if cap_scale is None or res_scale is None:
                        fail(f"{path}: no *C_UNIT or *R_UNIT ahead of the nets")
                    values[current] = [float(cap) * cap_scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, current = None, None
            elif section == "res" and current:
                fields = line.split()
                if len(fields) == 4:
                    values[current][1] += float(fields[3]) * res_scale
    missing = sorted(set(nets) - set(values))
    if missing:
        fail(f"{path} has no net for the ports {', '.join(missing[:5])}")
    return values


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["status"] == "timed":
                figures[(row["port"], row["side"])] = float(row["figure_ns"])
    if not figures:
        fail(f"{path} has no timed port")
    return figures


def rule(args):
    wires = read_wires(args.wires)
    errors = defaultdict(float)
    for corner in CORNERS:
        block = read_figures(f"{args.agreement}/block_{corner}.tsv")
        view = read_figures(f"{args.agreement}/view_{corner}.tsv")
        for key, figure in block.items():
            if key in view:
                errors[key[0]] = max(errors[key[0]], abs(view[key] - figure) * 1000.0)
    ports = sorted(port for port in errors if port in wires)
    if not ports:
        fail("no port is in both the agreement tables and the wire listing")
    parasitics = read_spef(args.spef, ports)
    k, k_port, rc, rc_port = 0.0, None, 0.0, None
    print(f"{'port':18s} {'wire_um':>8s} {'C_fF':>7s} {'R_ohm':>7s} {'RC_ps':>7s} {'error_ps':>8s}")
    for port in sorted(ports, key=lambda name: -wires[name]["wire_um"]):
        cap, res = parasitics[port]
        product = cap * res / 1000.0
        length = wires[port]["wire_um"]
        if product >= args.min_rc_ps and errors[port] / product > k:
            k, k_port = errors[port] / product, port
        if length >= args.min_length_um and product / length ** 2 > rc:
            rc, rc_port = product / length ** 2, port
        if length >= args.min_length_um:
            print(f"{port:18s} {length:8.1f} {cap:7.1f} {res:7.1f} {product:7.2f} {errors[port]:8.1f}")
    if k_port is None or rc_port is None:
        fail("no port meets the bounds of the fit")
    length = math.sqrt(args.error_ps / (k * rc))
    print(f"\nk  = {k:.3f} (error / R*C, {k_port}; {len(ports)} ports)")
    print(f"rc = {rc:.3e} ps/um2 (R*C / length**2, {rc_port})")
    print(f"rule: {args.error_ps} ps at {length:.1f} um; ports over {math.floor(length / 10) * 10} um are buffered")


def table(args):
    before = read_wires(args.before)
    after = read_wires(args.after)
    if set(before) != set(after):
        fail(f"ports in one listing only: {', '.join(sorted(set(before) ^ set(after))[:5])}")
    selected = sorted((port for port in before if before[port]["wire_um"] > args.max_um),
                      key=lambda name: -before[name]["wire_um"])
    over = [port for port in after if after[port]["wire_um"] > args.max_um]
    width = max([len(port) for port in selected] + [4])
    rule_line = "=" * width + "  =========  ===========  ==========  ============="
    print(rule_line)
    print(f"{'Port':{width}s}  Direction  Before (um)  After (um)  Buffered (um)")
    print(rule_line)
    for port in selected:
        buffered = after[port]["buffered_um"]
        print(f"{port:{width}s}  {before[port]['direction']:9s}  {before[port]['wire_um']:11.1f}  "
              f"{after[port]['wire_um']:10.1f}  {'-' if buffered is None else f'{buffered:.1f}':>13s}")
    print(rule_line)
    longest = max(after.values(), key=lambda entry: entry["wire_um"])["wire_um"]
    print(f"\n{len(before)} ports; {len(selected)} over {args.max_um:g} um before; "
          f"longest after: {longest:.1f} um")
    if over:
        fail(f"{len(over)} ports over {args.max_um:g} um after the round: {', '.join(sorted(over)[:5])}")
    print(f"PORT WIRES PASSED: no port wire over {args.max_um:g} um")


def limit(args):
    wires = read_wires(args.wires)
    longest = sorted(wires, key=lambda name: -wires[name]["wire_um"])
    print(f"{len(wires)} ports; the longest wires:")
    for port in longest[:args.show]:
        print(f"  {port:18s} {wires[port]['direction']:6s} {wires[port]['wire_um']:8.1f} um")
    over = [port for port in longest if wires[port]["wire_um"] > args.max_um]
    if over:
        fail(f"{len(over)} ports over {args.max_um:g} um: {', '.join(over[:5])}")
    print(f"PORT WIRES PASSED: no port wire over {args.max_um:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("rule")
    derive.add_argument("--agreement", required=True)
    derive.add_argument("--spef", required=True)
    derive.add_argument("--wires", required=True)
    derive.add_argument("--error-ps", type=float, default=5.0)
    derive.add_argument("--min-rc-ps", type=float, default=15.0)
    derive.add_argument("--min-length-um", type=float, default=100.0)
    listing = commands.add_parser("table")
    listing.add_argument("--before", required=True)
    listing.add_argument("--after", required=True)
    listing.add_argument("--max-um", type=float, required=True)
    single = commands.add_parser("limit")
    single.add_argument("--wires", required=True)
    single.add_argument("--max-um", type=float, required=True)
    single.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    {"rule": rule, "table": table, "limit": limit}[args.command](args)


if __name__ == "__main__":
    main()
