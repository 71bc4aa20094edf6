#!/usr/bin/env python3
"""Table of the Liberty abstract against flat timing of the routed block, lane by lane, at each corner."""

import argparse
import math
import re
import sys

# the abstract may be pessimistic, never optimistic beyond the rounding of its tables
OPTIMISM_LIMIT_PS = 2.0


def groups():
    found = []
    for lane in range(8):
        found.append((f"rx{lane}", re.compile(rf"rx{lane}_(data\[\d+\]|frame)$")))
    for lane in range(2):
        found.append((f"tx{lane}", re.compile(rf"tx{lane}_(data\[\d+\]|frame)$")))
    found.append(("reg in", re.compile(r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])$")))
    found.append(("reg out", re.compile(r"reg_(ack|rdata\[\d+\])$")))
    return found


def read_figures(path):
    figures = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:3] != ["port", "setup_ps", "hold_ps"]:
            raise ValueError(f"{path} has no figure header")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                continue
            setup, hold = (math.inf if value == "INF" else float(value) for value in fields[1:3])
            figures[fields[0]] = (setup, hold, fields[3] if len(fields) > 3 else "-")
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def liberty_arcs(path):
    """{pin: {(related pin, timing type)}} of the one cell of an abstract."""
    arcs = {}
    text = open(path).read()
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        arcs[pin] = set(re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', body))
    if not arcs:
        raise ValueError(f"{path} has no pins")
    return arcs


def expected_arcs(port):
    lane = re.match(r"(rx|tx)(\d)_", port)
    if lane and lane.group(1) == "rx":
        clock = f"rx{lane.group(2)}_fclk"
        return {(clock, kind) for kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling")}
    if lane:
        return {("core_clk", "rising_edge")}
    if port.startswith(("reg_ack", "reg_rdata")):
        return {("reg_clk", "rising_edge")}
    return {("reg_clk", "setup_rising"), ("reg_clk", "hold_rising")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    for corner in arguments.corners:
        try:
            flat = read_figures(f"{arguments.views_dir}/work/timing.flat.{corner}.tsv")
            macro = read_figures(f"{arguments.views_dir}/work/timing.macro.{corner}.tsv")
            arcs = liberty_arcs(f"{arguments.views_dir}/{arguments.design}.{corner}.lib")
        except (OSError, ValueError, StopIteration) as error:
            failures.append(f"{corner}: {error}")
            continue

        # arcs of the abstract, for every port that flat timing reaches
        for port, (setup, hold, _) in sorted(flat.items()):
            if math.isinf(setup) and math.isinf(hold):
                continue
            missing = expected_arcs(port) - arcs.get(port, set())
            if missing:
                failures.append(f"{corner} {port}: the abstract lacks {' '.join(sorted(kind for _, kind in missing))}")
        for lane in range(2):
            if ("core_clk", "falling_edge") not in arcs.get(f"tx{lane}_fclk", set()):
                failures.append(f"{corner} tx{lane}_fclk: no arc from the falling edge of core_clk")

        for group, pattern in groups():
            ports = sorted(port for port in flat if pattern.match(port))
            if not ports:
                failures.append(f"{corner} {group}: no ports")
                continue
            for check, index in (("setup", 0), ("hold", 1)):
                timed = [port for port in ports if not math.isinf(flat[port][index])]
                for port in ports:
                    if port not in macro:
                        failures.append(f"{corner} {group} {check}: {port} has no figure in the abstract")
                    elif math.isinf(flat[port][index]) != math.isinf(macro[port][index]):
                        failures.append(f"{corner} {group} {check}: {port} is timed in one view only")
                if not timed:
                    failures.append(f"{corner} {group} {check}: no timed port")
                    continue
                worst_flat = min(timed, key=lambda port: flat[port][index])
                macro_timed = [port for port in timed if port in macro and not math.isinf(macro[port][index])]
                if not macro_timed:
                    failures.append(f"{corner} {group} {check}: no figure in the abstract")
                    continue
                worst_macro = min(macro_timed, key=lambda port: macro[port][index])
                optimism = max(macro[port][index] - flat[port][index] for port in macro_timed)
                if optimism > OPTIMISM_LIMIT_PS:
                    failures.append(f"{corner} {group} {check}: the abstract is {optimism:.1f} ps optimistic")
                sram = "yes" if any(flat[port][2] == "1" for port in timed) else "no"
                rows.append((corner, group, check, len(timed), flat[worst_flat][index], worst_flat,
                             macro[worst_macro][index], worst_macro, sram))

    print("Worst slack in ps of each lane and of the register port, flat timing of the routed netlist with its")
    print("parasitics against the Liberty abstract in a wrapper, functional mode, without input driving cells")
    print()
    print(f"{'corner':6} {'group':8} {'check':5} {'ports':>5} {'flat':>9} {'abstract':>9} {'diff':>7} "
          f"{'sram':>4}  worst port, flat / abstract")
    for corner, group, check, count, flat_slack, flat_port, macro_slack, macro_port, sram in rows:
        ports = flat_port if flat_port == macro_port else f"{flat_port} / {macro_port}"
        print(f"{corner:6} {group:8} {check:5} {count:5d} {flat_slack:9.1f} {macro_slack:9.1f} "
              f"{macro_slack - flat_slack:7.1f} {sram:>4}  {ports}")
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures or not rows:
        return 1
    print(f"PASS  every figure is there in both views, and the abstract is nowhere more than "
          f"{OPTIMISM_LIMIT_PS:.0f} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
