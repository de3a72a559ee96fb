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
CORNERS = (("slow", "SS", "setup"), ("fast", "FF", "hold"))

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--paths", required=True, help="folder of paths_slow.tsv and paths_fast.tsv")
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

def read_corner(corner):
    path = os.path.join(arguments.paths, f"paths_{corner}.tsv")
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read the {corner} paths ({error})")
    if not lines or lines[-1] != ["done"]:
        fail(f"{path} is cut short")

    result = {"periods": {}, "groups": [], "classes": {}, "paths": {}, "empty": {}, "outside": []}
    for fields in lines[:-1]:
        kind, rest = fields[0], fields[1:]
        if kind == "corner":
            result["corner"] = rest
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
            key = rest[0]
            names = ("check", "rank", "start", "end", "launch_clock", "capture_clock", "slack",
                     "launch", "capture", "window", "arrival", "start_arc", "cells", "buffers",
                     "cell_delay", "wire_delay", "pessimism")
            if len(rest) != len(names) + 1:
                fail(f"unreadable path line in {path}: {fields}")
            result["paths"].setdefault(key, []).append(dict(zip(names, rest[1:])))
        elif kind == "empty":
            result["empty"][rest[0]] = rest[2]
        elif kind == "outside":
            result["outside"].append(rest)
        else:
            fail(f"unknown line in {path}: {fields}")

    for name in ("corner", "multicycle"):
        if name not in result:
            fail(f"{path} has no {name} line")
    for group in result["groups"]:
        if group not in result["paths"] and group not in result["empty"]:
            fail(f"group {group} has no path and no reason at the {corner} corner")
    return result


results = {corner: read_corner(corner) for corner, _, _ in CORNERS}
slow, fast = results["slow"], results["fast"]
if slow["groups"] != fast["groups"]:
    fail("the two corners were run with different classes")
groups = slow["groups"]
classes = slow["classes"]


# ============================================================================
# Text helpers
# ============================================================================

def literal(text):
    return f"``{text}``"


def short_name(pin):
    return literal(re.sub(r"\$_\w+(?=/|$)", "", pin))


def label(group):
    return classes[group]["label"] if group in classes else group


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
    f"class. Sections 1 to 5 were generated by ``{arguments.target}`` at commit "
    f"``{arguments.commit}``, and section 6 is kept by hand in {arguments.reading} and "
    "copied in by the same target. The timer read the final netlist (SHA-256 "
    f"``{digest(arguments.netlist)}``), its extracted parasitics (``{digest(arguments.spef)}``) "
    "and the functional constraints.")
out += wrap(
    "Setup is read at SS and hold at FF, each corner in a timer session of its own. Both "
    "sessions propagate the clocks, apply the OCV derates of the constraints and take out the "
    "clock reconvergence pessimism. Each table row is the worst path to one endpoint, and the "
    "five worst endpoints of each group are listed. Times are in ps. Launch and capture are the "
    "clock arrivals at the start and end register clock pins, counted from their clock edges, "
    "the window is the time between the launch and capture edges, and the arrival is the data "
    "arrival counted from the launch edge. A dash marks a port or a max-delay bound that "
    "ignores the clock latency. Register names are given without the suffix that synthesis "
    "appends (such as ``$_DFF_P_``).")

# Multicycle paths and crossing windows, as the timer holds them
multicycles = max(slow["multicycle"], fast["multicycle"])
off_period = []
host_bounds = {"into the core clocks": set(), "into hclk": set()}
for group in groups:
    if group not in classes:
        continue
    for path in slow["paths"].get(group, []):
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
    "netlist, as the table below gives.",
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

outside = [(corner, fields) for corner, _, _ in CORNERS for fields in results[corner]["outside"]]
if outside:
    out += ["Some crossing endpoints fall in no class, judged by their worst path, as the",
            "table below gives.", ""]
    rows = [[corner, launch, capture, count, slack, short_name(start), short_name(end)]
            for corner, (launch, capture, count, slack, start, end) in outside]
    out += table(["Corner", "Launch", "Capture", "Endpoints", "Worst slack", "Start", "End"],
                 rows, right={3, 4}) + [""]
else:
    out += ["Every register crossing endpoint between different clocks falls in one of",
            "the classes at both corners, judged by its worst path.", ""]

# 2. Summary
out += heading("2. Worst Slack by Group", "=")
out += ["The worst slack of each group at each corner is given below.", ""]


def worst(result, group):
    if group in result["paths"]:
        return result["paths"][group][0]["slack"]
    return result["empty"][group]


rows = [[label(group), worst(slow, group), worst(fast, group)] for group in groups]
out += table(["Group", "Setup at SS", "Hold at FF"], rows, right={1, 2}) + [""]

# 3 and 4. Path tables
for section, (corner, process, check) in zip((3, 4), CORNERS):
    result = results[corner]
    out += heading(f"{section}. {check.capitalize()} Paths at {process}", "=")
    out += [f"The five worst {check} paths of each group at {process} are listed below.", ""]
    rows = []
    for group in groups:
        first = True
        for path in result["paths"].get(group, []):
            rows.append([path["rank"], label(group) if first else "", short_name(path["start"]),
                         short_name(path["end"]), path["slack"], path["launch"], path["capture"],
                         path["window"], path["arrival"]])
            first = False
        if group in result["empty"]:
            rows.append(["-", label(group), result["empty"][group], "", "", "", "", "", ""])
    out += table(["Rank", "Group", "Start point", "End point", "Slack", "Launch", "Capture",
                  "Window", "Arrival"], rows, right={4, 5, 6, 7, 8}) + [""]

# 5. Makeup of the worst paths
out += heading("5. Makeup of the Worst Paths", "=")
out += [
    "The worst path of each group is broken down below. The start arc is the",
    "clock-to-output time of the start register or the access time of a macro.",
    "Cells counts the cells between start and end, with the buffers among them.",
    "Skew is the capture clock arrival less the launch clock arrival, both with",
    "their derates, and CRPR is the clock reconvergence pessimism given back.",
    "",
]
rows = []
for corner, process, check in CORNERS:
    result = results[corner]
    for group in groups:
        if group not in result["paths"]:
            continue
        path = result["paths"][group][0]
        launch, capture = number(path["launch"]), number(path["capture"])
        skew = "-" if launch is None or capture is None else f"{capture - launch:.1f}"
        rows.append([label(group), f"{check} {process}", path["slack"], path["start_arc"],
                     f"{int(float(path['cells']))} ({int(float(path['buffers']))})",
                     path["cell_delay"], path["wire_delay"], skew, path["pessimism"]])
out += table(["Group", "Check", "Slack", "Start arc", "Cells (buffers)", "Cell delay",
              "Wire delay", "Skew", "CRPR"], rows, right={2, 3, 4, 5, 6, 7, 8}) + [""]

# 6. Reading, kept by hand
out += heading("6. Reading", "=")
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
    print(f"path_record: no reading in {arguments.reading}, section 6 says so")

while out[-1] == "":
    out.pop()
temporary = arguments.output + ".part"
with open(temporary, "w") as handle:
    handle.write("\n".join(out) + "\n")
os.replace(temporary, arguments.output)
print(f"path_record: {arguments.output}, {len(groups)} groups at SS and FF")
