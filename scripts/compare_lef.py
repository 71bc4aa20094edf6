#!/usr/bin/env python3
"""Compare two blocks' abstract LEFs that must take the same place on a chip: class, size, symmetry, site and
every pin with its direction, use and port shapes, supply stripes included. Macro names and obstructions are not
compared."""

import argparse
import re
import sys


class ParseError(Exception):
    pass


def parse_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} complete macros, one expected")
    name, body = macros[0]
    macro = {"name": name}
    for key in ("CLASS", "SIZE", "SYMMETRY", "SITE", "ORIGIN", "FOREIGN"):
        match = re.search(rf"^\s+{key} (.*?) ;$", body, re.M)
        macro[key] = match.group(1).split() if match else None
    if macro["SIZE"] is None:
        raise ParseError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin_name, pin_body in re.findall(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\s*$", body, re.M | re.S):
        if pin_name in pins:
            raise ParseError(f"{path}: pin {pin_name} twice")
        direction = re.search(r"^\s+DIRECTION (\w+) ;", pin_body, re.M)
        use = re.search(r"^\s+USE (\w+) ;", pin_body, re.M)
        shapes = set()
        ports = re.findall(r"^\s+PORT\n(.*?)^\s+END\s*$", pin_body, re.M | re.S)
        if not ports:
            raise ParseError(f"{path}: pin {pin_name} has no PORT")
        for port in ports:
            layer = None
            for line in port.splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) < 6:
                        raise ParseError(f"{path}: pin {pin_name}: a shape without a layer or corners: {line.strip()}")
                    corners = tuple(round(float(value), 4) for value in words[-5:-1] if value != "MASK")
                    shapes.add((layer, corners[-4:]))
                elif words[0] in ("CLASS", "WIDTH"):
                    continue
                else:
                    raise ParseError(f"{path}: pin {pin_name}: a port line that is not read: {line.strip()}")
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes,
        }
    if not pins:
        raise ParseError(f"{path}: macro {name} has no pins")
    macro["pins"] = pins
    return macro


def compare(reference, other):
    failures = []
    lines = []
    for key in ("CLASS", "SIZE", "SYMMETRY", "SITE", "ORIGIN"):
        same = reference[key] == other[key]
        lines.append(f"{'pass' if same else 'FAIL'}  {key.lower()}: {' '.join(reference[key] or ['none'])} against "
                     f"{' '.join(other[key] or ['none'])}")
        if not same:
            failures.append(key.lower())
    names = sorted(set(reference["pins"]) | set(other["pins"]))
    supply_shapes = 0
    for name in names:
        if name not in other["pins"]:
            failures.append(name)
            lines.append(f"FAIL  {name}: only in {reference['name']}")
            continue
        if name not in reference["pins"]:
            failures.append(name)
            lines.append(f"FAIL  {name}: only in {other['name']}")
            continue
        mine, theirs = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                failures.append(name)
                lines.append(f"FAIL  {name}: {key} {mine[key]} against {theirs[key]}")
        if mine["shapes"] != theirs["shapes"]:
            failures.append(name)
            only_mine = sorted(mine["shapes"] - theirs["shapes"])
            only_theirs = sorted(theirs["shapes"] - mine["shapes"])
            lines.append(f"FAIL  {name}: shapes differ, {len(only_mine)} only in {reference['name']} "
                         f"(first {only_mine[:1]}), {len(only_theirs)} only in {other['name']} (first {only_theirs[:1]})")
        if mine["use"] in ("POWER", "GROUND"):
            supply_shapes += len(mine["shapes"])
    signal = [name for name in names if reference["pins"].get(name, {}).get("use") not in ("POWER", "GROUND")]
    lines.append(f"{len(names)} pins compared, {len(signal)} signal pins and {supply_shapes} supply shapes")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF of the block whose place is taken")
    parser.add_argument("--lef", required=True, help="LEF of the block that takes the place")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        reference = parse_lef(args.reference)
        other = parse_lef(args.lef)
    except (OSError, ParseError) as error:
        with open(args.report, "w") as report:
            report.write(f"ERROR {error}\n")
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    failures, lines = compare(reference, other)
    with open(args.report, "w") as report:
        report.write(f"{other['name']} against {reference['name']}: class, size, symmetry, site, origin and every "
                     f"pin's direction, use and shapes\n")
        for line in lines:
            report.write(line + "\n")
        if failures:
            report.write(f"FAIL  {len(failures)} differences\n")
        else:
            report.write(f"PASS  {other['name']} has {reference['name']}'s outline, pins and supply stripes\n")
    print(open(args.report).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
