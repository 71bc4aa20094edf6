#!/usr/bin/env python3
"""Compare the block's abstract LEF with its routed DEF: outline, pins, layers and obstructions."""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = [int(value) for value in area.groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for entry in re.split(r"\n    - ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {name} is not placed in {path}")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            rects = re.findall(r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            for layer, *corners in rects:
                x1, y1, x2, y2 = (int(value) for value in corners)
                ax, ay = ORIENTATIONS[orientation](x1, y1)
                bx, by = ORIENTATIONS[orientation](x2, y2)
                shapes.add((layer, min(ax, bx) + origin_x - die[0], min(ay, by) + origin_y - die[1],
                            max(ax, bx) + origin_x - die[0], max(ay, by) + origin_y - die[1]))
        if name in pins:
            pins[name]["shapes"] |= shapes
        else:
            pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) == 0 or int(section.group(1)) != len(pins):
        raise ValueError(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return units, (0, 0, die[2] - die[0], die[3] - die[1]), pins


def parse_lef(path, units):
    text = open(path).read()
    if not re.search(r"^END LIBRARY", text, re.M):
        raise ValueError(f"{path} has no END LIBRARY line")

    def dbu(value):
        return round(float(value) * units)

    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} complete macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(dbu(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise ValueError(f"macro {name} opens {declared} pins and closes {len(pins)}")
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(dbu(value) for value in words[1:5]))
    return name, (0, 0, dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


def layer_spacing(path, units):
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(path).read(), re.M | re.S):
        found = re.search(r"^\s*SPACING (\S+) ;", body, re.M)
        if "TYPE ROUTING" in body and found:
            spacing[name] = round(float(found.group(1)) * units)
    return spacing


def uncovered(rects, outline):
    """Area of the outline that no rectangle covers, and the uncovered cells of the compressed grid."""
    xs = sorted({outline[0], outline[2], *(min(max(r[i], outline[0]), outline[2]) for r in rects for i in (0, 2))})
    ys = sorted({outline[1], outline[3], *(min(max(r[i], outline[1]), outline[3]) for r in rects for i in (1, 3))})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: i for i, y in enumerate(ys)}
    covered = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
    for x1, y1, x2, y2 in rects:
        x1, x2 = min(max(x1, outline[0]), outline[2]), min(max(x2, outline[0]), outline[2])
        y1, y2 = min(max(y1, outline[1]), outline[3]), min(max(y2, outline[1]), outline[3])
        for row in range(y_index[y1], y_index[y2]):
            line = covered[row]
            for column in range(x_index[x1], x_index[x2]):
                line[column] = 1
    holes = []
    for row, line in enumerate(covered):
        for column, value in enumerate(line):
            if not value:
                holes.append((xs[column], ys[row], xs[column + 1], ys[row + 1]))
    return holes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--closed-layers", required=True, help="layers that the obstructions close, such as M1-M8")
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        units, die, def_pins = parse_def(arguments.def_file)
        name, size, lef_pins, obstructions = parse_lef(arguments.lef, units)
        spacing = layer_spacing(arguments.tech_lef, units)
    except (ValueError, AttributeError, OSError) as error:
        print(f"FAIL  cannot read the views: {error}")
        return 1
    first, last = re.fullmatch(r"M(\d+)-M(\d+)", arguments.closed_layers).groups()
    closed = [f"M{level}" for level in range(int(first), int(last) + 1)]

    # outline and pin set
    print(f"macro {name}, {size[2] / units:.3f} by {size[3] / units:.3f} um; "
          f"DEF die {die[2] / units:.3f} by {die[3] / units:.3f} um")
    if size != die:
        failures.append(f"outline {size[2] / units:.3f} by {size[3] / units:.3f} um differs from the DEF's die")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{pin}: in the DEF, missing from the LEF")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{pin}: in the LEF, not in the DEF")

    # each pin's direction, use, layer and shapes
    edges = {}
    for pin in sorted(set(def_pins) & set(lef_pins)):
        lef, layout = lef_pins[pin], def_pins[pin]
        if lef["direction"] != layout["direction"]:
            failures.append(f"{pin}: direction {lef['direction']} in the LEF, {layout['direction']} in the DEF")
        if lef["use"] != layout["use"]:
            failures.append(f"{pin}: use {lef['use']} in the LEF, {layout['use']} in the DEF")
        if lef["shapes"] != layout["shapes"]:
            lef_layers = sorted({shape[0] for shape in lef["shapes"]})
            def_layers = sorted({shape[0] for shape in layout["shapes"]})
            failures.append(f"{pin}: shapes differ, LEF on {' '.join(lef_layers) or 'none'} "
                            f"({len(lef['shapes'])}), DEF on {' '.join(def_layers)} ({len(layout['shapes'])})")
        if layout["use"] in ("POWER", "GROUND"):
            if {shape[0] for shape in lef["shapes"]} != {arguments.supply_layer}:
                failures.append(f"{pin}: supply pin not on {arguments.supply_layer} alone")
            continue
        for layer, x1, y1, x2, y2 in lef["shapes"]:
            side = ("south" if y1 == 0 else "north" if y2 == size[3] else "west" if x1 == 0
                    else "east" if x2 == size[2] else "inside")
            edges.setdefault((side, layer), []).append(pin)
    for (side, layer), pins in sorted(edges.items()):
        print(f"{len(pins):4d} signal pin shapes on the {side} edge, {layer}")
        if side == "inside":
            failures.append(f"{len(pins)} signal pins off the die edge: {' '.join(sorted(pins)[:5])}")
    supplies = [pin for pin in def_pins if def_pins[pin]["use"] in ("POWER", "GROUND")]
    if not {def_pins[pin]["use"] for pin in supplies} >= {"POWER", "GROUND"}:
        failures.append("the DEF has no power and ground pin pair")

    # obstructions: closed layers must cover the outline but for the open notch of each signal pin on them
    for layer in closed:
        rects = obstructions.get(layer, [])
        if not rects:
            failures.append(f"{layer}: no obstruction")
            continue
        pin_shapes = [(pin, shape[1:]) for pin in lef_pins if lef_pins[pin]["use"] not in ("POWER", "GROUND")
                      for shape in lef_pins[pin]["shapes"] if shape[0] == layer]
        space = spacing.get(layer, 0)
        blocked = []
        for pin, shape in pin_shapes:
            # the pin and one spacing either side along its edge must stay open, out to the outline
            if shape[1] == 0 or shape[3] == size[3]:
                grown = (shape[0] - space + 1, shape[1], shape[2] + space - 1, shape[3])
            else:
                grown = (shape[0], shape[1] - space + 1, shape[2], shape[3] + space - 1)
            if any(overlaps(rect, grown) for rect in rects):
                blocked.append(pin)
        if blocked:
            failures.append(f"{layer}: obstruction within one spacing of {len(blocked)} pins: "
                            f"{' '.join(sorted(blocked)[:5])}")
        holes = uncovered(rects, size)
        stray = [hole for hole in holes if not any(overlaps(hole, (s[0] - space, s[1], s[2] + space, s[3])) or
                                                   overlaps(hole, (s[0], s[1] - space, s[2], s[3] + space))
                                                   for _, s in pin_shapes)]
        open_area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) / units ** 2
        print(f"{layer}: {len(rects)} obstructions, {open_area:.4f} um2 open at {len(pin_shapes)} pins")
        if stray:
            hole = stray[0]
            failures.append(f"{layer}: {len(stray)} openings away from any pin, first at "
                            f"({hole[0] / units:.3f}, {hole[1] / units:.3f}) um")
    for layer in sorted(set(obstructions) - set(closed)):
        failures.append(f"{layer}: obstruction on a layer that should stay open")

    print(f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF, {len(supplies)} supply pins")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("PASS  the LEF matches the DEF's outline and pins, and closes the layers but for the pin notches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
