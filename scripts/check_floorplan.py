#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

# the specification's floorplan and scan targets
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 800
LANES = [f"rx{lane}" for lane in range(8)] + ["tx0", "tx1"]
NORTH_PORTS = ["reg_clk", "reg_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata",
               "reg_ack", "reg_rdata", "core_clk", "core_rst_n", "rx_rst_n",
               "test_mode", "scan_en", "scan_in", "scan_out"]

SETTINGS = ["utilization", "aspect_ratio", "pin_layer", "supply_pin_layer", "signal_layers",
            "clock_layers", "macro_halo", "scan_chains", "scan_chain_limit", "scan_en_fanout",
            "map_sram", "history_sram", "south_groups", "tech_lef", "cell_lefs", "macro_lefs",
            "straps", "row_min_width"]


class ParseError(Exception):
    pass


def read_settings(path):
    layout_dir = os.path.join(tempfile.gettempdir(), "check_floorplan")
    script = "\n".join([
        "set ::env(LAYOUT_DIR) {%s}" % layout_dir,
        "source {%s}" % path,
        "foreach name {%s} {" % " ".join(SETTINGS),
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"",
        "}",
        ""])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"{path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise ParseError(f"{path} does not set {' '.join(missing)}")
    return values


def read_lef(paths):
    macros = {}
    sites = {}
    layers = []
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if not size or not kind:
                raise ParseError(f"{path}: macro {name} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s+PIN (\S+)(.*?)^\s+END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1), "pins": pins}
    return macros, sites, layers


def statements(lines):
    text = " ".join(lines)
    for statement in text.split(" ;"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def read_def(path):
    with open(path) as def_file:
        lines = def_file.read().splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": defaultdict(set)}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                design[section] = body
                section = None
            else:
                body.append(line)
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise ParseError(f"{path}: die area is not a rectangle")
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12]), words[2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            body = []
    for key in ("dbu", "die", "COMPONENTS", "PINS", "NETS"):
        if key not in design:
            raise ParseError(f"{path}: no {key}")

    for tokens in statements(design.pop("COMPONENTS")):
        name, master = tokens[0], tokens[1]
        component = {"master": master, "placed": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component["placed"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token == "HALO":
                component["halo"] = [int(value) for value in tokens[index + 1:index + 5]]
        design["components"][name] = component

    for tokens in statements(design.pop("PINS")):
        pin = {"layers": [], "boxes": [], "placed": None, "use": "SIGNAL"}
        for index, token in enumerate(tokens):
            if token == "LAYER":
                pin["layers"].append(tokens[index + 1])
                pin["boxes"].append([int(tokens[index + k]) for k in (3, 4, 7, 8)])
            elif token in ("PLACED", "FIXED"):
                pin["placed"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "NET":
                pin["net"] = tokens[index + 1]
        design["pins"][tokens[0]] = pin

    for tokens in statements(design.pop("NETS")):
        connections = []
        layers = set()
        index = 1
        # connections come before the first option, and the points of a routed wire after it
        options = False
        while index < len(tokens):
            if tokens[index] == "+":
                options = True
            if not options and tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
                continue
            if tokens[index] in ("ROUTED", "NEW", "FIXED") and index + 1 < len(tokens):
                layers.add(tokens[index + 1])
            index += 1
        design["nets"][tokens[0]] = {"connections": connections, "layers": layers}

    for tokens in statements(design.pop("SPECIALNETS", [])):
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED") and index + 1 < len(tokens):
                design["special"][tokens[0]].add(tokens[index + 1])
    return design


def oriented_box(box, orientation):
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
               "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    (a, b), (c, d) = corners(x1, y1), corners(x2, y2)
    return [min(a, c), min(b, d), max(a, c), max(b, d)]


def oriented_size(master, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


class Checks:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def report(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def layer_index(layers, name):
    if name not in layers:
        raise ParseError(f"unknown layer {name}")
    return layers.index(name)


def bit_order(names, base):
    bits = []
    for name in names:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def connectivity(design, masters):
    pin_net = {}
    outputs = defaultdict(list)
    for net_name, net in design["nets"].items():
        for component, pin in net["connections"]:
            pin_net[(component, pin)] = net_name
            if component == "PIN":
                continue
            master = masters.get(design["components"][component]["master"])
            if master is None:
                raise ParseError(f"{component} has no LEF master")
            if master["pins"].get(pin) == "OUTPUT":
                outputs[component].append(net_name)
    return pin_net, outputs


def driver(design, masters, net_name):
    for component, pin in design["nets"][net_name]["connections"]:
        if component == "PIN":
            continue
        master = masters[design["components"][component]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return component
    return None


def first_sram(design, masters, outputs, ports, sram):
    frontier = {design["pins"][port].get("net", port) for port in ports}
    seen = set()
    for _ in range(64):
        hits = set()
        following = set()
        for net_name in frontier:
            for component, pin in design["nets"].get(net_name, {"connections": []})["connections"]:
                if component == "PIN" or component in seen:
                    continue
                master = masters[design["components"][component]["master"]]
                if master["pins"].get(pin) != "INPUT" or pin in ("SI", "SE"):
                    continue
                seen.add(component)
                if design["components"][component]["master"] == sram:
                    hits.add(component)
                elif not master["class"].startswith("BLOCK"):
                    following.update(outputs[component])
        if hits:
            return sorted(hits)
        frontier = following
    return []


def check_all(checks, settings, limits, masters, sites, layers, floorplan, placed):
    dbu = placed["dbu"]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    top_index = layer_index(layers, top_layer)

    # flow settings
    checks.report("settings utilization and aspect",
                  float(settings["utilization"]) == UTILIZATION and float(settings["aspect_ratio"]) == ASPECT_RATIO,
                  f"utilization {settings['utilization']}, aspect ratio {settings['aspect_ratio']}")
    checks.report("settings scan",
                  int(settings["scan_chains"]) == SCAN_CHAINS and int(settings["scan_chain_limit"]) <= SCAN_CHAIN_LIMIT,
                  f"{settings['scan_chains']} chains of at most {settings['scan_chain_limit']}")
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    strap_layers = settings["straps"].split()[0::5]
    strap_top = max(strap_layers, key=lambda layer: layer_index(layers, layer))
    checks.report("settings routing layers",
                  signal_top == top_layer and layer_index(layers, clock_top) <= top_index
                  and layer_index(layers, settings["pin_layer"]) <= top_index,
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                  f"pins {settings['pin_layer']}, limit {top_layer}")
    checks.report("settings supply layers",
                  settings["supply_pin_layer"] == supply_layer and strap_top == supply_layer,
                  f"supply pins {settings['supply_pin_layer']}, top strap {strap_top}, limit {supply_layer}")

    # utilization at the floorplan
    rows = floorplan["rows"]
    if not rows:
        raise ParseError("the floorplan has no rows")
    row_height = round(sites[rows[0][6]][1] * dbu)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] + row_height for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF master {component['master']}")
        area += master["width"] * master["height"]
    utilization = area / core_area
    checks.report("utilization at the floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.2f}% of {core_area:.1f} um2, target {100 * UTILIZATION:.0f} "
                  f"+/- {100 * UTILIZATION_TOLERANCE:.0f}")

    # outline
    die = placed["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    aspect = die_width / die_height
    checks.report("aspect ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE and floorplan["die"] == die,
                  f"{die_width:.3f} x {die_height:.3f} um, {aspect:.4f}, target {ASPECT_RATIO}")

    # srams
    components = placed["components"]
    map_sram = settings["map_sram"]
    history_sram = settings["history_sram"]
    srams = {name: component for name, component in components.items()
             if masters[component["master"]]["class"].startswith("BLOCK")}
    maps = sorted(name for name, component in srams.items() if component["master"] == map_sram)
    histories = sorted((srams[name]["placed"][0], name) for name, component in srams.items()
                       if component["master"] == history_sram and component["placed"])
    unplaced = [name for name, component in srams.items() if not component["placed"]]
    checks.report("sram count", len(maps) == 8 and len(histories) == 2 and len(srams) == 10 and not unplaced,
                  f"{len(maps)} {map_sram}, {len(histories)} {history_sram}, {len(srams)} blocks, "
                  f"{len(unplaced)} unplaced")
    if unplaced or len(histories) != 2:
        return

    boxes = {}
    for name, component in srams.items():
        x, y, orientation = component["placed"]
        width, height = oriented_size(masters[component["master"]], orientation)
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))

    wrong = [f"{name} {srams[name]['placed'][2]}" for name in maps if srams[name]["placed"][2] != "N"]
    west, east = histories[0][1], histories[1][1]
    if srams[west]["placed"][2] != "FN":
        wrong.append(f"{west} {srams[west]['placed'][2]}")
    if srams[east]["placed"][2] != "N":
        wrong.append(f"{east} {srams[east]['placed'][2]}")
    checks.report("sram orientation", not wrong,
                  "map srams R0, west history MY, east history R0" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    site_width = round(sites[rows[0][6]][0] * dbu)
    top_gap = max(core[3] - boxes[name][3] for name in (west, east))
    flush = (boxes[west][0] == core[0] and core[2] - boxes[east][2] < site_width
             and boxes[west][1] == boxes[east][1] and 0 <= top_gap)
    checks.report("history srams in the north corners", flush,
                  f"west at x {boxes[west][0] / dbu:.3f}, east ends {(core[2] - boxes[east][2]) / dbu:.3f} um "
                  f"from the core edge, {top_gap / dbu:.3f} um below the core top")

    pin_net, outputs = connectivity(placed, masters)
    slot = (die[2] - die[0]) / len(settings["south_groups"].split())
    misplaced = []
    for lane in range(8):
        ports = [name for name in placed["pins"] if re.fullmatch(rf"rx{lane}_data\[\d+\]", name)]
        found = first_sram(placed, masters, outputs, ports, map_sram)
        if len(found) != 1:
            misplaced.append(f"rx{lane} reaches {len(found)} map srams")
            continue
        box = boxes[found[0]]
        if box[0] < die[0] + lane * slot or box[2] > die[0] + (lane + 1) * slot:
            misplaced.append(f"rx{lane} sram {found[0]} at x {box[0] / dbu:.3f}")
        if box[3] > min(boxes[west][1], boxes[east][1]):
            misplaced.append(f"rx{lane} sram {found[0]} above the south band")
    checks.report("map srams in their lane columns", not misplaced,
                  f"columns of {slot / dbu:.3f} um" + (f"; {', '.join(misplaced)}" if misplaced else ""))

    # keep-outs
    halo = [round(float(value) * dbu) for value in settings["macro_halo"].split()]
    short_halos = [name for name, component in srams.items()
                   if not component["halo"] or component["halo"][0] < halo[0] or component["halo"][2] < halo[0]
                   or component["halo"][1] < halo[1] or component["halo"][3] < halo[1]]
    keep_outs = {name: (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                 for name, box in boxes.items()}
    intruders = []
    for name, component in components.items():
        if name in srams or not component["placed"]:
            continue
        x, y, orientation = component["placed"]
        width, height = oriented_size(masters[component["master"]], orientation)
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        for sram, keep_out in keep_outs.items():
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                intruders.append(f"{name} in {sram}")
    row_intruders = []
    for row in placed["rows"]:
        box = (row[0], row[1], row[0] + row[2] * row[4], row[1] + row_height)
        for sram, keep_out in keep_outs.items():
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                row_intruders.append(f"row at y {row[1] / dbu:.3f} in {sram}")
    checks.report("sram keep-outs", not short_halos and not intruders and not row_intruders,
                  f"halo {settings['macro_halo']} um; {len(short_halos)} short halos, {len(intruders)} cells "
                  f"and {len(row_intruders)} rows inside" + (f" ({intruders[0]})" if intruders else ""))
    shortest = min((row[2] * row[4] for row in placed["rows"]), default=0) / dbu
    checks.report("no short rows", shortest >= float(settings["row_min_width"]),
                  f"shortest row {shortest:.3f} um, at least {settings['row_min_width']} um")

    # signal pins
    pins = placed["pins"]
    sides = defaultdict(list)
    wrong_layer = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"] or not pin["boxes"]:
            sides["unplaced"].append(name)
            continue
        x, y, orientation = pin["placed"]
        shape = oriented_box(pin["boxes"][0], orientation)
        box = [x + shape[0], y + shape[1], x + shape[2], y + shape[3]]
        if any(layer != settings["pin_layer"] or layer_index(layers, layer) > top_index for layer in pin["layers"]):
            wrong_layer.append(name)
        if box[0] <= die[0] or box[2] >= die[2]:
            sides["east or west"].append(name)
        elif box[1] <= die[1]:
            sides["south"].append((box[0] + box[2], name))
        elif box[3] >= die[3]:
            sides["north"].append(name)
        else:
            sides["inside"].append(name)
    checks.report("pin layer", not wrong_layer,
                  f"signal pins on {settings['pin_layer']}" + (f"; {len(wrong_layer)} elsewhere" if wrong_layer else ""))
    stray = sides["east or west"] + sides["inside"] + sides["unplaced"]
    checks.report("no pins east, west or inside", not stray,
                  f"{len(sides['east or west'])} east or west, {len(sides['inside'])} off the edge, "
                  f"{len(sides['unplaced'])} unplaced" + (f" ({', '.join(stray[:4])})" if stray else ""))

    names = list(pins)
    expected = []
    for lane in LANES:
        data = bit_order(names, f"{lane}_data")
        expected += data[:8] + [f"{lane}_frame", f"{lane}_fclk"] + data[8:]
    expected.append("xoff")
    south = [name for _, name in sorted(sides["south"])]
    mismatch = next((index for index, (got, want) in enumerate(zip(south, expected)) if got != want), None)
    if mismatch is None and len(south) != len(expected):
        mismatch = min(len(south), len(expected))
    checks.report("south pin order", mismatch is None,
                  f"{len(south)} pins, rx0 to rx7, tx0, tx1, xoff" +
                  ("" if mismatch is None else
                   f"; position {mismatch} holds {south[mismatch] if mismatch < len(south) else 'nothing'}, "
                   f"expected {expected[mismatch] if mismatch < len(expected) else 'nothing'}"))

    centers = []
    for lane in LANES:
        xs = [x for x, name in sides["south"] if name.startswith(f"{lane}_")]
        if xs:
            centers.append(sum(xs) / len(xs) / 2)
    steps = [b - a for a, b in zip(centers, centers[1:])]
    even = len(steps) == len(LANES) - 1 and max(steps) - min(steps) <= 0.1 * dbu
    checks.report("lane groups evenly spaced", even,
                  f"group pitch {min(steps, default=0) / dbu:.3f} to {max(steps, default=0) / dbu:.3f} um")

    north_expected = {name for name in names for base in NORTH_PORTS
                      if name == base or re.fullmatch(re.escape(base) + r"\[\d+\]", name)}
    north_wrong = sorted(north_expected ^ set(sides["north"]))
    checks.report("north pins", not north_wrong,
                  f"{len(sides['north'])} pins: register port, clocks, resets, test and scan" +
                  (f"; wrong: {', '.join(north_wrong[:6])}" if north_wrong else ""))

    # supply pins and wiring layers
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supply_pins.values() for layer in pin["layers"]}
    checks.report("supply pins", {pin["use"] for pin in supply_pins.values()} == {"POWER", "GROUND"}
                  and supply_layers == {supply_layer},
                  f"{', '.join(sorted(supply_pins))} on {', '.join(sorted(supply_layers)) or 'nothing'}")
    high_signal = sorted({layer for net in placed["nets"].values() for layer in net["layers"]
                          if layer_index(layers, layer) > top_index})
    wired = sum(1 for net in placed["nets"].values() if net["layers"])
    high_supply = sorted({layer for wiring in placed["special"].values() for layer in wiring
                          if layer in layers and layer_index(layers, layer) > layer_index(layers, supply_layer)})
    checks.report("routing layers", not high_signal and not high_supply,
                  f"{wired} signal nets wired, none above {top_layer} allowed; supply up to {supply_layer}" +
                  (f"; found {', '.join(high_signal + high_supply)}" if high_signal or high_supply else ""))

    # scan chains
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}

    def falling(flop):
        inverted = components[flop]["master"].startswith("SDFL")
        net_name = pin_net.get((flop, "CLK"))
        for _ in range(16):
            if net_name is None:
                break
            source = driver(placed, masters, net_name)
            if source is None:
                break
            master = components[source]["master"]
            if not re.match(r"(INV|BUF|HB)", master):
                break
            inverted ^= master.startswith("INV")
            inputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
            net_name = pin_net.get((source, inputs[0])) if inputs else None
        return inverted

    def reached(net_name, pin_name):
        found = []
        frontier = [(net_name, False)]
        for _ in range(8):
            following = []
            for name, latched in frontier:
                for component, pin in placed["nets"].get(name, {"connections": []})["connections"]:
                    if component == "PIN":
                        if pin_name == "PIN":
                            found.append((pin, latched))
                        continue
                    master = components[component]["master"]
                    if pin == pin_name:
                        found.append((component, latched))
                    elif pin == "A" and re.match(r"(INV|BUF|HB)", master):
                        following.append((pin_net.get((component, "Y")), latched))
                    elif pin == "D" and master.startswith("DLL"):
                        following.append((pin_net.get((component, "Q")), True))
            frontier = [(name, latched) for name, latched in following if name]
        return found

    chained = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        net_name = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        latches = []
        while net_name is not None:
            following = [(flop, latched) for flop, latched in reached(net_name, "SI") if flop in flops]
            if len(following) != 1:
                break
            flop, latched = following[0]
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            members.append(flop)
            latches.append(latched)
            net_name = pin_net.get((flop, "QN"))
        if net_name is None or f"scan_out[{chain}]" not in [pin for pin, _ in reached(net_name, "PIN")]:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        edges = [falling(flop) for flop in members]
        for index in range(1, len(members)):
            if not edges[index - 1] and edges[index] and not latches[index]:
                problems.append(f"chain {chain} has a falling-edge flop right after a rising-edge one "
                                f"without a lockup latch ({members[index]})")
                break
        lengths.append(len(members))
    loose = len(flops - chained)
    checks.report("scan chains", not problems and not loose and max(lengths, default=0) <= SCAN_CHAIN_LIMIT
                  and min(lengths, default=0) > 0,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{loose} scan flops outside" + (f"; {problems[0]}" if problems else ""))

    fanout_limit = int(settings["scan_en_fanout"])
    unreached = 0
    widest = 0
    tree_nets = set()
    for flop in flops:
        net_name = pin_net.get((flop, "SE"))
        for _ in range(16):
            if net_name is None:
                break
            tree_nets.add(net_name)
            if ("PIN", "scan_en") in placed["nets"][net_name]["connections"]:
                break
            source = driver(placed, masters, net_name)
            if source is None or not components[source]["master"].startswith("BUF"):
                net_name = None
                break
            net_name = pin_net.get((source, "A"))
        if net_name is None:
            unreached += 1
    for net_name in tree_nets:
        inputs = sum(1 for component, pin in placed["nets"][net_name]["connections"] if component != "PIN"
                     and masters[components[component]["master"]]["pins"].get(pin) == "INPUT")
        widest = max(widest, inputs)
    checks.report("scan enable tree", unreached == 0 and widest <= fanout_limit,
                  f"{unreached} scan enables not reached from scan_en, widest net drives {widest} inputs, "
                  f"limit {fanout_limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(arguments.settings)
        with open(arguments.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        masters, sites, layers = read_lef(lefs)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed_def)
        check_all(checks, settings, limits, masters, sites, layers, floorplan, placed)
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        print(f"check_floorplan: FAIL, the inputs could not be read after {checks.count} checks")
        return 2
    if checks.failed:
        print(f"check_floorplan: FAIL, {checks.failed} of {checks.count} checks failed")
        return 1
    print(f"check_floorplan: PASS, {checks.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
