#!/usr/bin/env python3
"""Works out a functional ECO from the routed netlist and the resynthesized netlist of the patched RTL.

Both netlists are simulated on the same random values of the ports, register outputs and macro outputs. A
register, macro input or output port whose input differs between them is changed, and its fan-in cone in the
patched netlist is copied back from it until a net reaches one of equal value in the routed netlist, which is
then reused. The patch is written as lines that flow/eco_netlist.tcl reads, after a second simulation on
patterns of another seed has found the patched routed netlist equal to the patched netlist at every register,
macro and output.
"""

import argparse
import fnmatch
import gzip
import math
import random
import re
import sys

# the patterns come in blocks of 1,024. in the even blocks every variable has the same share of ones, so that a
# condition on many bits, such as one register address, is met in some of them. in the odd blocks each variable
# draws its own share, so that such a condition also meets every mix of the other variables. with the first kind
# alone, a net of the read data was taken for an equal one that differs where an address and a drop count meet,
# which sign-off's equiv found, and with the second alone two bits of the read data were taken as unchanged.
BLOCK = 1024
BLOCKS = 48
DENSITIES = (1 / 64, 1 / 16, 1 / 4, 1 / 2, 3 / 4, 15 / 16, 63 / 64)


def random_word(density):
    word = random.getrandbits(BLOCK)
    if density < 1 / 2:
        for _ in range(round(-1 - math.log2(density))):
            word &= random.getrandbits(BLOCK)
    elif density > 1 / 2:
        for _ in range(round(-1 - math.log2(1 - density))):
            word |= random.getrandbits(BLOCK)
    return word


def random_value(blocks):
    value = 0
    for index in range(blocks):
        density = DENSITIES[index % len(DENSITIES)] if index % 2 == 0 else random.choice(DENSITIES)
        value |= random_word(density) << (index * BLOCK)
    return value


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if opening != -1 and opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "clocks": set(), "buses": {}, "sequential": False}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        bus_body = group_body(body, match.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", bus_body)
        if direction:
            cell["buses"][match.group(1)] = direction.group(1)
            if re.search(r"\bclock\s*:\s*true", bus_body):
                cell["clocks"].add(match.group(1))
        body = body[:match.start()] + " " * (len(bus_body) + match.end() - match.start()) + body[match.end() + len(bus_body):]
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = group_body(body, match.end())
        pin_body = re.sub(r"\b(timing|internal_power|receiver_capacitance)\s*\([^)]*\)\s*\{", "{", pin_body)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
            if re.search(r"\bclock\s*:\s*true", pin_body) or re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                cell["clocks"].add(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = {"1": "-1", "0": "0"}.get(expression.strip(), expression)
    if re.search(r"[^A-Za-z0-9_~&|^() -]", expression):
        raise ValueError(f"function not understood: {function}")
    return compile(expression, function, "eval")


# netlist

def read_netlist(path):
    """Returns ports, instances as name -> (master, {pin: net}), for one flat module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{};,.:]|\S",
                        text)
    position = 0
    ports = {}
    instances = {}
    assigns = []

    # an escaped name keeps its brackets escaped, as the database writes them, and a bus bit does not
    def name(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    base = name(tokens[position])
                    if kind != "wire":
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{base}[{bit}]"] = kind
                        else:
                            ports[base] = kind
                position += 1
            position += 1
        elif token == "assign":
            end = tokens.index(";", position)
            assigns.append(tokens[position + 1:end])
            position = end + 1
        elif token in ("module", "endmodule"):
            if token == "module":
                position = tokens.index(";", position) + 1
            else:
                position += 1
        elif re.match(r"[A-Za-z_]", token) or token.startswith("\\"):
            master = token
            instance = name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"{path}: cannot read instance {instance}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 2] != "(":
                        raise ValueError(f"{path}: cannot read pin {pin} of {instance}")
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    if tokens[position + 3] == "{":
                        bits = []
                        position += 4
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net = bus_bit(tokens, position, name)
                            bits.append(net[0])
                            position = net[1]
                        position += 1
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        net = bus_bit(tokens, position + 3, name)
                        pins[pin] = net[0]
                        position = net[1]
                    if tokens[position] != ")":
                        raise ValueError(f"{path}: cannot read pin {pin} of {instance}")
                    position += 1
                elif tokens[position] == ",":
                    position += 1
                else:
                    raise ValueError(f"{path}: unexpected {tokens[position]} in {instance}")
            position += 1
            if tokens[position] != ";":
                raise ValueError(f"{path}: missing ; after {instance}")
            position += 1
            instances[instance] = (master, pins)
        else:
            raise ValueError(f"{path}: unexpected {token}")
    if assigns:
        raise ValueError(f"{path}: assign statements are not read ({len(assigns)})")
    return ports, instances


def bus_bit(tokens, position, name):
    token = tokens[position]
    if re.match(r"\d+'", token):
        return token, position + 1
    net = name(token)
    if tokens[position + 1] == "[" and not token.startswith("\\"):
        net = f"{net}[{tokens[position + 2]}]"
        return net, position + 4
    return net, position + 1


# simulation

def pin_direction(cell, pin):
    base = pin.split("[")[0]
    if pin in cell["outputs"] or cell["buses"].get(base) == "output":
        return "output"
    if pin in cell["inputs"] or cell["buses"].get(base) == "input":
        return "input"
    return None


def is_clock(cell, pin):
    return pin.split("[")[0] in cell["clocks"]


class Netlist:
    def __init__(self, path, cells, contents=None):
        self.ports, self.instances = contents if contents else read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{path}: no Liberty cell {master} for {instance}")
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise ValueError(f"{path}: {master} has no pin {pin} ({instance})")
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)

    def combinational(self, instance):
        master = self.instances[instance][0]
        cell = self.cells[master]
        return (not cell["sequential"] and not cell["buses"] and cell["outputs"]
                and all(function is not None for function in cell["outputs"].values()))

    def simulate(self, values, blocks):
        """values holds the free variables by driver key; returns the value of every driven net."""
        mask = (1 << (blocks * BLOCK)) - 1
        result = {}
        for net, key in self.driver.items():
            instance, pin = key
            if instance == "" or not self.combinational(instance):
                result[net] = values[key] if key in values else values.setdefault(key, random_value(blocks))
        for constant, value in (("1'b0", 0), ("1'b1", mask)):
            result[constant] = value
        order = self.order()
        for instance in order:
            master, pins = self.instances[instance]
            cell = self.cells[master]
            inputs = {pin: result[pins[pin]] for pin in cell["inputs"] if pin in pins}
            for pin, code in cell["code"].items():
                if pin in pins:
                    result[pins[pin]] = eval(code, {}, inputs) & mask
        return result

    def order(self):
        pending = {}
        ready = []
        users = {}
        for instance in self.instances:
            if not self.combinational(instance):
                continue
            master, pins = self.instances[instance]
            count = 0
            for pin in self.cells[master]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    raise ValueError(f"{instance}: input {pin} is not connected")
                source = self.driver.get(net)
                if source and source[0] and self.combinational(source[0]):
                    count += 1
                    users.setdefault(source[0], []).append(instance)
                elif source is None and not net.startswith("1'b"):
                    raise ValueError(f"{instance}: input {pin} net {net} has no driver")
            pending[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users.get(instance, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError("combinational loop")
        return order


def endpoints(netlist, instance):
    """Data inputs of a register, latch, clock gate or macro, by pin."""
    master, pins = netlist.instances[instance]
    cell = netlist.cells[master]
    return {pin: net for pin, net in pins.items()
            if pin_direction(cell, pin) == "input" and not is_clock(cell, pin)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the RTL does not drive")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=BLOCKS, help="blocks of patterns of the first simulation")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    for cell in cells.values():
        cell["code"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                        if function is not None and not cell["sequential"]}
    routed = Netlist(arguments.routed, cells)
    patched = Netlist(arguments.patched, cells)

    # free variables shared by name: ports, register and macro outputs
    def held_values(blocks):
        values = {}
        for hold in arguments.hold:
            port, value = hold.split("=")
            values[("", port)] = (1 << (blocks * BLOCK)) - 1 if value == "1" else 0
        return values

    values = held_values(arguments.blocks)
    routed_values = routed.simulate(values, arguments.blocks)
    patched_values = patched.simulate(values, arguments.blocks)

    by_value = {}
    for net, value in routed_values.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(value, []).append(net)

    # changed endpoints
    changed = []
    new_instances = []
    for instance in sorted(patched.instances):
        if patched.combinational(instance):
            continue
        if instance not in routed.instances:
            new_instances.append(instance)
            continue
        routed_pins = routed.instances[instance][1]
        for pin, net in endpoints(patched, instance).items():
            if pin not in routed_pins:
                raise ValueError(f"{instance}: pin {pin} is not in the routed netlist")
            if patched_values[net] != routed_values[routed_pins[pin]]:
                changed.append((instance, pin, net))
    for port, kind in sorted(patched.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore):
            continue
        if kind == "output" and patched_values.get(port) != routed_values.get(port):
            changed.append(("", port, port))

    # cone copy, reusing routed nets of equal value
    realized = {}
    new_cells = []
    counter = [0]

    def realize(net):
        if net in realized:
            return realized[net]
        if net.startswith("1'b"):
            realized[net] = net
            return net
        candidates = by_value.get(patched_values[net])
        if candidates:
            choice = min(candidates, key=lambda candidate: (candidate.startswith("eco"), len(candidate), candidate))
            realized[net] = choice
            return choice
        instance, pin = patched.driver[net]
        if not instance or not patched.combinational(instance):
            raise ValueError(f"no routed net for {net}, driven by {instance or 'port'} {pin}")
        master, pins = patched.instances[instance]
        cell = cells[master]
        counter[0] += 1
        name = f"{arguments.prefix}_cell_{counter[0]}"
        connections = {}
        for output in cell["outputs"]:
            if output in pins:
                realized[pins[output]] = f"{arguments.prefix}_net_{counter[0]}_{output.lower()}"
                connections[output] = realized[pins[output]]
        for input_pin in cell["inputs"]:
            connections[input_pin] = realize(pins[input_pin])
        new_cells.append((name, master, instance, connections))
        return realized[net]

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/eco_patch.py from {arguments.routed} and {arguments.patched}\n")
        registers = []
        for instance in new_instances:
            master, pins = patched.instances[instance]
            cell = cells[master]
            connections = {}
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    realized.setdefault(net, f"{arguments.prefix}_q_{len(registers)}_{pin.lower()}")
                    connections[pin] = realized[net]
            registers.append((instance, master, pins, connections))
        for instance, master, pins, connections in registers:
            cell = cells[master]
            clock_pins = [pin for pin in cell["clocks"] if pin in pins]
            sharing = sorted(other for other, (_, other_pins) in patched.instances.items()
                             if other in routed.instances and not patched.combinational(other)
                             and any(other_pins.get(pin) == pins[pin] for pin in clock_pins))
            if not sharing:
                raise ValueError(f"{instance}: no routed register shares its clock")
            for pin in cell["inputs"]:
                if pin not in cell["clocks"]:
                    connections[pin] = realize(pins[pin])
            out.write(f"register {{{instance}}} {master} {{{sharing[0]}}} "
                      f"{{{' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))}}}\n")
        for instance, pin, net in changed:
            target = realize(net)
            out.write(f"connect {{{instance}}} {pin} {{{target}}}\n")
        for name, master, source, connections in new_cells:
            out.write(f"cell {name} {master} {{{source}}} "
                      f"{{{' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))}}}\n")

    # the routed netlist with the patch, simulated on patterns of another seed against the patched netlist
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    for instance, master, pins, connections in registers:
        clocks = {pin: pins[pin] for pin in pins if is_clock(cells[master], pin)}
        instances[instance] = (master, {**connections, **clocks})
    for name, master, source, connections in new_cells:
        instances[name] = (master, connections)
    for instance, pin, net in changed:
        if instance:
            instances[instance][1][pin] = realized[net]
    result = Netlist(arguments.routed, cells, (routed.ports, instances))
    random.seed(arguments.seed + 1)
    values = held_values(BLOCKS)
    result_values = result.simulate(values, BLOCKS)
    patched_values = patched.simulate(values, BLOCKS)
    differing = []
    for instance in sorted(patched.instances):
        if patched.combinational(instance):
            continue
        for pin, net in endpoints(patched, instance).items():
            if patched_values[net] != result_values[instances[instance][1][pin]]:
                differing.append(f"{instance} {pin}")
    for port, kind in sorted(patched.ports.items()):
        if kind == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore):
            if patched_values.get(port) != result_values.get(port):
                differing.append(port)

    print(f"changed endpoints: {len(changed)}")
    for instance, pin, net in changed:
        print(f"  {instance or 'port'} {pin}")
    print(f"new registers: {len(new_instances)}")
    print(f"new cells: {len(new_cells)}")
    if differing:
        print(f"FAIL  {len(differing)} inputs of the patched routed netlist differ from the patched netlist on "
              f"patterns of seed {arguments.seed + 1}, first {differing[0]}")
        return 1
    print(f"PASS  every register, macro and output input of the patched routed netlist equals the patched "
          f"netlist's on {BLOCKS * BLOCK} patterns of seed {arguments.seed + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
