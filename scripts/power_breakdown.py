#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: where standard-cell power goes in a routed layout
# ==============================================================================
"""Break a sign-off power run down by cell group, unit, drive, net class and instance."""

import argparse
import csv
import fnmatch
import glob
import json
import os
import re
import sys
from collections import Counter

LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
MACRO_LEF = "platforms/ihp-sg13g2/lef/{cell}.lef"
SPEF = "parasitics/typ_1p20V_25C.spef"
MACRO_CELLS = "RM_IHPSG13_*"
PHYSICAL_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antenna*", "*tapcell*")
CLOCK_PORTS = ("clk", "s_axi_aclk")
REFERENCE_REGISTER = "sg13g2_sdfrbpq_1"
REGISTER_DATA_PINS = ("D",)
SIZES = ("1", "2", "4", "8", "16")
TOP_INSTANCES = 20

# Names that the layout steps give the cells they add
REPAIR_NAMES = re.compile(r"^(rebuffer|split|fanout|remap|wire|max_[a-z]+|load_slew)\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
PORT_NAMES = re.compile(r"^(input|output|port_buffer|scan_in_buffer|scan_out_buffer|eco\d+_port)\d+$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clk_axi_delay)")

# The report's figures and the instance table agree to the last digit
SUM_TOLERANCE_MW = 0.001

GROUPS = (
    ("clock_root",     "clock root (port to first branch)"),
    ("clock_tree",     "clock tree buffers and inverters"),
    ("clock_gates",    "clock gates"),
    ("registers",      "registers"),
    ("combinational",  "combinational logic"),
    ("ties",           "tie cells"),
    ("repair_buffers", "timing-repair buffers, inverters"),
    ("repair_logic",   "timing-repair remapped logic"),
    ("hold",           "hold buffers"),
    ("port_buffers",   "port buffers"),
    ("macros",         "macros"),
    ("physical",       "fill, tap and antenna"),
)
CLOCK_GROUPS = ("clock_root", "clock_tree", "clock_gates")
LOGIC_GROUPS = ("combinational", "ties", "repair_buffers", "repair_logic", "hold")

SIZE_CLASSES = (
    ("timing repair",              ("repair_buffers", "repair_logic")),
    ("hold cells",                 ("hold",)),
    ("port buffers",               ("port_buffers",)),
    ("clock tree buffers, gates",  CLOCK_GROUPS),
    ("registers",                  ("registers",)),
    ("combinational",              ("combinational",)),
)

NET_CLASSES = (
    ("clock",         "clock tree nets"),
    ("registers",     "register outputs"),
    ("combinational", "combinational and tie outputs"),
    ("repair",        "timing-repair outputs"),
    ("hold",          "hold buffer outputs"),
    ("port_buffers",  "port buffer outputs"),
    ("ports",         "input ports"),
    ("macros",        "macro outputs"),
)
NET_CLASS_OF_GROUP = {
    "clock_root": "clock", "clock_tree": "clock", "clock_gates": "clock",
    "registers": "registers", "combinational": "combinational", "ties": "combinational",
    "repair_buffers": "repair", "repair_logic": "repair", "hold": "hold",
    "port_buffers": "port_buffers", "macros": "macros",
}

RULES = (
    ("name",            "hierarchical name"),
    ("group",           "group (port buffers, clock network, fill)"),
    ("forward_single",  "forward to data pins, one unit"),
    ("forward_majority", "forward to data pins, majority"),
    ("forward_control", "forward to scan and reset pins, majority"),
    ("backward",        "backward to driving registers, majority"),
    ("unattributed",    "unattributed"),
)
UNIT_PORTS = "port buffers"
UNIT_CLOCK = "clock network"
UNIT_PHYSICAL = "fill, tap and antenna"
UNIT_NONE = "unattributed"


class CheckError(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    return path


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

LIBERTY_STATEMENT = re.compile(r"""\s*(?:
      (?P<attribute>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;"{}\n]*?)[ \t]*(?:;|\n)
    | (?P<group>[\w.]+)\s*\((?P<arguments>[^)]*)\)\s*\{
    | (?P<complex>[\w.]+)\s*\((?P<items>[^)]*)\)\s*;
    | (?P<close>\})
    )""", re.X)


def liberty_tree(path):
    with open(require(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")

    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}: cannot read the statement after line {line}")
            break
        position = match.end()
        if match.group("attribute"):
            stack[-1]["attributes"][match.group("attribute")] = match.group("value").strip('"')
        elif match.group("group"):
            group = {"type": match.group("group"), "name": match.group("arguments").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1]["attributes"][match.group("complex")] = match.group("items")
        else:
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open (truncated?)")
    return root


def base_pin(pin):
    return pin.split("[", 1)[0]


def pin_view(group):
    attributes = group["attributes"]
    try:
        capacitance = float(attributes.get("capacitance", 0.0))
    except ValueError:
        capacitance = 0.0
    return {
        "direction": attributes.get("direction", ""),
        "capacitance": capacitance,
        "clock": attributes.get("clock") == "true" or "clock_gate_clock_pin" in attributes,
        "enable": "clock_gate_enable_pin" in attributes,
        "function": attributes.get("function", ""),
    }


def read_liberty(path, cells):
    root = liberty_tree(path)
    voltage = None
    for library in (group for group in root["groups"] if group["type"] == "library"):
        voltage = float(library["attributes"].get("nom_voltage", 0.0)) or voltage
        for cell in (group for group in library["groups"] if group["type"] == "cell"):
            pins = {}
            for group in cell["groups"]:
                if group["type"] == "pin":
                    pins[group["name"]] = pin_view(group)
                elif group["type"] == "bus":
                    bus = pin_view(group)
                    members = [pin_view(member) for member in group["groups"] if member["type"] == "pin"]
                    if not bus["direction"] and members:
                        bus["direction"] = members[0]["direction"]
                    if not bus["capacitance"] and members:
                        bus["capacitance"] = members[0]["capacitance"]
                    pins[group["name"]] = bus
            inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
            outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
            function = pins[outputs[0]]["function"].replace("(", "").replace(")", "") if len(outputs) == 1 else ""
            if "clock_gating_integrated_cell" in cell["attributes"]:
                kind = "clock_gate"
            elif any(group["type"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")
                     for group in cell["groups"]):
                kind = "register"
            elif not inputs and outputs and all(pins[name]["function"] in ("0", "1") for name in outputs):
                kind = "tie"
            elif len(inputs) == 1 and function == inputs[0]:
                kind = "buffer"
            elif len(inputs) == 1 and function == "!" + inputs[0]:
                kind = "inverter"
            else:
                kind = "logic"
            cells[cell["name"]] = {"pins": pins, "kind": kind, "tree": cell}
    if voltage is None:
        raise CheckError(f"{path}: no library")
    return voltage


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(require(path)) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"] and len(fields) == 2:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    if len(fields) < 4 or fields[2] != "BY":
                        raise CheckError(f"{path}: cannot read {line.strip()}")
                    sizes[name] = float(fields[1]) * float(fields[3])
                    name = None
    return sizes


def clock_energy(cells):
    """Energy of one clock cycle (rise and fall) at the clock pin of the reference register,
    with D equal to Q so that the output does not change, in fJ at each input slew."""
    cell = cells.get(REFERENCE_REGISTER)
    if cell is None:
        raise CheckError(f"no {REFERENCE_REGISTER} in the Liberty")
    clock = next((group for group in cell["tree"]["groups"]
                  if group["type"] == "pin" and group["name"] == "CLK"), None)
    if clock is None:
        raise CheckError(f"{REFERENCE_REGISTER} has no CLK pin")

    tables = []
    for power in (group for group in clock["groups"] if group["type"] == "internal_power"):
        terms = {name: not negated for negated, name in
                 re.findall(r"(!?)\s*(\w+)", power["attributes"].get("when", ""))}
        if terms.get("RESET_B") and terms.get("SCE") is False and "D" in terms and terms.get("D") == terms.get("Q"):
            edges = {}
            for edge in power["groups"]:
                slews = [float(value) for value in re.findall(r"[-\d.eE]+", edge["attributes"].get("index_1", ""))]
                values = [float(value) for value in re.findall(r"[-\d.eE]+", edge["attributes"].get("values", ""))]
                edges[edge["type"]] = (slews, values)
            if set(edges) != {"rise_power", "fall_power"}:
                raise CheckError(f"{REFERENCE_REGISTER} CLK: {power['attributes'].get('when')} lacks a rise or fall table")
            tables.append(edges)
    if len(tables) != 2:
        raise CheckError(f"{REFERENCE_REGISTER} CLK: {len(tables)} tables with D equal to Q, expected 2")

    slews = tables[0]["rise_power"][0]
    energies = []
    for index, slew in enumerate(slews):
        total = 0.0
        for table in tables:
            for edge in ("rise_power", "fall_power"):
                edge_slews, values = table[edge]
                if edge_slews != slews or len(values) != len(slews):
                    raise CheckError(f"{REFERENCE_REGISTER} CLK: tables on different slews")
                total += values[index]
        energies.append((slew, 1000.0 * total / len(tables)))
    return energies


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                           r"|(\d+)|([()\[\]{},;.:]))", re.S)


def verilog_tokens(path):
    with open(require(path)) as source:
        text = source.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(match.group(2)[1:])
        else:
            tokens.append(match.group(0).strip())
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}: cannot read line {line}")
    return tokens


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.names, self.cells, self.inputs, self.outputs = [], [], [], []
        self.index = {}
        self.net_index = {}
        self.net_names = []
        self.driver, self.loads = [], []
        self.ports = {}
        self.ranges = {}
        self.parse(verilog_tokens(path), cells)

    def net(self, name):
        number = self.net_index.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_index[name] = number
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return number

    def parse(self, tokens, cells):
        position = 0

        def peek():
            if position >= len(tokens):
                raise CheckError(f"{self.path}: ends before endmodule (truncated?)")
            return tokens[position]

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token != expected:
                raise CheckError(f"{self.path}: '{expected}' expected at '{token}' (token {position})")
            position += 1
            return token

        def bit_range():
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            return high, low

        def expand(name, high, low):
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression():
            if peek() == "{":
                take("{")
                items = expression()
                while peek() == ",":
                    take(",")
                    items += expression()
                take("}")
                return items
            token = take()
            if "'" in token:
                return [None] * int(token.split("'")[0])
            if peek() == "[":
                return expand(token, *bit_range())
            if token in self.ranges:
                return expand(token, *self.ranges[token])
            return [token]

        take("module")
        take()
        take("(")
        while take() != ")":
            pass
        take(";")

        declarations = []
        instances = []
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = bit_range() if peek() == "[" else None
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if keyword != "wire":
                        declarations.append((keyword, name, span))
                continue
            if keyword == "assign":
                raise CheckError(f"{self.path}: assign statements are not read")
            name = take()
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                nets = expression() if peek() != ")" else []
                take(")")
                connections.append((pin, nets))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((keyword, name, connections))

        for direction, name, span in declarations:
            for bit in (expand(name, *span) if span else [name]):
                self.ports[bit] = direction
                number = self.net(bit)
                if direction == "input":
                    self.driver[number] = (-1, bit)
                else:
                    self.loads[number].append((-1, bit))

        for cell, name, connections in instances:
            view = cells.get(cell)
            if view is None:
                raise CheckError(f"{self.path}: no Liberty view of {cell} ({name})")
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
            self.cells.append(cell)
            inputs, outputs = [], []
            for pin, nets in connections:
                pin_view = view["pins"].get(pin)
                if pin_view is None:
                    raise CheckError(f"{self.path}: {cell} has no pin {pin} ({name})")
                for bit, net_name in enumerate(nets):
                    if net_name is None:
                        continue
                    net = self.net(net_name)
                    bit_pin = f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin
                    if pin_view["direction"] == "output":
                        if self.driver[net] is not None:
                            raise CheckError(f"{self.path}: net {net_name} has two drivers")
                        self.driver[net] = (number, bit_pin)
                        outputs.append((bit_pin, net))
                    else:
                        self.loads[net].append((number, bit_pin))
                        inputs.append((bit_pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)


# ------------------------------------------------------------------------------
# Parasitics, activity and power
# ------------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance of each net in pF, which holds no pin capacitance (PIN_CAP NONE)."""
    names, capacitance = {}, {}
    scale, pin_cap_none = None, False
    current, body, ports = None, False, False
    with open(require(path)) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or current is not None or scale is None:
                    raise CheckError(f"{path}: cannot read line {number}")
                try:
                    value = float(fields[2]) * scale
                except ValueError:
                    raise CheckError(f"{path}: cannot read line {number}")
                current = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[current] = value
                body = True
            elif line.startswith("*END"):
                if current is None:
                    raise CheckError(f"{path}: *END outside a net at line {number}")
                current = None
            elif current is not None or not line.strip():
                continue
            elif body:
                raise CheckError(f"{path}: cannot read line {number}")
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(fields) != 3 or fields[2] not in units:
                    raise CheckError(f"{path}: cannot read the capacitance unit at line {number}")
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith("*DESIGN_FLOW"):
                pin_cap_none = '"PIN_CAP NONE"' in line
            elif re.match(r"^\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*PORTS"):
                ports = True
            elif ports and re.match(r"^\S+\s+[IOB]\b", line):
                continue
            elif not line.startswith("*"):
                raise CheckError(f"{path}: cannot read line {number}")
    if current is not None:
        raise CheckError(f"{path}: net {current} has no *END (truncated?)")
    if not pin_cap_none:
        raise CheckError(f"{path}: no PIN_CAP NONE, so net totals would hold pin capacitance")
    if not capacitance:
        raise CheckError(f"{path}: no net")
    return capacitance


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transitions per second of each pin (instance.pin) and port."""
    density = {}
    with open(require(path)) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("foreach"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}: cannot read line {number}")
            try:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path}: cannot read line {number}")
        else:
            raise CheckError(f"{path}: ends before the annotation commands (truncated?)")
    if not density:
        raise CheckError(f"{path}: no activity")
    return density


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    rows = []
    with open(require(path), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != POWER_COLUMNS:
            raise CheckError(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
        for row in reader:
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"{path}: cannot read line {reader.line_num}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                raise CheckError(f"{path}: cannot read line {reader.line_num}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise CheckError(f"{path}: line {reader.line_num} does not add up to its total")
            rows.append((row[0], row[1], internal, switching, leakage, total))
    if not rows:
        raise CheckError(f"{path}: no instance")
    return rows


def read_report(path):
    with open(require(path)) as source:
        try:
            report = json.load(source)
        except ValueError as error:
            raise CheckError(f"{path}: unreadable ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise CheckError(f"{path}: the power check did not pass")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CheckError(f"{path}: figure {name} missing")
        figures[name] = float(value)
    return report.get("name", "?"), figures


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def trace_clocks(netlist, cells):
    """Cells of the clock network, found from the clock ports through buffers,
    inverters and clock gates, and the sinks that the trace ends on."""
    group, domain = {}, {}
    sinks = Counter()
    others = []
    for port in CLOCK_PORTS:
        net = netlist.net_index.get(port)
        if net is None or netlist.driver[net] != (-1, port):
            raise CheckError(f"{netlist.path}: no clock input {port}")

        # Root: the single-load chain from the port to the first branch
        root = True
        frontier = [net]
        while frontier:
            net = frontier.pop()
            loads = netlist.loads[net]
            root = root and len(loads) == 1
            for number, pin in loads:
                if number < 0:
                    others.append(f"port {pin}")
                    continue
                view = cells[netlist.cells[number]]
                kind = view["kind"]
                if kind in ("buffer", "inverter"):
                    step = "clock_root" if root else "clock_tree"
                elif kind == "clock_gate" and view["pins"][base_pin(pin)]["clock"]:
                    step = "clock_gates"
                elif kind == "register" and view["pins"][base_pin(pin)]["clock"]:
                    sinks["register clock pins"] += 1
                    domain[number] = port
                    continue
                elif fnmatch.fnmatchcase(netlist.cells[number], MACRO_CELLS) and "CLK" in pin:
                    sinks["macro clock pins"] += 1
                    continue
                else:
                    others.append(f"{netlist.names[number]}/{pin}")
                    continue
                if number in group:
                    continue
                group[number] = step
                if step == "clock_gates":
                    root = False
                frontier += [out for _, out in netlist.outputs[number]]
    return group, domain, sinks, others


def group_of(name, cell, kind, clock_step):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL_CELLS):
        return "physical"
    if fnmatch.fnmatchcase(cell, MACRO_CELLS):
        return "macros"
    if clock_step:
        return clock_step
    if kind == "clock_gate":
        return "clock_gates"
    if PORT_NAMES.match(name):
        return "port_buffers"
    if HOLD_NAMES.match(name):
        return "hold"
    if REPAIR_NAMES.match(name):
        return "repair_buffers" if kind in ("buffer", "inverter") else "repair_logic"
    if kind == "register":
        return "registers"
    if kind == "tie":
        return "ties"
    return "combinational"


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

UNIT_PATTERN = re.compile(r"^(u_cal\.g_bank\[\d+\]|g_lane\[\d+\]\.u_lane)\.")
UNIT_ORDER = ("u_slot", "u_input", "u_cal", "u_cal.g_bank", "u_pileup", "u_window", "g_lane", "u_output",
              "u_regs", "u_axi", "u_rst_core", "u_rst_axi", UNIT_PORTS, UNIT_CLOCK, UNIT_PHYSICAL, UNIT_NONE)


def unit_of_name(name):
    if "." not in name:
        return None
    match = UNIT_PATTERN.match(name)
    return match.group(1) if match else name.split(".", 1)[0]


def unit_key(unit):
    stem = re.sub(r"\[\d+\].*", "", unit)
    index = [int(value) for value in re.findall(r"\[(\d+)\]", unit)]
    order = UNIT_ORDER.index(stem) if stem in UNIT_ORDER else len(UNIT_ORDER) - 4
    return (order, index, unit)


def unit_label(unit):
    return "u_cal (common)" if unit == "u_cal" else unit


def vote(endpoints):
    counts = Counter(endpoints.values())
    return min(counts, key=lambda unit: (-counts[unit], unit_key(unit))), len(counts)


def attribute(netlist, cells, group):
    """Unit of each cell: by its name where it has one, else by the named cells that its
    output reaches through unnamed logic (data pins first, then scan and reset pins),
    else by the named cells that drive it, each time the unit with most such cells."""
    count = len(netlist.names)
    named = [unit_of_name(name) for name in netlist.names]
    traversable = [named[number] is None and group[number] in LOGIC_GROUPS for number in range(count)]

    def data_pin(number, pin):
        view = cells[netlist.cells[number]]
        if view["kind"] == "register":
            return pin in REGISTER_DATA_PINS
        if view["kind"] == "clock_gate":
            return view["pins"][base_pin(pin)]["enable"]
        return not view["pins"][base_pin(pin)]["clock"] and "CLK" not in pin

    # Scan data and reset nets cross units, so their pins only decide where no data pin is reached
    def forward(start):
        data, control = {}, {}
        seen = {start}
        stack = [start]
        while stack:
            number = stack.pop()
            for _, net in netlist.outputs[number]:
                for load, pin in netlist.loads[net]:
                    if load < 0:
                        continue
                    if named[load] is not None:
                        (data if data_pin(load, pin) else control)[load] = named[load]
                    elif traversable[load] and load not in seen:
                        seen.add(load)
                        stack.append(load)
        return data, control

    def backward(start):
        drivers = {}
        seen = {start}
        stack = [start]
        while stack:
            number = stack.pop()
            for _, net in netlist.inputs[number]:
                source = netlist.driver[net]
                if source is None or source[0] < 0:
                    continue
                source = source[0]
                if named[source] is not None:
                    drivers[source] = named[source]
                elif traversable[source] and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return drivers

    unit, rule = [None] * count, [None] * count
    for number in range(count):
        if group[number] == "physical":
            unit[number], rule[number] = UNIT_PHYSICAL, "group"
        elif group[number] == "port_buffers":
            unit[number], rule[number] = UNIT_PORTS, "group"
        elif group[number] in CLOCK_GROUPS:
            unit[number], rule[number] = UNIT_CLOCK, "group"
        elif named[number] is not None:
            unit[number], rule[number] = named[number], "name"
        else:
            data, control = forward(number)
            if data:
                unit[number], units = vote(data)
                rule[number] = "forward_single" if units == 1 else "forward_majority"
            elif control:
                unit[number], _ = vote(control)
                rule[number] = "forward_control"
            else:
                drivers = backward(number)
                if drivers:
                    unit[number], _ = vote(drivers)
                    rule[number] = "backward"
                else:
                    unit[number], rule[number] = UNIT_NONE, "unattributed"
    return unit, rule


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def empty_sum():
    return {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}


def add(entry, area, internal, switching, leakage, total):
    entry["cells"] += 1
    entry["area_um2"] += area
    entry["internal_mw"] += internal
    entry["switching_mw"] += switching
    entry["leakage_mw"] += leakage
    entry["total_mw"] += total


def size_of(cell):
    match = re.search(r"_(\d+)$", cell)
    return match.group(1) if match and match.group(1) in SIZES else "other"


def read_run(folder, flow_home):
    folder = os.path.abspath(folder)
    paths = {
        "report": os.path.join(folder, "report.json"),
        "power": os.path.join(folder, "power", "instances.tsv"),
        "netlist": os.path.join(folder, "layout", "final.v"),
        "parasitics": os.path.join(folder, SPEF),
        "activity": os.path.join(folder, "activity", "activity.tcl"),
        "liberty": os.path.join(flow_home, LIBERTY),
        "lef": os.path.join(flow_home, STDCELL_LEF),
    }
    macro_libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not macro_libraries:
        raise CheckError(f"{folder}/power: no macro Liberty")
    for path in paths.values():
        require(path)

    # Inputs
    design, figures = read_report(paths["report"])
    rows = read_power(paths["power"])
    cells = {}
    voltage = read_liberty(paths["liberty"], cells)
    for path in macro_libraries:
        read_liberty(path, cells)
    energies = clock_energy(cells)
    macro_cells = sorted({row[1] for row in rows if fnmatch.fnmatchcase(row[1], MACRO_CELLS)})
    macro_lefs = [os.path.join(flow_home, MACRO_LEF.format(cell=cell)) for cell in macro_cells]
    areas = read_lef_sizes([paths["lef"]] + macro_lefs)
    netlist = Netlist(paths["netlist"], cells)
    wires = read_spef(paths["parasitics"])
    density = read_activity(paths["activity"])

    # Netlist against the power table
    power = {row[0]: row for row in rows}
    if len(power) != len(rows):
        raise CheckError(f"{paths['power']}: an instance is listed twice")
    missing = [name for name in netlist.names if name not in power]
    if missing:
        raise CheckError(f"{paths['power']}: no power for {len(missing)} netlist cells, e.g. {missing[0]}")
    extra = [row[0] for row in rows if row[0] not in netlist.index
             and not any(fnmatch.fnmatchcase(row[1], pattern) for pattern in PHYSICAL_CELLS)]
    if extra:
        raise CheckError(f"{paths['netlist']}: {len(extra)} powered cells not in the netlist, e.g. {extra[0]}")
    for name, number in netlist.index.items():
        if power[name][1] != netlist.cells[number]:
            raise CheckError(f"{name} is {netlist.cells[number]} in the netlist and {power[name][1]} in the power table")
    unsized = sorted({row[1] for row in rows if row[1] not in areas})
    if unsized:
        raise CheckError(f"no LEF size for {', '.join(unsized[:5])}")

    # Groups
    clock_group, clock_domain, sinks, clock_others = trace_clocks(netlist, cells)
    group = [group_of(name, cell, cells[cell]["kind"], clock_group.get(number))
             for number, (name, cell) in enumerate(zip(netlist.names, netlist.cells))]
    unit, rule = attribute(netlist, cells, group)

    groups = {key: empty_sum() for key, _ in GROUPS}
    units, rules = {}, {key: empty_sum() for key, _ in RULES}
    macro_units = Counter()
    clock_cells = {}
    sizes = {label: Counter() for label, _ in SIZE_CLASSES}
    instances = []
    for name, cell, internal, switching, leakage, total in rows:
        number = netlist.index.get(name)
        if number is None:
            key, unit_name, rule_name = "physical", UNIT_PHYSICAL, "group"
        else:
            key, unit_name, rule_name = group[number], unit[number], rule[number]
        values = (areas[cell], internal, switching, leakage, total)
        add(groups[key], *values)
        if key == "macros":
            macro_units[unit_name] += total
        else:
            add(units.setdefault(unit_name, empty_sum()), *values)
            add(rules[rule_name], *values)
        if key in CLOCK_GROUPS:
            add(clock_cells.setdefault(cell, empty_sum()), *values)
        for label, members in SIZE_CLASSES:
            if key in members:
                sizes[label][size_of(cell)] += 1
        instances.append((total, name, cell, key, unit_name, internal, switching, leakage))

    # The groups must add up to the report's figures
    sums = {name: sum(entry[field] for entry in groups.values()) for name, field in
            (("power_mw", "total_mw"), ("internal_power_mw", "internal_mw"),
             ("switching_power_mw", "switching_mw"), ("leakage_power_mw", "leakage_mw"))}
    sums["macro_power_mw"] = groups["macros"]["total_mw"]
    for name, value in sums.items():
        if abs(value - figures[name]) > SUM_TOLERANCE_MW:
            raise CheckError(f"the groups add up to {value:.4f} mW of {name}, the report gives {figures[name]:.4f} mW")

    # Capacitance of each net by the class of its driver
    spef_only = [name for name in wires if name not in netlist.net_index]
    if spef_only:
        raise CheckError(f"{paths['parasitics']}: {len(spef_only)} nets not in the netlist, e.g. {spef_only[0]}")
    capacitance = {key: {"nets": 0, "wire_pf": 0.0, "pin_pf": 0.0, "switching_mw": 0.0} for key, _ in NET_CLASSES}
    unread = Counter()
    for net, name in enumerate(netlist.net_names):
        source = netlist.driver[net]
        if source is None:
            if netlist.loads[net]:
                unread["nets without a driver"] += 1
            continue
        if name not in wires:
            unread["loaded nets without parasitics" if netlist.loads[net] else "unloaded nets"] += 1
            continue
        number, pin = source
        if number < 0:
            key = "clock" if pin in CLOCK_PORTS else "ports"
            rate = density.get(pin)
        else:
            key = NET_CLASS_OF_GROUP[group[number]]
            rate = density.get(f"{netlist.names[number]}.{pin}")
        if rate is None:
            unread["driven nets without activity"] += 1
            rate = 0.0
        pins = sum(cells[netlist.cells[load]]["pins"][base_pin(load_pin)]["capacitance"]
                   for load, load_pin in netlist.loads[net] if load >= 0)
        entry = capacitance[key]
        entry["nets"] += 1
        entry["wire_pf"] += wires[name]
        entry["pin_pf"] += pins
        entry["switching_mw"] += 0.5 * voltage ** 2 * (wires[name] + pins) * 1e-12 * rate * 1e3

    # Registers by clock and output activity
    registers = register_distribution(netlist, cells, group, clock_domain, density, power)

    instances.sort(reverse=True)
    clock_named = sum(1 for name in netlist.names if CLOCK_NAMES.match(name))
    clock_traced_named = sum(1 for number in clock_group if CLOCK_NAMES.match(netlist.names[number]))
    clock_buffers = sum(1 for number, step in clock_group.items() if step != "clock_gates")
    unreached = sum(1 for number in range(len(netlist.names))
                    if group[number] == "registers" and number not in clock_domain)
    return {
        "run": folder,
        "label": os.path.basename(folder),
        "design": design,
        "read": {**paths, "macro_liberty": macro_libraries, "macro_lef": macro_lefs},
        "figures": figures,
        "cell_power_mw": figures["power_mw"] - figures["macro_power_mw"],
        "groups": groups,
        "units": {key: units[key] for key in sorted(units, key=unit_key)},
        "macro_units": {key: macro_units[key] for key in sorted(macro_units, key=unit_key)},
        "clock_cells": {cell: clock_cells[cell] for cell in sorted(clock_cells)},
        "rules": rules,
        "sizes": {label: dict(counts) for label, counts in sizes.items()},
        "capacitance": capacitance,
        "capacitance_unread": dict(unread),
        "clock_trace": {
            "cells": len(clock_group),
            "named_clock_cells": clock_named,
            "traced_without_clock_name": clock_buffers - clock_traced_named,
            "named_not_traced": clock_named - clock_traced_named,
            "sinks": dict(sinks),
            "other_loads": clock_others,
            "registers_not_reached": unreached,
        },
        "top_instances": [
            {"instance": name, "cell": cell, "group": key, "unit": unit_name,
             "internal_uw": 1e3 * internal, "switching_uw": 1e3 * switching,
             "leakage_uw": 1e3 * leakage, "total_uw": 1e3 * total}
            for total, name, cell, key, unit_name, internal, switching, leakage in instances[:TOP_INSTANCES]],
        "registers": registers,
        "clock_energy_fj": [{"slew_ns": slew, "energy_fj": energy} for slew, energy in energies],
    }


REGISTER_CLASSES = (
    ("stopped", "clock stopped"),
    ("still",   "output still"),
    ("rare",    "output toggles in under 1 % of cycles"),
    ("some",    "output toggles in 1 to 10 % of cycles"),
    ("busy",    "output toggles in 10 % of cycles or more"),
)
POWER_BINS = (1.0, 2.0, 3.0, 4.0, 6.0, 10.0, 20.0)


def register_distribution(netlist, cells, group, domain, density, power):
    rates = {port: density.get(port, 0.0) / 2.0 for port in CLOCK_PORTS}
    classes = {key: {"registers": 0, "free_running": 0, "gated": 0, "internal_mw": 0.0,
                     "switching_mw": 0.0, "total_mw": 0.0, "cycles_per_s": 0.0} for key, _ in REGISTER_CLASSES}
    bins = Counter()
    quiet = []
    for number, name in enumerate(netlist.names):
        if group[number] != "registers":
            continue
        pins = cells[netlist.cells[number]]["pins"]
        clock = next((pin for pin, view in pins.items() if view["clock"]), None)
        if clock is None:
            raise CheckError(f"{netlist.cells[number]} has no clock pin in the Liberty")
        output = next(pin for pin, _ in netlist.outputs[number]) if netlist.outputs[number] else None
        if f"{name}.{clock}" not in density or (output and f"{name}.{output}" not in density):
            raise CheckError(f"no activity for the clock or output of {name}")
        cycles = density[f"{name}.{clock}"] / 2.0
        toggles = density[f"{name}.{output}"] if output else 0.0
        if cycles == 0.0:
            key = "stopped"
        elif toggles == 0.0:
            key = "still"
        elif toggles < 0.01 * cycles:
            key = "rare"
        elif toggles < 0.1 * cycles:
            key = "some"
        else:
            key = "busy"
        _, _, internal, switching, _, total = power[name]
        entry = classes[key]
        entry["registers"] += 1
        full = rates.get(domain.get(number), 0.0)
        if cycles > 0.0:
            entry["free_running" if full and cycles >= 0.999 * full else "gated"] += 1
        entry["internal_mw"] += internal
        entry["switching_mw"] += switching
        entry["total_mw"] += total
        entry["cycles_per_s"] += cycles
        full = rates.get(domain.get(number), 0.0)
        bins[next((str(edge) for edge in POWER_BINS if 1e3 * total < edge), "more")] += 1

        # Clocked every cycle with every input and the output still: the cost of the clock alone
        still = all(density.get(f"{name}.{pin}", 0.0) == 0.0 for pin, _ in netlist.inputs[number] if pin != clock)
        if key == "still" and still and full and cycles >= 0.999 * full:
            quiet.append(1e-3 * internal / cycles * 1e15)

    quiet.sort()
    median = quiet[len(quiet) // 2] if quiet else 0.0
    cycles = sum(entry["cycles_per_s"] for entry in classes.values())
    return {"clock_rates_hz": rates, "classes": classes,
            "quiet": {"registers": len(quiet),
                      "clocking_mw": median * 1e-15 * cycles * 1e3,
                      "internal_mw": sum(entry["internal_mw"] for entry in classes.values()),
                      "energy_fj_median": median,
                      "energy_fj_least": quiet[0] if quiet else 0.0,
                      "energy_fj_most": quiet[-1] if quiet else 0.0},
            "power_bins_uw": {label: bins[label] for label in [str(edge) for edge in POWER_BINS] + ["more"]}}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def print_table(title, columns, rows):
    """columns: (header, width, format); a format of None prints the value as text, left aligned."""
    if title:
        print(f"\n{title}\n")
    rule = "  ".join("=" * width for _, width, _ in columns)
    print(rule)
    print("  ".join(f"{header:<{width}}" if form is None else f"{header:>{width}}" for header, width, form in columns))
    print(rule)
    for row in rows:
        if row is None:
            print(rule.replace("=", "-"))
            continue
        print("  ".join(f"{value:<{width}}" if form is None else f"{format(value, form):>{width}}"
                        for value, (_, width, form) in zip(row, columns)))
    print(rule)


def sum_rows(entries):
    total = empty_sum()
    for entry in entries:
        for field in total:
            total[field] += entry[field]
    return total


def power_row(label, entry, whole):
    share = 100.0 * entry["total_mw"] / whole if whole else 0.0
    return (label, entry["cells"], entry["area_um2"], entry["internal_mw"], entry["switching_mw"],
            entry["leakage_mw"], entry["total_mw"], share)


POWER_COLUMNS_OUT = [("", 34, None), ("cells", 7, "d"), ("area um2", 10, ",.0f"), ("internal mW", 11, ".3f"),
                     ("switching mW", 12, ".3f"), ("leakage mW", 10, ".4f"), ("total mW", 9, ".3f"), ("%", 5, ".1f")]
DIFFERENCE_COLUMNS = [("", 34, None), ("cells", 7, "+d"), ("area um2", 10, "+,.0f"), ("internal mW", 11, "+.3f"),
                      ("switching mW", 12, "+.3f"), ("leakage mW", 10, "+.4f"), ("total mW", 9, "+.3f")]


def difference_row(label, first, second):
    return (label,) + tuple(second[field] - first[field] for field in
                            ("cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"))


def print_groups(run):
    whole = run["figures"]["power_mw"]
    rows = [power_row(label, run["groups"][key], whole) for key, label in GROUPS]
    clock = sum_rows(run["groups"][key] for key in CLOCK_GROUPS)
    cells = sum_rows(entry for key, entry in run["groups"].items() if key != "macros")
    rows += [None, power_row("clock network", clock, whole),
             power_row("standard cells", cells, whole),
             power_row("total", sum_rows(run["groups"].values()), whole)]
    print_table(f"Power by group: {run['label']} ({run['design']})", POWER_COLUMNS_OUT, rows)
    figures = run["figures"]
    print(f"report: {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, standard cells "
          f"{run['cell_power_mw']:.3f} mW; the timer's own split: clock {figures['clock_power_mw']:.3f}, "
          f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} mW")
    trace = run["clock_trace"]
    sinks = ", ".join(f"{count} {name}" for name, count in sorted(trace["sinks"].items()))
    print(f"clock trace from {' and '.join(CLOCK_PORTS)}: {trace['cells']} cells ({sinks}); "
          f"{trace['named_clock_cells']} cells named clkbuf_* or clk_axi_delay*, "
          f"{trace['named_not_traced']} of them not on the trace; {trace['traced_without_clock_name']} traced buffers "
          f"and inverters without such a name; {len(trace['other_loads'])} other loads on clock nets; "
          f"{trace['registers_not_reached']} registers not reached")


def print_group_difference(first, second):
    rows = [difference_row(label, first["groups"][key], second["groups"][key]) for key, label in GROUPS]
    rows += [None,
             difference_row("clock network", sum_rows(first["groups"][key] for key in CLOCK_GROUPS),
                            sum_rows(second["groups"][key] for key in CLOCK_GROUPS)),
             difference_row("standard cells", sum_rows(entry for key, entry in first["groups"].items() if key != "macros"),
                            sum_rows(entry for key, entry in second["groups"].items() if key != "macros")),
             difference_row("total", sum_rows(first["groups"].values()), sum_rows(second["groups"].values()))]
    print_table(f"Power by group: {second['label']} minus {first['label']}", DIFFERENCE_COLUMNS, rows)


def print_units(run):
    whole = run["cell_power_mw"]
    columns = POWER_COLUMNS_OUT + [("macros mW", 9, ".3f")]
    rows = [power_row(unit_label(unit), entry, whole) + (run["macro_units"].get(unit, 0.0),)
            for unit, entry in run["units"].items()]
    for unit in run["macro_units"]:
        if unit not in run["units"]:
            rows.append((unit_label(unit), 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, run["macro_units"][unit]))
    rows += [None, power_row("standard cells", sum_rows(run["units"].values()), whole)
             + (sum(run["macro_units"].values()),)]
    print_table(f"Standard-cell power by unit: {run['label']} (% of standard cells)", columns, rows)

    rows = [(label, run["rules"][key]["cells"], run["rules"][key]["total_mw"]) for key, label in RULES]
    print_table(f"How cells were given their unit: {run['label']}",
                [("rule", 48, None), ("cells", 7, "d"), ("total mW", 9, ".3f")], rows)


def print_unit_difference(first, second):
    names = sorted(set(first["units"]) | set(second["units"]), key=unit_key)
    rows = [difference_row(unit_label(unit), first["units"].get(unit, empty_sum()), second["units"].get(unit, empty_sum()))
            for unit in names]
    print_table(f"Standard-cell power by unit: {second['label']} minus {first['label']}", DIFFERENCE_COLUMNS, rows)


def print_sizes(runs):
    columns = [("class", 26, None), ("run", 20, None)] + [(f"_{size}", 6, "d") for size in SIZES + ("other",)]
    rows = []
    for label, _ in SIZE_CLASSES:
        for run in runs:
            counts = run["sizes"][label]
            rows.append((label, run["label"][:20]) + tuple(counts.get(size, 0) for size in SIZES + ("other",)))
        if len(runs) > 1:
            rows.append(None)
    rows = rows[:-1] if rows[-1] is None else rows
    print_table("Cells by drive strength (name suffix)", columns, rows)


def print_capacitance(runs):
    columns = [("driver class", 30, None)]
    for run in runs:
        columns += [("nets", 6, "d"), ("wire pF", 8, ".2f"), ("pin pF", 8, ".2f"), ("C*V2*f/2 mW", 12, ".3f")]
    if len(runs) == 2:
        columns += [("wire diff", 9, "+.2f"), ("pin diff", 9, "+.2f"), ("mW diff", 8, "+.3f")]
    rows = []
    for key, label in NET_CLASSES + (("total", "total"),):
        row = (label,)
        values = []
        for run in runs:
            if key == "total":
                entries = run["capacitance"].values()
                entry = {field: sum(item[field] for item in entries) for field in ("nets", "wire_pf", "pin_pf", "switching_mw")}
            else:
                entry = run["capacitance"][key]
            values.append(entry)
            row += (entry["nets"], entry["wire_pf"], entry["pin_pf"], entry["switching_mw"])
        if len(runs) == 2:
            row += tuple(values[1][field] - values[0][field] for field in ("wire_pf", "pin_pf", "switching_mw"))
        if key == "total":
            rows.append(None)
        rows.append(row)
    print_table("Net capacitance by driver class (wire from the SPEF, pins from the Liberty; "
                "C*V2*f/2 with each driver pin's activity)", columns, rows)
    for run in runs:
        unread = ", ".join(f"{count} {name}" for name, count in run["capacitance_unread"].items()) or "none"
        print(f"{run['label']}: report switching power {run['figures']['switching_power_mw']:.3f} mW; not counted: {unread}")


def print_top(run):
    columns = [("instance", 44, None), ("cell", 31, None), ("group", 14, None), ("unit", 16, None),
               ("internal uW", 11, ".1f"), ("switching uW", 12, ".1f"), ("total uW", 9, ".1f")]
    rows = [(entry["instance"][:44], entry["cell"], entry["group"], unit_label(entry["unit"])[:16],
             entry["internal_uw"], entry["switching_uw"], entry["total_uw"]) for entry in run["top_instances"]]
    print_table(f"The {TOP_INSTANCES} instances that draw most: {run['label']}", columns, rows)


def print_registers(runs):
    columns = [("registers", 40, None), ("run", 20, None), ("count", 6, "d"), ("free", 6, "d"), ("gated", 6, "d"),
               ("internal mW", 11, ".3f"), ("switching mW", 12, ".3f"), ("total mW", 9, ".3f"),
               ("uW each", 8, ".2f"), ("fJ/cycle", 8, ".1f")]
    rows = []
    for key, label in REGISTER_CLASSES:
        for run in runs:
            entry = run["registers"]["classes"][key]
            each = 1e3 * entry["total_mw"] / entry["registers"] if entry["registers"] else 0.0
            energy = 1e15 * 1e-3 * entry["internal_mw"] / entry["cycles_per_s"] if entry["cycles_per_s"] else 0.0
            rows.append((label, run["label"][:20], entry["registers"], entry["free_running"], entry["gated"],
                         entry["internal_mw"], entry["switching_mw"], entry["total_mw"], each, energy))
        if len(runs) > 1:
            rows.append(None)
    rows = rows[:-1] if rows[-1] is None else rows
    print_table("Registers by clock and output activity (free: clocked every cycle of their domain; "
                "fJ/cycle: internal energy per clock cycle)", columns, rows)

    edges = [str(edge) for edge in POWER_BINS] + ["more"]
    columns = [("run", 20, None)] + [(f"<{edge}" if edge != "more" else f">={POWER_BINS[-1]:g}", 6, "d") for edge in edges]
    rows = [(run["label"][:20],) + tuple(run["registers"]["power_bins_uw"][edge] for edge in edges) for run in runs]
    print_table("Registers by total power (uW)", columns, rows)

    energies = runs[0]["clock_energy_fj"]
    rate = runs[0]["registers"]["clock_rates_hz"]
    print(f"\nLiberty, {REFERENCE_REGISTER} at typical: internal energy of one clock cycle at CLK with D equal to Q "
          f"(rise and fall, mean of D = Q = 0 and 1), and the power of a register clocked every cycle at "
          f"{rate['clk'] / 1e6:.1f} MHz (clk) and {rate['s_axi_aclk'] / 1e6:.1f} MHz (s_axi_aclk)")
    print_table("", [("CLK slew ns", 11, ".4f"), ("fJ/cycle", 8, ".2f"), ("uW clk", 7, ".3f"), ("uW axi", 7, ".3f")],
                [(entry["slew_ns"], entry["energy_fj"], entry["energy_fj"] * 1e-15 * rate["clk"] * 1e6,
                  entry["energy_fj"] * 1e-15 * rate["s_axi_aclk"] * 1e6) for entry in energies])
    for run in runs:
        quiet = run["registers"]["quiet"]
        print(f"{run['label']}: {quiet['registers']} registers clocked every cycle with every input and the output "
              f"still draw {quiet['energy_fj_median']:.1f} fJ of internal energy per cycle in the power table "
              f"(median; {quiet['energy_fj_least']:.1f} to {quiet['energy_fj_most']:.1f}); at that energy the clock "
              f"edges of every register cost {quiet['clocking_mw']:.3f} mW of the registers' "
              f"{quiet['internal_mw']:.3f} mW internal power")


def print_clock_cells(runs):
    names = sorted(set().union(*(run["clock_cells"] for run in runs)),
                   key=lambda cell: (re.sub(r"_\d+$", "", cell), int(size_of(cell)) if size_of(cell) != "other" else 0))
    columns = [("cell", 20, None)]
    for run in runs:
        columns += [("cells", 6, "d"), ("internal mW", 11, ".3f"), ("switching mW", 12, ".3f"), ("total mW", 9, ".3f")]
    if len(runs) == 2:
        columns += [("diff mW", 8, "+.3f")]
    rows = []
    for cell in names + ["total"]:
        row = (cell,)
        totals = []
        for run in runs:
            if cell == "total":
                entry = sum_rows(run["clock_cells"].values())
            else:
                entry = run["clock_cells"].get(cell, empty_sum())
            totals.append(entry["total_mw"])
            row += (entry["cells"], entry["internal_mw"], entry["switching_mw"], entry["total_mw"])
        if len(runs) == 2:
            row += (totals[1] - totals[0],)
        if cell == "total":
            rows.append(None)
        rows.append(row)
    print_table(f"Clock network by cell ({', '.join(run['label'] for run in runs)})", columns, rows)


def print_inputs(run):
    read = run["read"]
    print(f"\n{run['label']}: read {read['report']}, {read['power']}, {read['netlist']}, {read['parasitics']}, "
          f"{read['activity']}, {read['liberty']}, {' '.join(read['macro_liberty'])}, {read['lef']}, "
          f"{' '.join(read['macro_lef'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a finished power run of the sign-off command")
    parser.add_argument("--compare", help="a second power run, set beside the first")
    parser.add_argument("--json", help="file for the same figures as JSON")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    try:
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the kit's Liberty and LEF cannot be found")
        runs = [read_run(args.run, flow_home)]
        if args.compare:
            runs.append(read_run(args.compare, flow_home))
    except CheckError as error:
        print(f"POWER BREAKDOWN FAILED: {error}")
        return 1

    for run in runs:
        print_inputs(run)
    for run in runs:
        print_groups(run)
    if len(runs) == 2:
        print_group_difference(*runs)
    for run in runs:
        print_units(run)
    if len(runs) == 2:
        print_unit_difference(*runs)
    print_clock_cells(runs)
    print_sizes(runs)
    print_capacitance(runs)
    for run in runs:
        print_top(run)
    print_registers(runs)

    if args.json:
        with open(args.json, "w") as output:
            json.dump({"runs": runs}, output, indent=1)
    summary = ", ".join(f"{run['label']} {run['cell_power_mw']:.3f} mW" for run in runs)
    print(f"\nPOWER BREAKDOWN DONE: standard cells {summary}; groups add up to each report's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
