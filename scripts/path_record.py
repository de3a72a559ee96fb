#!/usr/bin/env python3
# ============================================================================
# path_record.py : run record of the routed worst paths
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

RELATED = ("clk_core", "clk_div2", "clk_div4")
CLOCKS = RELATED + ("hclk",)
SHIFT_CLOCKS = ("scan_clk",)
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CHECKS = ("setup", "hold")

PATH_FIELDS = ("check", "rank", "start", "end", "launch_clock", "capture_clock", "slack",
               "launch", "capture", "window", "arrival", "start_arc", "cells", "buffers",
               "cell_delay", "wire_delay", "pessimism")
PATH_NUMBERS = ("rank", "slack", "launch", "capture", "window", "arrival", "start_arc", "cells",
                "buffers", "cell_delay", "wire_delay", "pessimism")

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--paths", required=True,
                    help="folder of the paths_CORNER.tsv and shift_CORNER.tsv files")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--target", required=True)
parser.add_argument("--reading", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"path_record: {message}")
    sys.exit(1)


# ============================================================================
# Timer results
# ============================================================================

def read_corner(mode, corner, process):
    name = f"{'paths' if mode == 'func' else 'shift'}_{corner}.tsv"
    path = os.path.join(arguments.paths, name)
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read the {mode} paths at the {corner} corner ({error})")
    if not lines or lines[-1] != ["done"]:
        fail(f"{path} is cut short")

    result = {"periods": {}, "groups": [], "classes": {}, "chains": [],
              "paths": {check: {} for check in CHECKS}, "empty": {check: {} for check in CHECKS},
              "outside": {check: [] for check in CHECKS}, "links": {check: {} for check in CHECKS},
              "endpoints": {check: {} for check in CHECKS}}
    for fields in lines[:-1]:
        kind, rest = fields[0], fields[1:]
        try:
            if kind == "corner":
                result["corner"] = list(rest)
                if len(rest) != 2:
                    raise ValueError
            elif kind == "mode":
                (result["mode"],) = rest
            elif kind == "period":
                result["periods"][rest[0]] = float(rest[1])
            elif kind == "multicycle":
                result["multicycle"] = int(rest[0])
            elif kind == "group":
                result["groups"].append(rest[0])
            elif kind == "class":
                key, label, launch, capture, selection, flags = rest
                result["classes"][key] = dict(label=label, launch=launch.split(), capture=capture.split(),
                                              selection=selection, flags=flags)
                result["groups"].append(key)
            elif kind == "path":
                if len(rest) != len(PATH_FIELDS) + 1:
                    raise ValueError
                entry = dict(zip(PATH_FIELDS, rest[1:]))
                for field in PATH_NUMBERS:
                    if entry[field] != "-":
                        float(entry[field])
                result["paths"][entry["check"]].setdefault(rest[0], []).append(entry)
            elif kind == "empty":
                group, check, reason = rest
                result["empty"][check][group] = reason
            elif kind == "outside":
                if len(rest) != (7 if mode == "func" else 6):
                    raise ValueError
                result["outside"][rest[0]].append(rest[1:])
            elif kind == "links":
                check, key, count = rest
                result["links"][check][key] = int(count)
            elif kind == "chain":
                source, sink, flops, clocks = rest
                result["chains"].append((source, sink, int(flops), clocks.split()))
            elif kind == "endpoints":
                check, group, worst_slack, total, failing, count = rest
                result["endpoints"][check][group] = (float(worst_slack), float(total), int(failing), int(count))
            elif kind == "scan_flops":
                (count,) = rest
                result["scan_flops"] = int(count)
            else:
                fail(f"unknown line in {path}: {fields}")
        except (ValueError, IndexError, KeyError):
            fail(f"unreadable {kind} line in {path}: {fields}")

    # Sections every file of the mode must hold
    for name in ("corner", "mode", "multicycle") + (("scan_flops",) if mode == "shift" else ()):
        if name not in result:
            fail(f"{path} has no {name} line")
    if result["mode"] != mode or result["corner"] != [corner, process]:
        fail(f"{path} holds {' '.join(result['corner'])} in {result['mode']} mode")
    for clock in (CLOCKS if mode == "func" else SHIFT_CLOCKS):
        if clock not in result["periods"] or clock not in result["groups"]:
            fail(f"{path} has no period or group of {clock}")
    if not result["classes"]:
        fail(f"{path} has no class")
    if mode == "shift" and not result["chains"]:
        fail(f"{path} has no chain")
    for check in CHECKS:
        if not result["endpoints"][check]:
            fail(f"{path} has no {check} endpoint census")
        if mode == "shift":
            for key in result["classes"]:
                if not result["links"][check].get(key):
                    fail(f"class {key} takes no {check} chain link in {path}")
        for group in result["groups"]:
            if group not in result["paths"][check] and group not in result["empty"][check]:
                fail(f"group {group} has no {check} path and no reason in {path}")
    return result


results = {corner: read_corner("func", corner, process) for corner, process in CORNERS}
slow = results["slow"]
for corner, _ in CORNERS:
    if results[corner]["groups"] != slow["groups"]:
        fail(f"the {corner} and slow corners were run with different classes")
groups = slow["groups"]
classes = slow["classes"]

shift = {corner: read_corner("shift", corner, process) for corner, process in CORNERS}
shift_slow = shift["slow"]
for corner, _ in CORNERS:
    for part in ("groups", "links", "chains", "scan_flops"):
        if shift[corner][part] != shift_slow[part]:
            fail(f"the {corner} and slow shift corners differ in their {part}")
shift_groups = shift_slow["groups"]
shift_classes = shift_slow["classes"]


# ============================================================================
# Text helpers
# ============================================================================

def literal(text):
    return f"``{text}``"


def short_name(pin):
    return literal(re.sub(r"\$_\w+(?=/|$)", "", pin))


def label(group, known=None):
    known = classes if known is None else known
    return known[group]["label"] if group in known else group


def number(text):
    return None if text == "-" else float(text)


def table(headers, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    return sha.hexdigest()[:12]


def wrap(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def clock_list(names):
    return ", ".join(names)


# ============================================================================
# Record
# ============================================================================

run = arguments.run
title = f"Routed Paths of Run {run}"
out = [
    ".. " + "=" * 76,
    f".. {os.path.basename(arguments.output)} : routed worst paths of run {run}",
    ".. " + "=" * 76,
    "",
    "=" * (len(title) + 4),
    f"  {title}",
    "=" * (len(title) + 4),
    "",
]

# 1. Layout and method
out += heading("1. Layout and Method", "=")
out += wrap(
    f"This record lists the worst routed paths of run ``{run}`` by clock and by crossing "
    "class in functional mode, and by clock and chain class in scan shift mode (section 6). "
    f"Sections 1 to 6 were generated by ``{arguments.target}`` at commit "
    f"``{arguments.commit}``, and section 7 is kept by hand in {arguments.reading} and "
    "copied in by the same target. The timer read the final netlist (SHA-256 "
    f"``{digest(arguments.netlist)}``), its extracted parasitics (``{digest(arguments.spef)}``) "
    "and the functional or shift constraints.")
out += wrap(
    "Setup and hold are read at each of SS, TT and FF, each corner and mode in a timer session "
    "of its own. "
    "Every session propagates the clocks, applies the OCV derates of the constraints and takes out "
    "the clock reconvergence pessimism. Each table row is the worst path to one endpoint, and the "
    "five worst endpoints of each group are listed. Times are in ps. Launch and capture are the "
    "clock arrivals at the start and end register clock pins, counted from their clock edges, "
    "the window is the time between the launch and capture edges, and the arrival is the data "
    "arrival counted from the launch edge. A dash marks a port or a max-delay bound that "
    "ignores the clock latency. Register names are given without the suffix that synthesis "
    "appends (such as ``$_DFF_P_``).")

# Multicycle paths and crossing windows, as the timer holds them
multicycles = max(results[corner]["multicycle"] for corner, _ in CORNERS)
off_period = []
host_bounds = {"into the core clocks": set(), "into hclk": set()}
for group in groups:
    if group not in classes:
        continue
    for path in slow["paths"]["setup"].get(group, []):
        launch, capture = path["launch_clock"], path["capture_clock"]
        window = float(path["window"])
        if launch in RELATED and capture in RELATED and launch != capture:
            period = min(slow["periods"][launch], slow["periods"][capture])
            if abs(window - period) > 0.5:
                off_period.append(f"{short_name(path['start'])} to {short_name(path['end'])} ({window:.1f} ps)")
        elif launch == "hclk" and capture in RELATED:
            host_bounds["into the core clocks"].add(window)
        elif capture == "hclk" and launch in RELATED:
            host_bounds["into hclk"].add(window)

if multicycles:
    sentence = (f"The timer holds {multicycles} set_multicycle_path exceptions, so multicycle paths "
                "are set, and they must be read in the constraints.")
elif off_period:
    sentence = ("No multicycle path is set between the related clocks, but these listed crossing "
                "paths are not timed in one period of their faster clock: " + ", ".join(off_period) + ".")
else:
    sentence = ("No multicycle path is set between the related clocks (the timer holds no "
                "set_multicycle_path), and each crossing class between them is timed in one "
                "period of its faster clock.")
bounds = [f"{' and '.join(f'{value:.1f}' for value in sorted(values))} ps {direction}"
          for direction, values in host_bounds.items() if values]
if bounds:
    sentence += (" The host crossings are bounded instead by set_max_delay with the clock latency "
                 f"ignored, at {' and '.join(bounds)}, and have no hold check.")
out += wrap(sentence)

out += [
    "A clock group takes every path launched and captured by its clock, ports",
    "included, without the recovery and removal checks of the reset",
    "synchronizers. A crossing class takes register and macro paths only, chosen",
    "by their clocks and by the names of their start or end points in the flat",
    "netlist, as the table below gives. The timer takes the start registers and",
    "macros of a class by their output pins, and a lock-up latch by its name.",
    "",
]
rows = []
for key, entry in classes.items():
    selection = entry["selection"]
    if not selection:
        chosen = "the clocks alone"
    else:
        side, pattern = selection.split(" ", 1)
        chosen = {"start": "start in", "end": "end in", "either": "start or end in"}[side] + " " + literal(pattern)
    if entry["flags"] == "none":
        chosen += ", no path expected"
    elif entry["flags"] == "no_hold":
        chosen += ", no hold check"
    rows.append([entry["label"], clock_list(entry["launch"]), clock_list(entry["capture"]), chosen])
out += table(["Class", "Launch", "Capture", "Selected by"], rows) + [""]

outside = [(process, check, fields) for corner, process in CORNERS for check in CHECKS
           for fields in results[corner]["outside"][check]]
if outside:
    out += ["Some crossing endpoints fall in no class, judged by their worst path, as the",
            "table below gives.", ""]
    rows = [[process, check, launch, capture, count, slack, short_name(start), short_name(end)]
            for process, check, (launch, capture, count, slack, start, end) in outside]
    out += table(["Corner", "Check", "Launch", "Capture", "Endpoints", "Worst slack", "Start", "End"],
                 rows, right={4, 5}) + [""]
else:
    out += ["Every register crossing endpoint between different clocks falls in one of",
            "the classes at every corner and check, judged by its worst path.", ""]

# 2. Summary
out += heading("2. Worst Slack by Group", "=")
out += ["The worst slack of each functional group at each check and corner is given below.", ""]


def worst(result, check, group):
    if group in result["paths"][check]:
        return result["paths"][check][group][0]["slack"]
    return result["empty"][check][group]


def summary(mode_results, group_list, known):
    rows = [[label(group, known)] + [worst(mode_results[corner], check, group)
                                     for check in CHECKS for corner, _ in CORNERS]
            for group in group_list]
    headers = ["Group"] + [f"{check.capitalize()} {process}" for check in CHECKS for _, process in CORNERS]
    return table(headers, rows, right=set(range(1, len(headers)))) + [""]


def census(mode_results, check):
    """Endpoints of one check by group at each corner: count, worst slack,
    total negative slack and failing endpoints."""
    groups = sorted(set().union(*(mode_results[corner]["endpoints"][check] for corner, _ in CORNERS)))
    rows = []
    for group in groups:
        row = [group]
        for corner, _ in CORNERS:
            endpoints = mode_results[corner]["endpoints"][check]
            if group in endpoints:
                worst_slack, total, failing, count = endpoints[group]
                row += [f"{count:,}", f"{worst_slack:.1f}", f"{total:.1f}", f"{failing:,}"]
            else:
                row += ["-", "-", "-", "-"]
        rows.append(row)
    headers = ["Group"] + [f"{name} {process}" for _, process in CORNERS
                           for name in ("Ends", "WNS", "TNS", "Fail")]
    return table(headers, rows, right=set(range(1, len(headers)))) + [""]


def path_table(result, check, group_list, known):
    rows = []
    for group in group_list:
        first = True
        for path in result["paths"][check].get(group, []):
            rows.append([path["rank"], label(group, known) if first else "", short_name(path["start"]),
                         short_name(path["end"]), path["slack"], path["launch"], path["capture"],
                         path["window"], path["arrival"]])
            first = False
        if group in result["empty"][check]:
            rows.append(["-", label(group, known), result["empty"][check][group], "", "", "", "", "", ""])
    return table(["Rank", "Group", "Start point", "End point", "Slack", "Launch", "Capture",
                  "Window", "Arrival"], rows, right={4, 5, 6, 7, 8}) + [""]


MAKEUP_TEXT = (
    "The start arc is the clock-to-output time of the start register or the access time of a "
    "macro. Cells counts the cells between start and end, with the buffers among them. Skew is "
    "the capture clock arrival less the launch clock arrival, both with their derates, and CRPR "
    "is the clock reconvergence pessimism given back.")


def makeup_table(mode_results, group_list, known):
    rows = []
    for group in group_list:
        for check in CHECKS:
            for corner, process in CORNERS:
                paths = mode_results[corner]["paths"][check]
                if group in paths:
                    rows.append(makeup_row(label(group, known), f"{check} {process}", paths[group][0]))
    return table(["Group", "Check", "Slack", "Start arc", "Cells (buffers)", "Cell delay",
                  "Wire delay", "Skew", "CRPR"], rows, right={2, 3, 4, 5, 6, 7, 8}) + [""]


def makeup_row(name, check, path):
    launch, capture = number(path["launch"]), number(path["capture"])
    skew = "-" if launch is None or capture is None else f"{capture - launch:.1f}"
    return [name, check, path["slack"], path["start_arc"],
            f"{int(float(path['cells']))} ({int(float(path['buffers']))})",
            path["cell_delay"], path["wire_delay"], skew, path["pessimism"]]

out += summary(results, groups, classes)
out += wrap(
    "Every endpoint is counted below once for each check, in the group of its worst path: a port "
    "group where that path starts or ends at a port, a macro group where it starts at a macro "
    "output or ends at a macro input, else its launch and capture clocks, with the paths inside "
    "clk_div2 that end in the IFFT split by the stage of their endpoint. WNS and TNS are in ps. "
    "TNS sums the negative slacks, and Fail counts the endpoints with negative slack. The setup "
    "endpoints are given first.")
out += census(results, "setup")
out += ["The hold endpoints are given below.", ""]
out += census(results, "hold")

# 3 and 4. Path tables
for section, check in zip((3, 4), CHECKS):
    out += heading(f"{section}. {check.capitalize()} Paths", "=")
    for index, (corner, process) in enumerate(CORNERS, 1):
        out += heading(f"{section}.{index} {check.capitalize()} Paths at {process}", "-")
        out += [f"The five worst functional {check} paths of each group at {process} are listed below.", ""]
        out += path_table(results[corner], check, groups, classes)

# 5. Makeup of the worst paths
out += heading("5. Makeup of the Worst Paths", "=")
out += wrap("The worst functional path of each group at each check and corner is broken down "
            "below. " + MAKEUP_TEXT)
out += makeup_table(results, groups, classes)

# 6. Scan shift mode
out += heading("6. Scan Shift Mode", "=")
out += heading("6.1 Method and Chain Classes", "-")
periods = ", ".join(f"{clock} ({period:.1f} ps)" for clock, period in shift_slow["periods"].items())
out += wrap(
    "Shift mode is timed with the shift constraints in three more sessions, one at each corner "
    "reading setup and hold, with the same derates and clock handling as the functional sessions. "
    f"Every register is then clocked by {periods}, and every scan flop takes its scan input. These "
    "sessions read copies of the sequential libraries in which the clock gate's CLK to GCLK arc "
    "has no enable condition. With the test enable held at 1 the timer would otherwise pass no "
    "rising edge through a clock gate, and every register behind one would go untimed.")
out += wrap(
    "The clock group takes every path launched and captured by its clock, ports included, "
    "without the recovery and removal checks of the reset synchronizer. A chain link is the "
    "worst path into the scan input of one scan flop, into the data input of one lock-up latch "
    "or into one scan output port. Links are classed by their ends (a port, a scan flop or a "
    "lock-up latch), by the functional clocks of their two flops, "
    "which the functional session of the same corner gives, and by their clock branches. The "
    "branch of a flop is the first cell upstream of its clock pin that is neither a buffer nor an "
    "inverter, so a clock gate or a clock multiplexer. The setup and hold links join the same "
    "ends at every corner. The classes and the links each takes are given below.")
rows = [[entry["label"], entry["selection"], f"{shift_slow['links']['setup'][key]:,}"]
        for key, entry in shift_classes.items()]
out += table(["Class", "Selected by", "Links"], rows, right={2}) + [""]

shift_outside = [(process, check, fields) for corner, process in CORNERS for check in CHECKS
                 for fields in shift[corner]["outside"][check]]
if shift_outside:
    out += ["Some chain links fall in no class, as the table below gives.", ""]
    rows = [[process, check, description, count, slack, short_name(start), short_name(end)]
            for process, check, (description, count, slack, start, end) in shift_outside]
    out += table(["Corner", "Check", "Link", "Links", "Worst slack", "Start", "End"], rows,
                 right={3, 4}) + [""]
else:
    out += ["Every chain link falls in one of the classes at every corner and check.", ""]

out += wrap(
    "The chains traced through the links are given below. All "
    f"{shift_slow['scan_flops']:,} scan flops of the netlist lie on them, each once.")
rows = [[literal(source), literal(sink), clock_list(clocks), f"{flops:,}"]
        for source, sink, flops, clocks in shift_slow["chains"]]
out += table(["Input", "Output", "Functional clock", "Flops"], rows, right={3}) + [""]

out += heading("6.2 Worst Slack by Group", "-")
out += ["The worst slack of each shift group at each check and corner is given below.", ""]
out += summary(shift, shift_groups, shift_classes)
out += ["The setup endpoints of shift mode by group, as in section 2, are given below.", ""]
out += census(shift, "setup")
out += ["The hold endpoints of shift mode are given below.", ""]
out += census(shift, "hold")

for section, check in zip((3, 4), CHECKS):
    out += heading(f"6.{section} {check.capitalize()} Paths", "-")
    for corner, process in CORNERS:
        out += [f"The five worst shift {check} paths of each group at {process} are listed below.", ""]
        out += path_table(shift[corner], check, shift_groups, shift_classes)

out += heading("6.5 Makeup of the Worst Paths", "-")
out += ["The worst shift path of each group is broken down below, as in section 5.", ""]
out += makeup_table(shift, shift_groups, shift_classes)

# 7. Reading, kept by hand
out += heading("7. Reading", "=")
if os.path.exists(arguments.reading):
    with open(arguments.reading) as handle:
        lines = handle.read().splitlines()
    # The banner of the reading file is left out.
    while lines and (lines[0].startswith("..") or not lines[0].strip()):
        lines.pop(0)
    if not lines:
        fail(f"{arguments.reading} holds no text")
    out += lines + [""]
else:
    out += [f"No reading has been written for run ``{run}``.", ""]
    print(f"path_record: no reading in {arguments.reading}, section 7 says so")

while out[-1] == "":
    out.pop()
temporary = arguments.output + ".part"
with open(temporary, "w") as handle:
    handle.write("\n".join(out) + "\n")
os.replace(temporary, arguments.output)
print(f"path_record: {arguments.output}, {len(groups)} functional and {len(shift_groups)} shift "
      "groups, setup and hold at SS, TT and FF")
