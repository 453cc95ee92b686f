#!/usr/bin/env python3
# ==============================================================================
# check_spares.py: spare cells tied and unloaded in a netlist
# ==============================================================================
"""Check the spare cells (instances named spare_*) of a routed netlist.

Every output of a spare logic cell or flip-flop must drive nothing: it is
left open, or its net has no other pin and is no port. Every input of such
a spare must be on a net driven by a spare tie cell, and every spare tie
cell must drive spare inputs only. Passes with SPARE CHECK PASSED and exit
0; anything else fails.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"SPARE CHECK FAILED: {error}")
        return 1

    ports = set()
    for match in PORT.finditer(text):
        for name in re.sub(r"\[[^\]]*\]", " ", match.group(2)).replace(",", " ").split():
            if name not in ("wire", "logic", "reg"):
                ports.add(clean(name))

    pins = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        cells[name] = master
        for pin, net in PIN.findall(body):
            net = clean(net)
            if net:
                pins[net].append((name, pin))
    if not cells:
        print(f"SPARE CHECK FAILED: no cells read from {args.netlist}")
        return 1

    spares = {name: master for name, master in cells.items() if name.startswith("spare_")}
    if not spares:
        print("SPARE CHECK FAILED: no spare cells")
        return 1

    drivers = {}
    for net, items in pins.items():
        for name, pin in items:
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(name)

    faults = []
    connected = Counter()
    for net, items in pins.items():
        for name, pin in items:
            if name not in spares:
                continue
            connected[name] += 1
            master = spares[name]
            if master in TIE_CELLS:
                if pin in OUTPUT_PINS:
                    loads = [(other, other_pin) for other, other_pin in items if other != name]
                    live = [f"{other}/{other_pin}" for other, other_pin in loads if not other.startswith("spare_")]
                    if live or net in ports:
                        faults.append(f"tie cell {name} drives {net}, which reaches {', '.join(live) or 'a port'}")
                continue
            if pin in OUTPUT_PINS:
                others = [f"{other}/{other_pin}" for other, other_pin in items if other != name]
                if others or net in ports:
                    faults.append(f"{name}/{pin} drives {net} ({', '.join(others[:3]) or 'a port'})")
            else:
                source = drivers.get(net, [])
                if len(source) != 1 or cells.get(source[0]) not in TIE_CELLS or not source[0].startswith("spare_"):
                    faults.append(f"{name}/{pin} is on {net}, driven by {', '.join(source) or 'nothing'}, "
                                  "not a spare tie cell")

    unconnected = [name for name, master in spares.items() if master not in TIE_CELLS and not connected[name]]
    for name in unconnected:
        faults.append(f"{name} has no tied input")

    kinds = Counter(spares.values())
    groups = {name.split("_")[1] for name in spares}
    print(f"Spare cells: {len(spares)} in {len(groups)} groups; " +
          ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(kinds.items())))
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"SPARE CHECK FAILED: {len(faults)} faults")
        return 1
    print("SPARE CHECK PASSED: every spare output drives nothing and every spare input is on a spare tie net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
