#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed design against the floorplan and scan targets
# ==============================================================================
"""Hold a placed DEF of pcp_top and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

BANK_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CAL1K_BANK_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LINE_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Ports by interface and the die edge that each interface takes
SIDES = [
    ("cnt_*", "west"),
    ("li_*", "east"),
    ("s_axi_*", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_*", "north"),
]
RESET_PORTS = ["rst_n", "s_axi_aresetn"]


class Faults(list):
    def check(self, condition, text):
        if not condition:
            self.append(text)
        return condition


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Plain assignments of a make file, without expansion."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size of each site, macro and cell, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF file."""
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, count * max(step, 1)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        design["pins"][name] = {
            "net": net,
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "special": "+ SPECIAL" in rest,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    for entry in section("BLOCKAGES").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        if rect:
            design["blockages"].append({
                "layer": layer.group(1) if layer else None,
                "placement": "PLACEMENT" in entry,
                "density": float(partial.group(1)) if partial else None,
                "box": [int(value) for value in rect.groups()],
            })

    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = rest.split(" + ")[0]
        design["nets"][name] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", connections)
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def macro_boxes(design, sizes, dbu):
    """Box in DBU of each macro, with its master and orientation."""
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in (BANK_MACRO, CAL1K_BANK_MACRO, LINE_MACRO):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["x"], component["y"]
            macros[name] = {
                "master": component["master"],
                "orient": component["orient"],
                "status": component["status"],
                "box": [x, y, x + round(width * dbu), y + round(height * dbu)],
            }
    return macros


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_outline(faults, design, settings, floorplan, sizes, limits):
    dbu = design["dbu"]
    target = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["FLOORPLAN_ASPECT"])
    utilization = floorplan["utilization_pct"]
    faults.check(abs(utilization - target) <= 0.5,
                 f"outline: utilization at the floorplan {utilization:.2f} %, not {target:.1f} % (within 0.5)")
    core = floorplan["core_um"]
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    faults.check(abs(ratio - aspect) <= 0.01, f"outline: core ratio {ratio:.3f}, not {aspect}")
    die = [value / dbu for value in design["die"]]
    faults.check(all(abs(a - b) < 0.001 for a, b in zip(die, floorplan["die_um"])),
                 f"outline: die {die} is not the floorplan's {floorplan['die_um']}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            faults.check(die_area <= goal["max"], f"outline: die area {die_area:,.0f} um2 over {goal['max']:,} um2")

    placed_area = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            placed_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: utilization {utilization:.2f} % at the floorplan, "
          f"{100 * placed_area / core_area:.2f} % placed")


def check_macros(faults, design, settings, floorplan, macros):
    dbu = design["dbu"]
    core = [round(value * dbu) for value in floorplan["core_um"]]
    bank_channel = round(float(settings["MACRO_BANK_CHANNEL"]) * dbu)

    banks = {}
    lines = {}
    for name, macro in macros.items():
        bank = re.search(r"g_bank\\?\[(\d)\\?\]\.u_(cal|air)_mem", name)
        line = re.search(r"u_line(\d)", name)
        if macro["master"] == BANK_MACRO and bank:
            banks[(int(bank.group(1)), bank.group(2))] = macro
        elif macro["master"] == LINE_MACRO and line:
            lines[int(line.group(1))] = macro
        faults.check(macro["status"] == "FIXED", f"macro: {name} is not fixed")
    if not faults.check(len(banks) == 8 and len(lines) == 3,
                        f"macro: found {len(banks)} bank and {len(lines)} line macros, not 8 and 3"):
        return

    # Banks in the corners, CAL flush with the north or south edge, pins facing
    # the channel
    for bank in range(4):
        cal = banks[(bank, "cal")]
        air = banks[(bank, "air")]
        north = bank in (0, 1)
        west = bank in (0, 2)
        for kind, macro in (("CAL", cal), ("AIR", air)):
            box = macro["box"]
            edge = box[0] == core[0] if west else box[2] == core[2]
            faults.check(edge, f"macro: {kind}{bank} is not flush with the {'west' if west else 'east'} core edge")
        if north:
            faults.check(cal["orient"] == "N" and air["orient"] == "FS",
                         f"macro: bank {bank} is {cal['orient']}/{air['orient']}, not CAL R0 and AIR MX")
            faults.check(cal["box"][3] == core[3], f"macro: CAL{bank} is not flush with the north core edge")
            channel = cal["box"][1] - air["box"][3]
        else:
            faults.check(cal["orient"] == "FS" and air["orient"] == "N",
                         f"macro: bank {bank} is {cal['orient']}/{air['orient']}, not CAL MX and AIR R0")
            faults.check(cal["box"][1] == core[1], f"macro: CAL{bank} is not flush with the south core edge")
            channel = air["box"][1] - cal["box"][3]
        faults.check(channel == bank_channel,
                     f"macro: channel of bank {bank} is {channel / dbu:.2f} um, not {bank_channel / dbu:.2f} um")

    band_bottom = max(banks[(bank, "air")]["box"][3] for bank in (2, 3))
    band_top = min(banks[(bank, "air")]["box"][1] for bank in (0, 1))
    east_edge = min(banks[(bank, "air")]["box"][0] for bank in (1, 3))
    check_stack(faults, design, settings, core, lines, band_bottom, band_top, east_edge)
    check_overlaps(faults, core, macros)


def check_stack(faults, design, settings, core, lines, band_bottom, band_top, east_edge, face_on_grid=False):
    """Line buffers in the band: 0 and 1 facing across the window channel, 2 back to back with 1."""
    dbu = design["dbu"]
    window_channel = round(float(settings["MACRO_WINDOW_CHANNEL"]) * dbu)
    faults.check([lines[line]["orient"] for line in range(3)] == ["N", "FS", "N"],
                 f"macro: line buffers are {[lines[line]['orient'] for line in range(3)]}, not R0, MX, R0")
    # Back to back, with the well spacing of the kit (NW.b1, 1.8 um) and at
    # most two rows between them
    back_gap = lines[1]["box"][1] - lines[2]["box"][3]
    faults.check(1.8 * dbu <= back_gap <= 7.56 * dbu,
                 f"macro: line buffers 1 and 2 are {back_gap / dbu:.2f} um apart, not 1.8 to 7.56 um back to back")
    gap = lines[0]["box"][1] - lines[1]["box"][3]
    faults.check(gap == window_channel,
                 f"macro: window channel is {gap / dbu:.2f} um, not {window_channel / dbu:.2f} um")
    faults.check(len({lines[line]["box"][0] for line in range(3)}) == 1, "macro: line buffers are not one stack")
    stack = [lines[0]["box"][0], lines[2]["box"][1], lines[0]["box"][2], lines[0]["box"][3]]
    faults.check(band_bottom < stack[1] and stack[3] < band_top, "macro: the line-buffer stack leaves the band")
    site = 0.48 * dbu
    row = 3.78 * dbu
    inset = settings.get("MACRO_STACK_EAST_INSET", "")
    grid = settings.get("MACRO_STACK_GRID", "")
    if inset and face_on_grid and grid:
        # The west face moves west by less than a gcell onto a gcell edge
        offset = east_edge - stack[2]
        grid = round(float(grid) * dbu)
        moved = offset - round(float(inset) * dbu)
        faults.check(-site <= moved < grid + site,
                     f"macro: the line-buffer stack ends {offset / dbu:.2f} um inside the east banks, "
                     f"not {float(inset):.2f} um or up to a gcell more")
        faults.check(stack[0] % grid == 0,
                     f"macro: the line-buffer stack's west face at {stack[0] / dbu:.2f} um is not on a gcell edge")
    elif inset:
        offset = east_edge - stack[2]
        faults.check(abs(offset - round(float(inset) * dbu)) <= site,
                     f"macro: the line-buffer stack ends {offset / dbu:.2f} um inside the east banks, "
                     f"not {float(inset):.2f} um")
    else:
        faults.check(abs((stack[0] + stack[2]) - (core[0] + core[2])) / 2 <= site,
                     "macro: the line-buffer stack is not centred between west and east")
    drop = round(float(settings["MACRO_STACK_DROP"]) * dbu)
    offset = (band_bottom + band_top - stack[1] - stack[3]) / 2
    # The stack may move by up to four rows to meet the router's gcells
    # (MACRO_STACK_GRID)
    tolerance = 5 * row if settings.get("MACRO_STACK_GRID", "") else row
    faults.check(abs(offset - drop) <= tolerance + 1,
                 f"macro: the line-buffer stack is {offset / dbu:.2f} um below the band's middle, "
                 f"not {drop / dbu:.2f} um")


def check_overlaps(faults, core, macros):
    names = sorted(macros)
    for index, name in enumerate(names):
        faults.check(covers(core, macros[name]["box"]), f"macro: {name} lies outside the core")
        for other in names[index + 1:]:
            faults.check(not overlap(macros[name]["box"], macros[other]["box"]), f"macro: {name} overlaps {other}")


def check_macros_cal1k(faults, design, settings, floorplan, macros):
    dbu = design["dbu"]
    core = [round(value * dbu) for value in floorplan["core_um"]]
    strip_depth = round(float(settings["MACRO_BANK_CHANNEL"]) * dbu)

    banks = {}
    lines = {}
    for name, macro in macros.items():
        bank = re.search(r"g_bank\\?\[(\d)\\?\]\.u_mem\.", name)
        line = re.search(r"u_line(\d)", name)
        if macro["master"] == CAL1K_BANK_MACRO and bank:
            banks[int(bank.group(1))] = macro
        elif macro["master"] == LINE_MACRO and line:
            lines[int(line.group(1))] = macro
        faults.check(macro["status"] == "FIXED", f"macro: {name} is not fixed")
    others = len(macros) - len(banks) - len(lines)
    if not faults.check(sorted(banks) == [0, 1, 2, 3] and sorted(lines) == [0, 1, 2] and not others,
                        f"macro: found {len(banks)} 1024x64 bank, {len(lines)} line and {others} other macros, "
                        f"not 4, 3 and 0"):
        return

    # One bank in each corner, flush with both core edges, pins facing the
    # band, and a strip of MACRO_BANK_CHANNEL in front of the pins
    strips = {}
    for bank in range(4):
        box = banks[bank]["box"]
        north = bank in (0, 1)
        west = bank in (0, 2)
        faults.check(box[0] == core[0] if west else box[2] == core[2],
                     f"macro: bank {bank} is not flush with the {'west' if west else 'east'} core edge")
        faults.check(box[3] == core[3] if north else box[1] == core[1],
                     f"macro: bank {bank} is not flush with the {'north' if north else 'south'} core edge")
        orient = banks[bank]["orient"]
        faults.check(orient == ("N" if north else "FS"),
                     f"macro: bank {bank} is {orient}, not {'R0' if north else 'MX'}")
        if north:
            strips[bank] = [box[0], box[1] - strip_depth, box[2], box[1]]
        else:
            strips[bank] = [box[0], box[3], box[2], box[3] + strip_depth]
        capped = any(blockage["placement"] and blockage["density"] is not None
                     and blockage["box"] == strips[bank] for blockage in design["blockages"])
        faults.check(capped,
                     f"macro: no density cap on the {strip_depth / dbu:.2f} um strip in front of bank {bank}")

    band_bottom = max(banks[bank]["box"][3] for bank in (2, 3))
    band_top = min(banks[bank]["box"][1] for bank in (0, 1))
    east_edge = min(banks[bank]["box"][0] for bank in (1, 3))
    check_stack(faults, design, settings, core, lines, band_bottom, band_top, east_edge, face_on_grid=True)
    check_overlaps(faults, core, macros)
    for name in sorted(macros):
        for bank, strip in strips.items():
            faults.check(not overlap(macros[name]["box"], strip),
                         f"macro: {name} reaches into the strip of bank {bank}")

    # No port on the east edge beside the stack, whose gap carries the nets
    # that pass it (specification, section 12.5)
    halo_y = round(float(settings["MACRO_PLACE_HALO"].split()[1]) * dbu)
    stack_low = lines[2]["box"][1] - halo_y
    stack_high = lines[0]["box"][3] + halo_y
    x_high = design["die"][2]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["x"] is None or x_high - pin["x"] > dbu:
            continue
        faults.check(not stack_low < pin["y"] < stack_high,
                     f"pins: {name} stands on the east edge beside the line-buffer stack "
                     f"(y {pin['y'] / dbu:.2f} um)")


def check_keepouts(faults, design, settings, macros, sizes):
    dbu = design["dbu"]
    row_height = round(sizes["CoreSite"][1] * dbu)
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["MACRO_PLACE_HALO"].split())
    for name, macro in macros.items():
        box = macro["box"]
        halo = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        rows = [row for row in design["rows"] if overlap(halo, [row[0], row[1], row[0] + row[2], row[1] + row_height])]
        faults.check(not rows, f"keep-out: {len(rows)} rows within the halo of {name}")
        for layer in ("Metal4", "Metal5"):
            covered = any(blockage["layer"] == layer and covers(blockage["box"], box)
                          for blockage in design["blockages"])
            faults.check(covered, f"keep-out: no {layer} obstruction over {name}")


def check_pins(faults, design):
    x_low, y_low, x_high, y_high = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = None
        for pattern, edge in SIDES:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                side = edge
                break
        if not faults.check(side, f"pins: {name} belongs to no interface"):
            continue
        if not faults.check(pin["x"] is not None, f"pins: {name} is not placed"):
            continue
        distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                     "south": pin["y"] - y_low, "north": y_high - pin["y"]}
        edge = min(distances, key=distances.get)
        faults.check(edge == side, f"pins: {name} is on the {edge} edge, not the {side}")


def edge_order(design):
    """Signal ports by die edge, in order along it (south to north, west to east)."""
    x_low, y_low, x_high, y_high = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                     "south": pin["y"] - y_low, "north": y_high - pin["y"]}
        edge = min(distances, key=distances.get)
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(faults, design, reference):
    mine, theirs = edge_order(design), edge_order(reference)
    for edge in sorted(set(mine) | set(theirs)):
        ours, base = mine.get(edge, []), theirs.get(edge, [])
        if not faults.check(sorted(ours) == sorted(base),
                            f"pins: the {edge} edge holds {len(ours)} ports, the reference's {len(base)}, "
                            f"not the same ports"):
            continue
        first = next((index for index, (a, b) in enumerate(zip(ours, base)) if a != b), None)
        faults.check(first is None, f"pins: the {edge} edge leaves the reference's order at position {first}: "
                                    f"{ours[first] if first is not None else ''}, not "
                                    f"{base[first] if first is not None else ''}")


def check_layers(faults, design, settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    faults.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0]
                 and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1] == top,
                 f"layers: signals route on {settings.get('MIN_ROUTING_LAYER')} to "
                 f"{settings.get('MAX_ROUTING_LAYER')}, not Metal1 to {top}")
    for name, pin in design["pins"].items():
        if pin["special"]:
            faults.check(pin["layers"] and set(pin["layers"]) == {supply},
                         f"layers: supply pin {name} is on {sorted(set(pin['layers']))}, not {supply}")
        else:
            faults.check(set(pin["layers"]) <= set(SIGNAL_LAYERS),
                         f"layers: pin {name} is on {pin['layers']}")


def check_chains(faults, design, settings):
    components = design["components"]
    driver = {}
    loads = {}
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads.setdefault(net, []).append((instance, pin))
                else:
                    driver[net] = (instance, pin)
            elif pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def through_buffers_back(net):
        while net in driver and master(driver[net][0]).startswith("sg13g2_buf_"):
            net = pins_of[driver[net][0]].get("A")
        return net

    def clock_port(net):
        # A clock reaches its register through a few gates and buffers at most
        for _ in range(100):
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            kind = master(instance)
            if kind.startswith("sg13g2_slgcp"):
                net = pins_of[instance].get("CLK")
            elif kind.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = pins_of[instance].get("A")
            else:
                return None
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    faults.check(len(clocks) == 8, f"scan: {len(clocks)} chains are set, not 8")

    # First stages of the reset synchronizers
    first_stages = set()
    for flop in scan_flops:
        source = driver.get(through_buffers_back(pins_of[flop].get("D")))
        if source and source[0] == "PIN" and source[1] in RESET_PORTS:
            first_stages.add(flop)
    faults.check(len(first_stages) == len(RESET_PORTS),
                 f"scan: found {len(first_stages)} synchronizer first stages, not {len(RESET_PORTS)}")

    chained = {}
    lengths = {}
    for chain in range(8):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if not faults.check(port_in in design["pins"] and port_out in design["pins"],
                            f"scan: chain {chain} has no ports"):
            continue
        net = design["pins"][port_in]["net"]
        order = []
        while True:
            followers = loads.get(net, [])
            buffers = [instance for instance, pin in followers if master(instance).startswith("sg13g2_buf_")]
            scan_loads = [instance for instance, pin in followers if pin == "SCD" and instance in scan_flops]
            if len(scan_loads) > 1:
                faults.append(f"scan: chain {chain} forks at net {net}")
                break
            if scan_loads:
                flop = scan_loads[0]
                if flop in chained:
                    faults.append(f"scan: {flop} is in chains {chained[flop]} and {chain}")
                    break
                chained[flop] = chain
                order.append(flop)
                net = pins_of[flop].get("Q")
                continue
            if ("PIN", port_out) in followers:
                break
            if len(buffers) == 1 and not order:
                net = pins_of[buffers[0]].get("X")
                continue
            if buffers and order:
                ends = [pins_of[buffer].get("X") for buffer in buffers]
                if any(("PIN", port_out) in loads.get(end, []) for end in ends):
                    break
            faults.append(f"scan: chain {chain} breaks off after {len(order)} flops at net {net}")
            break
        lengths[chain] = len(order)
        if not order:
            faults.append(f"scan: chain {chain} holds no flop")
            continue
        ports = {clock_port(pins_of[flop].get("CLK")) for flop in order}
        faults.check(ports == {clocks[chain]} if chain < len(clocks) else False,
                     f"scan: chain {chain} runs on {sorted(map(str, ports))}, not {clocks[chain:chain + 1]}")
        faults.check(order[-1] not in first_stages, f"scan: chain {chain} ends on synchronizer stage {order[-1]}")

    missing = scan_flops - set(chained)
    faults.check(not missing, f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_(dfrbp|dllr|dlh|sdfbb)", component["master"])]
    faults.check(not plain, f"scan: {len(plain)} flops or latches without scan, such as {plain[:3]}")

    # Each first stage feeds its second stage alone
    for flop in first_stages:
        readers = {instance for instance, pin in loads.get(pins_of[flop].get("Q"), [])}
        faults.check(len(readers) == 1, f"scan: synchronizer stage {flop} feeds {len(readers)} cells, not its second stage alone")

    # Balanced within each clock domain, the two stages of a synchronizer
    # counting as one step
    for port in set(clocks):
        domain = [lengths[chain] for chain in range(len(clocks)) if clocks[chain] == port and chain in lengths]
        if domain:
            faults.check(max(domain) - min(domain) <= 2, f"scan: chains on {port} are {domain} flops long")
    print(f"check_floorplan: scan chains {[lengths.get(chain) for chain in range(8)]} flops long on {clocks}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/pcp", help="the flow's build folder")
    parser.add_argument("--def", dest="def_file", help="placed design; default the flow's global placement")
    parser.add_argument("--floorplan", help="outline written by flow/floorplan.py; default in the build folder")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk"],
                        help="the flow's settings; a later file's values stand over an earlier one's")
    parser.add_argument("--pin-order-from", help="placed DEF whose edge and order of ports this one keeps")
    parser.add_argument("--limits", default="signoff/pcp.limits.toml", help="the specification's limits")
    parser.add_argument("--lef", nargs="+", help="LEF files; default those of the floorplan")
    args = parser.parse_args()

    settings = {}
    for config in args.config:
        settings.update(read_settings(config))
    results = Path(args.build) / "results" / settings["PLATFORM"] / settings["DESIGN_NICKNAME"] / "base"
    def_file = args.def_file or str(results / "3_3_place_gp.def")
    floorplan = json.loads(Path(args.floorplan or Path(args.build) / "floorplan.json").read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    sizes = read_lef(args.lef or floorplan["lef"])
    design = read_def(def_file)

    faults = Faults()
    for name in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "MACRO_PLACE_HALO", "MACRO_BANK_CHANNEL",
                 "MACRO_WINDOW_CHANNEL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAIN_CLOCKS"):
        faults.check(name in settings, f"settings: {name} is not set in {' '.join(args.config)}")
    if faults:
        for fault in faults:
            print(f"CHECK FLOORPLAN: {fault}")
        print("CHECK FLOORPLAN FAILED: the settings are incomplete")
        sys.exit(1)

    macros = macro_boxes(design, sizes, design["dbu"])
    check_outline(faults, design, settings, floorplan, sizes, limits)
    if any(macro["master"] == CAL1K_BANK_MACRO for macro in macros.values()):
        print("check_floorplan: 1024x64 bank macros, held to the cal1k arrangement")
        check_macros_cal1k(faults, design, settings, floorplan, macros)
    else:
        check_macros(faults, design, settings, floorplan, macros)
    check_keepouts(faults, design, settings, macros, sizes)
    check_pins(faults, design)
    if args.pin_order_from:
        check_pin_order(faults, design, read_def(args.pin_order_from))
    check_layers(faults, design, settings, limits)
    check_chains(faults, design, settings)

    for fault in faults:
        print(f"CHECK FLOORPLAN: {fault}")
    if faults:
        print(f"CHECK FLOORPLAN FAILED: {len(faults)} faults in {def_file}")
        sys.exit(1)
    print(f"CHECK FLOORPLAN PASSED: {def_file}")


if __name__ == "__main__":
    main()
