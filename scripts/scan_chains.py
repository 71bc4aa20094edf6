#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and work out what each one shifts."""

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "rd_out"}

# cells that may stand in a chain, by the start of their master name
RISING_FLOP = ("SDFH",)
FALLING_FLOP = ("SDFL",)
LOW_LATCH = ("DLL",)
HIGH_LATCH = ("DHL",)
BUFFER = ("BUF", "HB")
INVERTER = ("INV", "CKINVDC")


class NetlistError(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no module")
    body = match.group(3)

    inputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if direction != "input":
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    drivers = {}
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, pins in statement.findall(body):
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        name = name.strip()
        connections = {}
        for pin, net in connection.findall(pins):
            connections[pin] = net.strip() if net else ""
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise NetlistError(f"{net} has two drivers")
                drivers[net] = (name, pin)
    if not cells:
        raise NetlistError(f"{path}: no cell instances")
    if re.search(r"^\s*assign\s", body, re.M):
        raise NetlistError(f"{path}: assign statements are not traced")
    return inputs, drivers, cells


def kind_of(master):
    for kind, prefixes in (("R", RISING_FLOP), ("F", FALLING_FLOP), ("LL", LOW_LATCH), ("LH", HIGH_LATCH),
                           ("B", BUFFER), ("I", INVERTER)):
        if master.startswith(prefixes):
            return kind
    return None


def trace(chain, inputs, drivers, cells):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while net != start:
        if net in seen:
            raise NetlistError(f"chain {chain}: loop at {net}")
        seen.add(net)
        if net in inputs:
            raise NetlistError(f"chain {chain}: reaches input {net} instead of {start}")
        if net not in drivers:
            place = f"{elements[-1][1]}, " if elements else ""
            if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                raise NetlistError(f"chain {chain}: {place}tied to {net}")
            raise NetlistError(f"chain {chain}: {place}{net or 'an open pin'} has no driver")
        name, pin = drivers[net]
        master, connections = cells[name]
        kind = kind_of(master)
        if kind in ("R", "F"):
            if pin != "QN":
                raise NetlistError(f"chain {chain}: {name} joins the chain at {pin}")
            net = connections.get("SI", "")
        elif kind in ("LL", "LH"):
            net = connections.get("D", "")
        elif kind in ("B", "I"):
            net = connections.get("A", "")
        else:
            raise NetlistError(f"chain {chain}: {name} ({master}) is not a scan cell, latch, buffer or inverter")
        elements.append((kind, name))
    elements.reverse()
    return elements


def shift_cycles(kinds):
    """Cycles from scan_in to scan_out with the harness's timing.

    The clock is low for the first half of each cycle. scan_in changes and scan_out is sampled in the low half,
    before the rising edge. Flops take the value their input held just before their edge, and a latch holds the
    value it had as it closed."""
    count = len(kinds)
    state = [None] * count
    length = 2 * count + 8
    offsets = set()

    def settle(clock_low, source):
        value = source
        outputs = []
        for index, kind in enumerate(kinds):
            if kind in ("R", "F"):
                value = state[index]
            elif kind == "LL":
                if clock_low:
                    state[index] = value
                value = state[index]
            elif kind == "LH":
                if not clock_low:
                    state[index] = value
                value = state[index]
            outputs.append(value)
        return outputs

    def inputs_of(outputs, source):
        return [source] + outputs[:-1]

    source = None
    outputs = settle(True, source)
    for cycle in range(length):
        sampled = outputs[-1] if outputs else source
        if sampled is not None:
            offsets.add(cycle - sampled)
        source = cycle
        outputs = settle(True, source)

        before = inputs_of(outputs, source)
        for index, kind in enumerate(kinds):
            if kind == "R":
                state[index] = before[index]
        outputs = settle(False, source)

        before = inputs_of(outputs, source)
        for index, kind in enumerate(kinds):
            if kind == "F":
                state[index] = before[index]
        outputs = settle(True, source)

    if len(offsets) != 1:
        raise NetlistError(f"the chain does not shift one bit a cycle (offsets {sorted(offsets)})")
    return offsets.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--out", required=True, help="table of chains for the shift simulation")
    arguments = parser.parse_args()

    try:
        inputs, drivers, cells = read_netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = False
    rows = []
    for chain in range(arguments.chains):
        try:
            elements = trace(chain, inputs, drivers, cells)
            kinds = [kind for kind, _ in elements]
            cycles = shift_cycles(kinds)
        except NetlistError as error:
            print(f"FAIL  {error}")
            failed = True
            continue
        flops = sum(kind in ("R", "F") for kind in kinds)
        falling = kinds.count("F")
        latches = kinds.count("LL") + kinds.count("LH")
        inverters = kinds.count("I")
        invert = (flops + inverters) % 2
        flop_names = [name for kind, name in elements if kind in ("R", "F")]
        if not flop_names:
            print(f"FAIL  chain {chain}: no scan flop")
            failed = True
            continue
        rows.append((chain, flops, falling, latches, inverters, kinds.count("B"), invert, cycles,
                     flop_names[0], flop_names[-1]))

    with open(arguments.out, "w") as handle:
        handle.write("chain\tflops\tfalling\tlatches\tinverters\tbuffers\tinvert\tcycles\tfirst_flop\tlast_flop\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    for row in rows:
        print("chain %2d  %4d flops  %3d falling  %d latches  %d inverters  %3d buffers  invert %d  cycles %d"
              % row[:8])
    if failed or len(rows) != arguments.chains:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
