#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: shift simulation through every scan chain
# ==============================================================================
"""Trace the scan chains of a stitched netlist of pcp_top and shift patterns through them."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

DEFAULT_NETLIST = "build/pcp/results/ihp-sg13g2/pcp/base/3_3_place_gp.v"
DEFAULT_OUT = "build/checks/scan_shift"
CELL_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
BENCH = "tests/scan_shift_tb.sv"
CLOCK_GATES = "tests/scan_clock_gate.sv"

CHAINS = 8
CLOCK_PORTS = {"clk": "clk", "s_axi_aclk": "clk_axi"}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_SEQUENTIAL = re.compile(r"sg13g2_(df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
MACRO = re.compile(r"RM_IHPSG13_")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[()\[\]{},;.:=#])
    """, re.X | re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"netlist: cannot read the text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise CheckError(f"netlist: cannot read the text at character {position}")


class Netlist:
    """The top module of a flat gate-level netlist: ports, instances and assigns."""

    def __init__(self, path, top):
        with open(path) as handle:
            self.items = list(tokens(handle.read()))
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []
        self.read_module(top)

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError("netlist: ends inside a statement")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: found {value!r} where {expected!r} belongs")
        self.position += 1
        return kind, value

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def read_module(self, top):
        while True:
            if self.peek()[1] is None:
                raise CheckError(f"netlist: no module {top}")
            if self.take()[1] == "module" and self.take()[1] == top:
                break
        self.skip_to(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output"):
                for bit in self.declared_bits():
                    (self.inputs if word == "input" else self.outputs).add(bit)
            elif word in ("wire", "inout", "supply0", "supply1", "tri"):
                self.skip_to(";")
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"netlist: assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source))
            elif kind in ("name", "escaped"):
                self.instance(word)
            else:
                raise CheckError(f"netlist: unexpected {word!r} in module {top}")

    def declared_bits(self):
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        bits = []
        while True:
            name = self.net_name(self.take()[1])
            if msb is None:
                bits.append(name)
            else:
                step = 1 if lsb >= msb else -1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            if self.take()[1] == ";":
                return bits

    @staticmethod
    def net_name(word):
        return word[1:] if word.startswith("\\") else word

    def expression(self):
        """Bits of a connection, most significant first; None for a constant bit."""
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            width = int(word.split("'")[0]) if "'" in word and word.split("'")[0] else 1
            return [None] * width
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist: unexpected {word!r} in a connection")
        name = self.net_name(word)
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()[1]
            if self.peek()[1] == ":":
                raise CheckError(f"netlist: part select of {name} in a connection")
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell}")
        name = self.net_name(self.take()[1])
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def single(pins, pin, instance):
    bits = pins.get(pin) or [None]
    if len(bits) != 1:
        raise CheckError(f"{instance}: pin {pin} has {len(bits)} bits")
    return bits[0]


def trace_chains(netlist, directions):
    loads = defaultdict(list)
    driver = {}
    aliases = defaultdict(list)
    unknown = set()
    for cell, name, pins in netlist.instances:
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if directions[cell].get(pin) == "output":
                    driver[bit] = (cell, name, pins)
                else:
                    loads[bit].append((cell, name, pins, pin))
    if unknown:
        raise CheckError(f"cells with no Liberty entry: {sorted(unknown)}")
    for target, source in netlist.assigns:
        if source is not None:
            aliases[source].append(target)
            driver[target] = ("assign", source, None)

    scan_outputs = {f"scan_out[{chain}]" for chain in range(CHAINS)}

    def links(net):
        """Scan inputs and ports that a net reaches through buffers, inverters and assigns."""
        flops, ports = [], []
        stack, seen = [(net, 0)], set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                ports.append((current, parity))
            stack.extend((target, parity) for target in aliases[current])
            for cell, name, pins, pin in loads[current]:
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    flops.append((name, parity))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((single(pins, "X", name), parity))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((single(pins, "Y", name), parity ^ 1))
        return flops, ports

    clock_roots = {}

    def clock_root(net):
        path = []
        while net not in clock_roots:
            if net in path:
                clock_roots[net] = f"loop at net {net}"
                break
            path.append(net)
            if net in netlist.inputs:
                root = net
            elif net not in driver:
                root = f"undriven net {net}"
            else:
                cell, name, pins = driver[net]
                if cell == "assign":
                    net = name
                    continue
                if CLOCK_GATE.match(cell):
                    net = single(pins, "CLK", name)
                    continue
                if BUFFER.match(cell) or INVERTER.match(cell):
                    net = single(pins, "A", name)
                    continue
                root = f"{cell} {name}"
            clock_roots[net] = root
            break
        for step in path:
            clock_roots[step] = clock_roots[net]
        return clock_roots[net]

    flops = {name: pins for cell, name, pins in netlist.instances if SCAN_FLOP.match(cell)}
    plain = sorted(name for cell, name, pins in netlist.instances if PLAIN_SEQUENTIAL.match(cell))
    chained = {}
    chains = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in netlist.inputs or port_out not in netlist.outputs:
            raise CheckError(f"chain {chain}: the netlist has no port {port_in} or {port_out}")
        order, parity, net = [], 0, port_in
        while True:
            next_flops, next_ports = links(net)
            if len(next_flops) + len(next_ports) > 1:
                reached = [name for name, _ in next_flops] + [port for port, _ in next_ports]
                raise CheckError(f"chain {chain}: forks after {len(order)} flops at net {net} into {reached[:4]}")
            if next_ports:
                port, step = next_ports[0]
                if port != port_out:
                    raise CheckError(f"chain {chain}: ends at {port} after {len(order)} flops, not at {port_out}")
                parity ^= step
                break
            if not next_flops:
                raise CheckError(f"chain {chain}: breaks off after {len(order)} flops at net {net}")
            flop, step = next_flops[0]
            if flop in chained:
                raise CheckError(f"chain {chain}: reaches {flop} again, already flop {chained[flop][1]} "
                                 f"of chain {chained[flop][0]}")
            chained[flop] = (chain, len(order))
            order.append(flop)
            parity ^= step
            net = single(flops[flop], "Q", flop)
            if net is None:
                raise CheckError(f"chain {chain}: {flop} has no Q net")
        domains = sorted({clock_root(single(flops[flop], "CLK", flop)) for flop in order})
        chains.append({"flops": order, "inverted": parity, "domains": domains})
    unchained = sorted(set(flops) - set(chained))

    # Unused spare flip-flops stand in no chain: named spare_*, with clock,
    # data, scan input and scan enable all on tie cells
    def tied(bit):
        return bit is not None and bit in driver and driver[bit][0] in TIE_CELLS

    spares = [flop for flop in unchained if flop.startswith("spare_")
              and all(tied(single(flops[flop], pin, flop)) for pin in ("CLK", "D", "SCD", "SCE"))]
    unchained = [flop for flop in unchained if flop not in spares]
    return chains, unchained, plain, spares


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s; log in {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}; log in {log}:\n" + "".join("    " + line for line in tail))


def cell_views(out, macros):
    """Port directions of every cell and macro, and simulation models of the cells."""
    sram_libraries = [f"{SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    sram_models = [f"{SRAM_DIR}/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [f"{SRAM_DIR}/verilog/{macro}.v" for macro in macros]
    for path in [CELL_LIBERTY] + sram_libraries + sram_models:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit file {path}")
    reads = " ".join(f"read_liberty -lib {path};" for path in [CELL_LIBERTY] + sram_libraries)
    run(["yosys", "-q", "-p", f"{reads} write_json {out}/directions.json"], f"{out}/directions.log")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {out}/cells.v"],
        f"{out}/cells.log")
    with open(f"{out}/directions.json") as handle:
        modules = json.load(handle)["modules"]
    directions = {cell: {pin: port["direction"] for pin, port in module["ports"].items()}
                  for cell, module in modules.items()}
    return directions, [f"{out}/cells.v"] + sram_models


def modelled_cells(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def simulate(out, netlist_path, models, chains, threads, seed):
    build = f"{out}/obj"
    shutil.rmtree(build, ignore_errors=True)
    sources = models + [os.path.join(ROOT, CLOCK_GATES), netlist_path, os.path.join(ROOT, BENCH)]
    run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "--build-jobs", str(threads), "-CFLAGS", "-O1", "--Mdir", build, "-o", "scan_shift_tb"] + sources,
        f"{out}/build.log", timeout=1200)
    plusargs = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
    plusargs += [f"+inverted{index}={chain['inverted']}" for index, chain in enumerate(chains)]
    log = f"{out}/shift.log"
    run([f"{build}/scan_shift_tb", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs, log,
        timeout=600)
    with open(log) as handle:
        text = handle.read()
    results = {int(chain): (int(flops), int(checked), int(mismatches)) for chain, flops, checked, mismatches in
               re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) mismatches$", text, re.M)}
    return text, results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=DEFAULT_NETLIST, help="stitched netlist (%(default)s)")
    parser.add_argument("--top", default="pcp_top")
    parser.add_argument("--out", default=DEFAULT_OUT, help="build folder (%(default)s)")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs (%(default)s)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state (%(default)s)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"no {tool} on PATH")
        netlist_path = os.path.abspath(os.path.join(ROOT, args.netlist))
        out = os.path.abspath(os.path.join(ROOT, args.out))
        for path in (netlist_path, os.path.join(ROOT, BENCH), os.path.join(ROOT, CLOCK_GATES)):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        os.makedirs(out, exist_ok=True)

        netlist = Netlist(netlist_path, args.top)
        macros = sorted({cell for cell, _, _ in netlist.instances if MACRO.match(cell)})
        directions, models = cell_views(out, macros)
        missing = {cell for cell, _, _ in netlist.instances} - modelled_cells(models + [os.path.join(ROOT, CLOCK_GATES)])
        if missing:
            raise CheckError(f"no simulation model for {sorted(missing)}")
        chains, unchained, plain, spares = trace_chains(netlist, directions)
        traced = time.monotonic()

        print(f"scan_shift: {netlist_path}")
        print(f"{'chain':>5}  {'flops':>6}  {'clock':<22}  {'inverted':<8}")
        for index, chain in enumerate(chains):
            domains = ", ".join(f"{CLOCK_PORTS.get(root, root)} ({root})" if root in CLOCK_PORTS else root
                                for root in chain["domains"])
            print(f"{index:>5}  {len(chain['flops']):>6}  {domains:<22}  {'yes' if chain['inverted'] else 'no':<8}")
        total = sum(len(chain["flops"]) for chain in chains)
        print(f"traced {total} scan flops in {CHAINS} chains in {traced - start:.1f} s")
        if spares:
            print(f"left out {len(spares)} unused spare flops, tied and in no chain")
        if unchained or plain:
            raise CheckError(f"{len(unchained)} scan flops in no chain (such as {unchained[:3]}) and "
                             f"{len(plain)} flops or latches without scan (such as {plain[:3]})")

        text, results = simulate(out, netlist_path, models, chains, args.threads, args.seed)
        finished = time.monotonic()
        for line in text.splitlines():
            if line.startswith("Mismatch"):
                print(line)
        faults = []
        for index, chain in enumerate(chains):
            if index not in results:
                faults.append(f"chain {index}: no result in the simulation log")
                continue
            flops, checked, mismatches = results[index]
            print(f"chain {index}: {flops} flops, {checked} bits checked, {mismatches} mismatches")
            if flops != len(chain["flops"]) or checked == 0 or mismatches:
                faults.append(f"chain {index}: {mismatches} of {checked} bits differ")
        if faults or "with no mismatch" not in text:
            raise CheckError("; ".join(faults) or "the simulation did not finish its shift")
        print(f"SCAN SHIFT PASSED: chains 0-{CHAINS - 1}, {total} flops, traced in {traced - start:.1f} s, "
              f"built and shifted in {finished - traced:.1f} s")
        return 0
    except CheckError as error:
        print(f"SCAN SHIFT FAILED after {time.monotonic() - start:.1f} s: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
