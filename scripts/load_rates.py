#!/usr/bin/env python3
"""Register load rates on the workload run of the testbench, from the lines of the load rate monitor."""

import argparse
import json
import os
import re
import sys
import textwrap

FIELDS = ("registers", "cycles", "loads", "toggles", "window_cycles", "window_loads", "window_toggles")
RUN_FIELDS = FIELDS[:4]


def arguments(tree, extra):
    with open(os.path.join(tree, "design.json")) as source:
        design = json.load(source)
    bench = design["bench"]
    lines = [f"--top-module {bench['top']}", f"--timescale {bench.get('timescale', '1ns/1ps')}"]
    lines += [f"-I{os.path.join(tree, folder)}" for folder in bench.get("inc", []) + design.get("inc", [])]
    lines += extra
    lines += [os.path.join(tree, "sim", f"{macro}.sv") for macro in design.get("macros", [])]
    lines += [os.path.join(tree, path) for path in design["files"] + bench["files"]]
    return lines


def core_period(tree):
    with open(os.path.join(tree, "design.json")) as source:
        design = json.load(source)
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")


def has_clock_gates(argument_file):
    pattern = re.compile(r"^\s*module\s+clock_gate\b", re.MULTILINE)
    with open(argument_file) as listing:
        sources = [line.strip() for line in listing if line.strip().endswith(".sv") or line.strip().endswith(".v")]
    for path in sources:
        with open(path) as source:
            if pattern.search(source.read()):
                return True
    return False


def expected_groups(stabilizers):
    rows = stabilizers // 32
    groups = []
    array = "u_stabilizer_array"
    for slot in range(2):
        groups += [(f"{array} slot_entry[{slot}][{row}]", "core_clk") for row in range(rows)]
        groups.append((f"{array} slot_entry[{slot}]", "core_clk"))
    groups += [(f"{array} previous_outcome[{row}]", "core_clk") for row in range(rows)]
    groups += [(f"{array} previous_outcome", "core_clk"), (f"{array} row_event, row_leak", "core_clk"),
               (f"{array} all registers", "core_clk")]

    for lane in range(8):
        lookup = f"g_lane[{lane}].u_map_lookup"
        for slot in range(2):
            groups += [(f"{lookup} tone_map[{slot}][{line}]", "core_clk") for line in range(8)]
            groups.append((f"{lookup} tone_map[{slot}]", "core_clk"))
        groups += [(f"{lookup} {name}", "core_clk")
                   for name in ("record path", "map read", "other registers", "all registers")]
    for slot in range(2):
        groups += [(f"map_lookup tone_map[{slot}][{line}]", "core_clk") for line in range(8)]
        groups.append((f"map_lookup tone_map[{slot}]", "core_clk"))
    groups += [(f"map_lookup {name}", "core_clk")
               for name in ("record path", "map read", "other registers", "all registers")]

    for lane in range(8):
        clock = f"rx{lane}_fclk"
        fifo = f"g_lane[{lane}].u_rx_fifo"
        groups.append((f"g_lane[{lane}].u_rx_capture all registers", clock))
        groups += [(f"{fifo} entries[{word}]", clock) for word in range(8)]
        groups += [(f"{fifo} {name}", clock)
                   for name in ("entries", "write pointer", "write side synchronizers", "write side")]
        groups += [(f"{fifo} {name}", "core_clk")
                   for name in ("read pointer", "staging words", "read side synchronizers", "read side")]
    groups.append(("rx_fifo read side", "core_clk"))

    window = "u_round_window"
    groups += [(f"{window} feedline_count[{slot}]", "core_clk") for slot in range(2)]
    groups += [(f"{window} feedline_error[{slot}]", "core_clk") for slot in range(2)]
    groups += [(f"{window} {name}", "core_clk") for name in ("close_mask", "other registers", "all registers")]

    groups += [(f"u_event_packer {name}", "core_clk")
               for name in ("history_buffer", "upper_half", "other registers", "all registers")]
    groups += [("u_history read_word (SRAM read data)", "core_clk"), ("u_history other registers", "core_clk")]
    groups += [(f"u_reg_block {name}", "core_clk")
               for name in ("configuration registers", "drop counters", "other registers", "all registers")]
    groups += [("u_reg_port requester side", "reg_clk"), ("u_reg_port core side", "core_clk")]
    groups += [("u_tx_lane_0 all registers", "core_clk"), ("u_tx_lane_1 all registers", "core_clk"),
               ("tx_lane all registers", "core_clk"), ("u_core_reset_sync chain", "core_clk")]
    groups += [("total", clock) for clock in ["core_clk"] + [f"rx{lane}_fclk" for lane in range(8)] + ["reg_clk"]]
    return groups


def read_log(path, failures):
    log = {"groups": {}, "gates": {}, "order": [], "uneven": [], "passed": False}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("BENCH PASS"):
                log["passed"] = True
            elif fields[0] == "LOAD":
                if len(fields) != 10 or not all(re.fullmatch(r"\d+", value) for value in fields[3:]):
                    failures.append(f"{path} line {number} does not parse: {line.strip()}")
                    continue
                log["groups"][(fields[1], fields[2])] = dict(zip(FIELDS, map(int, fields[3:])))
                log["order"].append((fields[1], fields[2]))
            elif fields[0] == "GATE":
                if len(fields) != 6 or not all(re.fullmatch(r"\d+", value) for value in fields[2:]):
                    failures.append(f"{path} line {number} does not parse: {line.strip()}")
                    continue
                log["gates"][fields[1]] = tuple(map(int, fields[2:]))
            elif fields[0] == "LOAD_UNEVEN" and len(fields) == 3:
                log["uneven"].append((fields[1], fields[2]))
            elif fields[0] in ("LOAD_ACTIVITY", "LOAD_WINDOW") and len(fields) == 3:
                log[fields[0]] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "LOAD_STABILIZERS" and len(fields) == 2:
                log["stabilizers"] = int(fields[1])
    return log


def check(run, traffic, gates, failures):
    for name, log in (("run", run), ("traffic run", traffic)):
        if not log["passed"]:
            failures.append(f"the {name} of the workload did not pass the testbench")
        for key in log["uneven"]:
            failures.append(f"{key[0]} ({key[1]}): its registers were counted over different cycles in the {name}")
        for key in ("LOAD_ACTIVITY", "stabilizers"):
            if key not in log:
                failures.append(f"the {name} printed no {key.lower()} line")
    if failures:
        return []

    first, last = run["LOAD_ACTIVITY"]
    if first < 0 or last <= first:
        failures.append(f"no traffic in the workload: activity from {first} to {last} ps")
    if traffic.get("LOAD_WINDOW") != run["LOAD_ACTIVITY"]:
        failures.append(f"the traffic run counted over {traffic.get('LOAD_WINDOW')}, not {run['LOAD_ACTIVITY']}")
    if traffic["LOAD_ACTIVITY"] != run["LOAD_ACTIVITY"]:
        failures.append("the two runs of the workload differ in their traffic")

    expected = expected_groups(run["stabilizers"])
    order = expected + [key for key in run["order"] if key not in set(expected)]
    for key in expected:
        if key not in run["groups"]:
            failures.append(f"missing group {key[0]} ({key[1]})")
        elif key not in traffic["groups"]:
            failures.append(f"missing group {key[0]} ({key[1]}) in the traffic run")
    for key in order:
        if key not in run["groups"] or key not in traffic["groups"]:
            continue
        whole, window = run["groups"][key], traffic["groups"][key]
        if any(whole[field] != window[field] for field in RUN_FIELDS):
            failures.append(f"{key[0]} ({key[1]}): the two runs of the workload differ")
        if window["registers"] <= 0:
            failures.append(f"{key[0]} ({key[1]}): no registers")
        if window["cycles"] <= 0 or window["window_cycles"] <= 0:
            failures.append(f"{key[0]} ({key[1]}): no workload cycles")

    by_clock = {}
    for key in order:
        if key in traffic["groups"]:
            group = traffic["groups"][key]
            by_clock.setdefault(key[1], set()).add((group["cycles"], group["window_cycles"]))
    for clock, counts in sorted(by_clock.items()):
        if len(counts) > 1:
            failures.append(f"groups on {clock} differ in their cycles: {sorted(counts)}")

    if gates and not traffic["gates"]:
        failures.append("the RTL has clock gates but no enable was measured")
    for path, counts in traffic["gates"].items():
        if counts[0] <= 0 or counts[2] <= 0:
            failures.append(f"clock gate {path}: no workload cycles")
    return [key for key in order if key in traffic["groups"]]


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rates(group):
    return (percent(group["loads"], group["cycles"]),
            percent(group["toggles"], group["registers"] * group["cycles"]),
            percent(group["window_loads"], group["window_cycles"]),
            percent(group["window_toggles"], group["registers"] * group["window_cycles"]))


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_outputs(order, traffic, text_path, table_path, period):
    groups = traffic["groups"]
    first, last = traffic["LOAD_WINDOW"]
    core_cycles = groups[("total", "core_clk")]
    header = ["group", "clock", "registers", "cycles", "loads", "toggles", "traffic cycles", "traffic loads",
              "traffic toggles", "load %", "mean %", "traffic load %", "traffic mean %"]
    rows = []
    for key in order:
        group = groups[key]
        rows.append([key[0], key[1]] + [str(group[field]) for field in FIELDS] +
                    [f"{value:.3f}" for value in rates(group)])
    with open(text_path, "w") as text:
        text.write(f"workload: {core_cycles['cycles']} core_clk cycles after reset release, "
                   f"traffic from {first} to {last} ps ({core_cycles['window_cycles']} core_clk cycles)\n\n")
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            text.write("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))) + "\n")
        if traffic["gates"]:
            text.write("\nclock gate enable duty\n")
            for path, counts in sorted(traffic["gates"].items()):
                text.write(f"{path}  run {percent(counts[1], counts[0]):.3f} %  "
                           f"traffic {percent(counts[3], counts[2]):.3f} %\n")
        text.write(f"PASS  {len(order)} groups\n")

    share = percent(core_cycles["window_cycles"], core_cycles["cycles"])
    paragraphs = [
        f"The workload run of the testbench (+test=workload, seed 1, core_clk period {period} ns) gives these register "
        "load rates. A register is one flop, and it loads in a cycle when its value after the clock edge differs "
        "from its value before. A group's load rate is the share of its clock's cycles in which at least one of its "
        "registers loads, and its mean is the load rate averaged over its registers.",
        f"The run columns count every cycle after the reset release of the group's clock ({core_cycles['cycles']} "
        f"core_clk cycles). The traffic columns count the cycles from the first record counted into a round to the "
        f"last flit sent ({core_cycles['window_cycles']} core_clk cycles, {share:.1f} % of the run). Groups named by "
        "a module (map_lookup, rx_fifo, tx_lane) take every instance together, and a register can belong to several "
        "groups. The read_word group is the SRAM read data behind the port select, which holds no flop, so it is "
        "left out of the totals."]
    table = [".. generated by make load_rates (scripts/load_rates.py) from the workload run of the testbench", ""]
    for paragraph in paragraphs:
        table += textwrap.wrap(paragraph, 110) + [""]
    table_rows = []
    for key in order:
        group = groups[key]
        table_rows.append([key[0], key[1], str(group["registers"])] + [f"{value:.3f}" for value in rates(group)])
    table += simple_table(["Group", "Clock", "Registers", "Run load %", "Run mean %", "Traffic load %",
                           "Traffic mean %"], table_rows)
    if traffic["gates"]:
        gate_rows = [[path, f"{percent(counts[1], counts[0]):.3f}", f"{percent(counts[3], counts[2]):.3f}"]
                     for path, counts in sorted(traffic["gates"].items())]
        table += [""] + textwrap.wrap("Each clock gate's enable duty is the share of its clock's cycles in which "
                                      "the enable is 1 at the rising edge.", 110) + [""]
        table += simple_table(["Clock gate", "Run enable %", "Traffic enable %"], gate_rows)
    with open(table_path, "w") as output:
        output.write("\n".join(table) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("arguments", help="compiler arguments of the testbench of a checkout")
    listing.add_argument("tree")
    listing.add_argument("extra", nargs="*", help="files compiled ahead of the design")
    period = commands.add_parser("period", help="core_clk period of a checkout in ns")
    period.add_argument("tree")
    report = commands.add_parser("report", help="check the two runs and write the tables")
    report.add_argument("run", help="log of the workload run")
    report.add_argument("traffic", help="log of the run that counts the traffic window")
    report.add_argument("--arguments", required=True, help="compiler argument file of the runs")
    report.add_argument("--period", required=True)
    report.add_argument("--text", required=True)
    report.add_argument("--table", required=True)
    options = parser.parse_args()

    if options.command == "arguments":
        print("\n".join(arguments(options.tree, options.extra)))
        return 0
    if options.command == "period":
        print(core_period(options.tree))
        return 0

    failures = []
    run = read_log(options.run, failures)
    traffic = read_log(options.traffic, failures)
    order = check(run, traffic, has_clock_gates(options.arguments), failures)
    if failures:
        with open(options.text, "w") as text:
            for failure in failures:
                print(f"FAIL  {failure}")
                text.write(f"FAIL  {failure}\n")
        return 1
    write_outputs(order, traffic, options.text, options.table, options.period)
    print(f"PASS  {len(order)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
