#!/usr/bin/env python3
# ==============================================================================
# check_read_capture.py: read data straight from macro pins to registers
# ==============================================================================
"""Check that every A_DOUT pin of the calibration macros drives one register input alone."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
BANK_MACRO = re.compile(r"u_cal\.g_bank\[(\d)\]\.u_mem\.u_macro$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def names(text):
    """Net names of a connection, most significant bit first for a bus."""
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",") if name.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist, flat")
    parser.add_argument("--banks", type=int, default=4)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    loads = defaultdict(list)
    outputs = {}
    for cell, instance, body in INSTANCE.findall(text):
        instance = instance.lstrip("\\").strip()
        for pin, connection in CONNECTION.findall(body):
            nets = names(connection)
            if BANK_MACRO.match(instance) and pin == "A_DOUT":
                bank = int(BANK_MACRO.match(instance).group(1))
                for bit, net in enumerate(reversed(nets)):
                    outputs[(bank, bit)] = net
            elif pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net.lstrip("\\").strip()].append((cell, instance, pin))

    faults = []
    if len(outputs) != 64 * args.banks:
        faults.append(f"found {len(outputs)} read-data pins, not {64 * args.banks}")
    for (bank, bit), net in sorted(outputs.items()):
        net = net.lstrip("\\").strip()
        expected = f"u_cal.g_bank[{bank}].data_q[{bit}]"
        on_net = loads.get(net, [])
        if len(on_net) != 1:
            faults.append(f"bank {bank} A_DOUT[{bit}] drives {len(on_net)} inputs: "
                          + ", ".join(f"{inst}/{pin}" for _, inst, pin in on_net[:4]))
        elif not (on_net[0][1].startswith(expected) and on_net[0][2] == "D"):
            faults.append(f"bank {bank} A_DOUT[{bit}] drives {on_net[0][1]}/{on_net[0][2]} ({on_net[0][0]}), "
                          f"not the D input of {expected}")

    for fault in faults[:20]:
        print(f"CHECK READ CAPTURE: {fault}")
    if faults:
        print(f"CHECK READ CAPTURE FAILED: {len(faults)} faults in {args.netlist}")
        sys.exit(1)
    print(f"CHECK READ CAPTURE PASSED: {len(outputs)} read-data pins, each to its capture register alone, "
          f"in {args.netlist}")


if __name__ == "__main__":
    main()
