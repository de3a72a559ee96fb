#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : checks of the hand-off constraints, models and LEF
# ============================================================================

import argparse
import re
import sys

SLACK_TOLERANCE_PS  = 2.0
SLACK_TOLERANCE_PCT = 1.0
PERIOD_TOLERANCE_PS = 0.01
SCAN_CHAINS         = 8

# Pin plan of the floorplan document (Floorplan, Clocks and Scan, section
# 1.3): edge, layer, and the farthest distance from the centre line.
PIN_PLAN = [
    (re.compile(r"^dac_"), "east", "M4", None),
    (re.compile(r"^pl_"), "west", "M4", None),
    (re.compile(r"^(ahb_|hclk$|hresetn$)"), "north", "M5", None),
    (re.compile(r"^clk_core$"), "south", "M5", 1.0),
    (re.compile(r"^(rst_core_n|scan_|test_mode$)"), "south", "M5", 20.0),
]
SUPPLY_PINS   = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER  = "M9"
METAL_LAYERS  = [f"M{index}" for index in range(1, 10)]


def fail(message):
    print(f"handoff_check: {message}")
    sys.exit(1)


# ============================================================================
# Constraints read by the timer
# ============================================================================

def check_constraints(arguments):
    faults = []

    with open(arguments.log) as log:
        lines = log.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("handoff: reading ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("handoff: read ")), None)
    if start is None or end is None or end < start:
        fail(f"{arguments.log}: the constraints were not read to their end")
    for line in lines[start + 1:end]:
        if re.match(r"\s*(Warning|Error)\b", line) or "not found" in line:
            faults.append(f"while reading: {line.strip()}")
    if not any(line.startswith("handoff: wrote ") for line in lines[end:]):
        fail(f"{arguments.log}: the session ended before its slack table")

    with open(arguments.setup) as setup:
        text = setup.read().strip()
    if text and not scan_data_only(text, arguments.mode):
        shown = text.splitlines()
        faults.append(f"check_setup: {len(shown)} lines, first: {shown[0].strip()}")

    clocks = {}
    with open(arguments.clocks) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                fail(f"{arguments.clocks}: unparsed line: {line.strip()}")
            name, period, rise, fall, generated, sources, cells = words
            clocks[name] = {"period": float(period), "rise": float(rise), "fall": float(fall),
                            "generated": generated == "1", "sources": sources.split(","),
                            "cells": cells.split(",")}

    faults += judge_clocks(clocks, arguments.mode, arguments.view)
    if arguments.block_sdc and "clk_core" in clocks:
        period = core_period(arguments.block_sdc)
        if abs(clocks["clk_core"]["period"] - period) > PERIOD_TOLERANCE_PS:
            faults.append(f"clk_core period {clocks['clk_core']['period']} ps, not the {period} ps "
                          f"of {arguments.block_sdc}")

    for fault in faults:
        print(f"handoff_check: {arguments.setup.rsplit('.', 1)[0]}: {fault}")
    if faults:
        sys.exit(1)
    print(f"handoff_check: {arguments.log}: constraints read cleanly, clocks {', '.join(sorted(clocks))}")


def core_period(path):
    with open(path) as sdc:
        periods = re.findall(r"^set core_period ([\d.]+)\s*$", sdc.read(), re.M)
    if len(periods) != 1:
        fail(f"{path}: expected one 'set core_period' line, found {len(periods)}")
    return float(periods[0])


# In shift mode the converter inputs are false paths, and they reach only the
# data pins of their capture flops (make shift-data-pins).
CONVERTER_DATA_PIN = re.compile(r"^u_back_end\.u_loop\.u_converter\.(level|strobe)\[\d\]\S*/D$")
CONVERTER_INPUTS = 7


def scan_data_only(text, mode):
    """In functional mode the scan inputs are false paths, so the scan-data
    pin of the first flop of each chain is left without a check. In shift
    mode the converter inputs are, so the data pins of their capture flops
    that see nothing else are. Nothing else may be unconstrained."""
    lines = text.splitlines()
    match = re.match(r"Warning: There are (\d+) unconstrained endpoints\.$", lines[0].strip())
    if not match:
        return False
    pins = [line.strip() for line in lines[1:]]
    if int(match.group(1)) != len(pins):
        return False
    if mode == "func":
        return len(pins) <= SCAN_CHAINS and all(pin.endswith("/SI") for pin in pins)
    return len(pins) <= CONVERTER_INPUTS and all(CONVERTER_DATA_PIN.match(pin) for pin in pins)


def judge_clocks(clocks, mode, view):
    faults = []
    port_clocks = {"func": ["clk_core", "hclk"], "shift": ["scan_clk"]}[mode]
    divided = {"clk_div2": 2, "clk_div4": 4} if mode == "func" and view == "netlist" else {}
    expected = set(port_clocks) | set(divided)
    if set(clocks) != expected:
        faults.append(f"clocks {sorted(clocks)}, expected {sorted(expected)}")
        return faults
    for name in port_clocks:
        clock = clocks[name]
        if clock["generated"] or clock["sources"] != [name] or clock["cells"] != ["port"]:
            faults.append(f"{name} is not a clock on its own port: {clock}")
    core = clocks.get("clk_core")
    for name, ratio in divided.items():
        clock = clocks[name]
        if not clock["generated"]:
            faults.append(f"{name} is not a generated clock")
        if len(clock["cells"]) != 1 or not clock["cells"][0].startswith("ICG"):
            faults.append(f"{name} leaves {clock['sources']} ({clock['cells']}), not a divider gate")
        if abs(clock["period"] - ratio * core["period"]) > PERIOD_TOLERANCE_PS:
            faults.append(f"{name} period {clock['period']} ps, not {ratio} core periods")
        if abs(clock["rise"] - core["rise"]) > PERIOD_TOLERANCE_PS or \
           abs(clock["fall"] - core["fall"]) > PERIOD_TOLERANCE_PS:
            faults.append(f"{name} edges {clock['rise']} and {clock['fall']} ps, not the core clock's first pulse")
    return faults


# ============================================================================
# Netlist against model
# ============================================================================

def read_slacks(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                fail(f"{path}: unparsed line: {line.strip()}")
            port, direction, setup, hold = words
            values = []
            for word in (setup, hold):
                if word == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        fail(f"{path}: unparsed slack '{word}' of {port}")
            rows[port] = (direction, values)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def compare(arguments):
    netlist = read_slacks(arguments.netlist)
    model = read_slacks(arguments.model)
    if set(netlist) != set(model):
        only = sorted(set(netlist) ^ set(model))
        fail(f"{arguments.case}: the netlist and the model differ in ports: {only[:5]}")

    lines = ["# port\tdirection\tcheck\tnetlist_ps\tmodel_ps\tdifference_ps\tverdict"]
    for port in sorted(netlist):
        direction = netlist[port][0]
        for index, check in enumerate(("setup", "hold")):
            flat = netlist[port][1][index]
            cell = model[port][1][index]
            if flat is None and cell is None:
                verdict, difference = "untimed", ""
            elif flat is None or cell is None:
                verdict, difference = "miss", ""
            else:
                difference = cell - flat
                tolerance = max(SLACK_TOLERANCE_PS, abs(flat) * SLACK_TOLERANCE_PCT / 100)
                if abs(difference) <= tolerance:
                    verdict = "agrees"
                else:
                    verdict = "miss"
                difference = f"{difference:.3f}"
            lines.append("\t".join([port, direction, check, show(flat), show(cell), difference, verdict]))

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    misses = sum(1 for line in lines if line.endswith("\tmiss"))
    print(f"handoff_check: {arguments.case}: {len(netlist)} ports, {misses} misses")


def show(value):
    return "none" if value is None else f"{value:.3f}"


# ============================================================================
# Table for the run record
# ============================================================================

def table(arguments):
    manifest = {}
    with open(arguments.manifest) as lines:
        for line in lines:
            match = re.match(r"#\s*(\w[\w ]*):\s*(.*)$", line)
            if match:
                manifest[match.group(1).strip()] = match.group(2).strip()

    summaries = []
    miss_rows = []
    for path in arguments.compares:
        case = path.rsplit("/", 1)[-1].split(".")[0]
        rows = []
        with open(path) as compared:
            for line in compared:
                if line.startswith("#"):
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) != 7:
                    fail(f"{path}: unparsed line: {line.strip()}")
                rows.append(words)
        timed = [row for row in rows if row[6] != "untimed"]
        ports = len({row[0] for row in timed})
        summary = [case, first_port_clock(path.rsplit(".", 1)[0] + ".netlist.clocks"), str(ports)]
        for check in ("setup", "hold"):
            both = [row for row in timed if row[2] == check and row[3] != "none" and row[4] != "none"]
            if not both:
                summary += ["none", "none", "none"]
                continue
            summary.append(f"{min(float(row[3]) for row in both):.1f}")
            summary.append(f"{min(float(row[4]) for row in both):.1f}")
            summary.append(f"{max(abs(float(row[5])) for row in both):.1f}")
        misses = [row for row in timed if row[6] == "miss"]
        tighter = sum(1 for row in misses if row[5] and float(row[5]) < 0)
        summary.append(f"{len(misses)} ({tighter} tighter)")
        summaries.append(summary)
        for row in sorted(misses, key=lambda row: -abs(float(row[5])) if row[5] else 0)[:arguments.listed]:
            miss_rows.append([case, row[0], row[2], row[3], row[4], row[5] or "one side untimed"])

    headers = ["Case", "Clock period", "Ports", "Setup, netlist", "Setup, model", "Worst setup difference",
               "Hold, netlist", "Hold, model", "Worst hold difference", "Misses"]
    text = [
        ".. Written by scripts/handoff_check.py table (make handoff-check). Do not edit.",
        "",
        f"Layout: {manifest.get('layout', 'unknown')}. Commit: {manifest.get('commit', 'unknown')}.",
        "Periods, slacks and differences in ps. A difference is the model's slack less the netlist's.",
        "",
    ]
    text += rst_table(headers, summaries)
    if miss_rows:
        text += ["", f"Largest misses of each case (up to {arguments.listed}):", ""]
        text += rst_table(["Case", "Port", "Check", "Netlist", "Model", "Difference"], miss_rows)
    with open(arguments.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))

    total = sum(int(summary[-1].split()[0]) for summary in summaries)
    if total:
        fail(f"{total} port checks miss the netlist by more than {SLACK_TOLERANCE_PS} ps "
             f"and {SLACK_TOLERANCE_PCT}%")


def first_port_clock(path):
    """The core clock of a functional case, the scan clock of a shift case."""
    try:
        with open(path) as table:
            rows = [line.split("\t") for line in table if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name in ("clk_core", "scan_clk"):
        for row in rows:
            if row[0] == name:
                return f"{name} {float(row[1]):.3f}"
    fail(f"{path} holds neither clk_core nor scan_clk")


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": None, "shapes": []}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(layer)
            elif words[0] == "RECT" and pin and not in_obstruction:
                macro["pins"][pin]["shapes"].append((layer, [float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if "size" not in macro or not macro["pins"]:
        fail(f"{path} holds no macro with a size and pins")
    return macro


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touching = []
    if abs(x1) < 1e-6:
        touching.append("west")
    if abs(x2 - width) < 1e-6:
        touching.append("east")
    if abs(y1) < 1e-6:
        touching.append("south")
    if abs(y2 - height) < 1e-6:
        touching.append("north")
    return touching


def check_lef(arguments):
    macro = read_lef(arguments.lef)
    width, height = macro["size"]
    faults = []
    signal_pins = 0
    for name, pin in sorted(macro["pins"].items()):
        if name in SUPPLY_PINS:
            layers = {layer for layer, _ in pin["shapes"]}
            if pin["use"] != SUPPLY_PINS[name] or layers != {SUPPLY_LAYER}:
                faults.append(f"{name}: use {pin['use']} on {sorted(layers)}, expected {SUPPLY_PINS[name]} on {SUPPLY_LAYER}")
            continue
        signal_pins += 1
        base = re.sub(r"\[\d+\]$", "", name)
        plan = next((entry for entry in PIN_PLAN if entry[0].search(base)), None)
        if plan is None:
            faults.append(f"{name}: no edge in the pin plan")
            continue
        _, edge, layer, from_centre = plan
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes, expected one")
            continue
        shape_layer, rect = pin["shapes"][0]
        edges = edge_of(rect, width, height)
        if shape_layer != layer or edges != [edge]:
            faults.append(f"{name}: {shape_layer} on {edges or 'no edge'}, expected {layer} on {edge}")
        if from_centre is not None:
            offset = abs((rect[0] + rect[2]) / 2 - width / 2)
            if offset > from_centre:
                faults.append(f"{name}: {offset:.3f} um from the centre line, more than {from_centre}")
    for name in SUPPLY_PINS:
        if name not in macro["pins"]:
            faults.append(f"no supply pin {name}")
    missing = [layer for layer in METAL_LAYERS if layer not in macro["obstructions"]]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")

    for fault in faults:
        print(f"handoff_check: {arguments.lef}: {fault}")
    if faults:
        sys.exit(1)
    message = (f"{macro['name']} {width} x {height} um, {signal_pins} signal pins on their planned edges "
               f"and layers, supply pins on {SUPPLY_LAYER}, obstructions on {', '.join(METAL_LAYERS)}")
    with open(arguments.output, "w") as output:
        output.write(message + "\n")
    print(f"handoff_check: {message}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("--log", required=True)
    constraints.add_argument("--setup", required=True)
    constraints.add_argument("--clocks", required=True)
    constraints.add_argument("--mode", required=True, choices=["func", "shift"])
    constraints.add_argument("--view", required=True, choices=["netlist", "model"])
    constraints.add_argument("--block-sdc")

    compared = commands.add_parser("compare")
    compared.add_argument("--case", required=True)
    compared.add_argument("--netlist", required=True)
    compared.add_argument("--model", required=True)
    compared.add_argument("--output", required=True)

    tabled = commands.add_parser("table")
    tabled.add_argument("--manifest", required=True)
    tabled.add_argument("--output", required=True)
    tabled.add_argument("--listed", type=int, default=5)
    tabled.add_argument("compares", nargs="+")

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--output", required=True)

    arguments = parser.parse_args()
    {"constraints": check_constraints, "compare": compare, "table": table, "lef": check_lef}[arguments.command](arguments)


if __name__ == "__main__":
    main()
