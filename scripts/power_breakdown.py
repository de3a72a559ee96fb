#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by part, unit and macro
# ============================================================================

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
           "clock_power_mw", "workload_ns")
TOLERANCE_MW = 0.1

# Sign-off counts a cell as clock when it drives a clock net. For this
# netlist the names below give the same set, which the comparison with the
# report's clock figure confirms on every run.
CLOCK_NAMES = ("clkbuf", "macro_clock_", "port_clock_", "hclk_test_delay_")
CLOCK_CELLS = ("ICG",)
CLOCK_MUXES = ("u_core_mux.u_mux", "u_hclk_mux.u_mux")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ENABLE_FLOP = re.compile(r"\$_S?DFFC?E_")

MACRO_GROUPS = (
    ("symbol buffers", "u_buffer_bank."),
    ("IFFT lines", "u_ifft."),
    ("payload FIFO", "u_front_end.u_fifo."),
    ("mapper tables", "u_front_end.u_mapper."),
)

CLOCK_AND_RESET = ("u_clock_gen", "u_core_mux", "u_hclk_mux", "u_reset_sync", "u_reset_control")
LAYOUT_CELLS = (
    ("hold buffers", ("hold",)),
    ("clock tree", CLOCK_NAMES),
    ("repair buffers", ("rebuffer", "load_slew", "input", "remap")),
    ("scan buffers", ("scan_",)),
    ("spare cells", ("spare_",)),
    ("taps and fill", ("TAP", "PHY_", "FILLER")),
)

# The enable that each macro clock pin samples, and how far the probe's
# enabled share may stand from the enable's high time in sign-off's activity
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
SHARE_TOLERANCE = 0.005

# Register groups whose bits change at fewer edges than this are listed as
# candidates for a clock gate.
QUIET_TOGGLES = 0.1


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f"no instance table {path}")
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path} lacks the column(s) {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power value is not a number")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path} line {number}: a power value is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: total_w is not the sum of its three parts")
            name = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not name or not cell:
                raise Failure(f"{path} line {number}: no instance or cell name")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no report {path}")
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figure(s) {', '.join(missing)}")
    return report, figures


def read_limits(path):
    if not os.path.isfile(path):
        raise Failure(f"no limits file {path}")
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated:
        raise Failure(f"{path} states no macro power ([power] macro_mw)")
    return stated


def liberty_groups(text, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def table_mean(text, group):
    for _, body in liberty_groups(text, group):
        numbers = re.findall(r"values\s*\(([^)]*)\)", body)
        values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", " ".join(numbers))]
        if values:
            return sum(values) / len(values)
    return None


def read_views(paths):
    views = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r"voltage_unit\s*:\s*\"([\d.]+)V\"", text)
        leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
        if not load or load.group(2).lower() != "pf" or not volts or not leakage_unit:
            raise Failure(f"{path}: units other than pF, V and W are not read")
        energy_pj = float(load.group(1)) * float(volts.group(1)) ** 2
        leakage_mw = float(leakage_unit.group(1)) * {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[leakage_unit.group(2)]
        for cell, body in liberty_groups(text, "cell"):
            pins = {}
            for pin, pin_body in liberty_groups(body, "pin"):
                if not re.search(r"clock\s*:\s*true", pin_body):
                    continue
                rise = table_mean(pin_body, "rise_power")
                fall = table_mean(pin_body, "fall_power")
                if rise is None or fall is None:
                    raise Failure(f"{path}: clock pin {cell}/{pin} has no internal power table")
                pins[pin] = (rise * energy_pj, fall * energy_pj)
            leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
            if not pins or not leakage:
                raise Failure(f"{path}: cell {cell} has no clock pin or no leakage")
            views[cell] = {"pins": pins, "leakage_mw": float(leakage.group(1)) * leakage_mw, "path": path}
    if not views:
        raise Failure("no macro view was read")
    return views


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"no activity file {path}")
    activity = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path} sets no pin activity")
    return activity


def read_access(path, macros, views):
    if not os.path.isfile(path):
        raise Failure(f"no macro access table {path}")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    needed = ("macro", "cell", "pin", "clock", "edges", "enabled", "reads", "writes", "source", "source_edges")
    if not rows or any(column not in rows[0] for column in needed):
        raise Failure(f"{path} lacks a column of {', '.join(needed)}")
    access = {}
    for row in rows:
        try:
            counts = {column: int(row[column]) for column in ("edges", "enabled", "reads", "writes", "source_edges")}
        except (TypeError, ValueError):
            raise Failure(f"{path}: unparsed row for {row.get('macro')} {row.get('pin')}")
        if counts["enabled"] > counts["edges"] or counts["reads"] + counts["writes"] != counts["enabled"]:
            raise Failure(f"{path}: counts of {row['macro']} {row['pin']} do not add up")
        access[(row["macro"], row["pin"])] = dict(row, **counts)
    for name, cell in macros:
        for pin in views[cell]["pins"]:
            if (name, pin) not in access:
                raise Failure(f"{path} has no row for {name} {pin}")
    return access


# ============================================================================
# Classes
# ============================================================================

def part_of(name, cell, views):
    if cell in views:
        return "macro"
    if name.startswith(CLOCK_NAMES) or cell.startswith(CLOCK_CELLS) or name in CLOCK_MUXES:
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    first = name.split(".")[0]
    if "." in name and first.startswith("u_"):
        return "clock and reset" if first in CLOCK_AND_RESET else first
    for label, prefixes in LAYOUT_CELLS:
        if name.startswith(prefixes):
            return label
    if re.fullmatch(r"_\d+_", name):
        return "unnamed logic"
    return "other top cells"


def macro_group(name):
    for label, prefix in MACRO_GROUPS:
        if name.startswith(prefix):
            return label
    return "other macros"


def register_of(name):
    register = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", register)


# ============================================================================
# Report
# ============================================================================

def rule(title):
    print()
    print("=" * 78)
    print(title)
    print("=" * 78)


def main():
    parser = argparse.ArgumentParser(description="Breaks a sign-off power result down by part, unit and macro.")
    parser.add_argument("--run", help="sign-off run folder, for the defaults below")
    parser.add_argument("--instances", help="power/instances.tsv of the run")
    parser.add_argument("--report", help="report.json of the run")
    parser.add_argument("--views", nargs="+", help="macro Liberty views of the run (power/macro*.lib)")
    parser.add_argument("--activity", help="activity/activity.tcl of the run")
    parser.add_argument("--limits", default="signoff/marietta_dmx.limits.toml")
    parser.add_argument("--access", help="macro access table of the workload (make macro-access)")
    parser.add_argument("--groups", type=int, default=8, help="register groups listed")
    arguments = parser.parse_args()

    run = arguments.run or ""
    paths = {
        "instances": arguments.instances or os.path.join(run, "power", "instances.tsv"),
        "report": arguments.report or os.path.join(run, "report.json"),
        "activity": arguments.activity or os.path.join(run, "activity", "activity.tcl"),
        "limits": arguments.limits,
    }
    view_paths = arguments.views or sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    try:
        return breakdown(paths, view_paths, arguments.access, arguments.groups)
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as failure:
        print(f"power_breakdown: FAIL {failure}")
        return 1


def breakdown(paths, view_paths, access_path, group_count):
    rule("Inputs")
    for label in ("instances", "report", "activity", "limits"):
        print(f"{label:<10} {paths[label]}")
    for path in view_paths:
        print(f"{'view':<10} {path}")
    if access_path:
        print(f"{'access':<10} {access_path}")

    rows = read_instances(paths["instances"])
    report, figures = read_report(paths["report"])
    stated_by_cell = read_limits(paths["limits"])
    views = read_views(view_paths)
    activity = read_activity(paths["activity"])
    window_ns = figures["workload_ns"]
    print(f"{'run':<10} {report.get('name', '?')}, {len(rows)} instances, window {window_ns:.1f} ns")

    # Parts
    # Fill and tap cells count with the combinational part, as in the report,
    # but not among the placed cells.
    parts = defaultdict(float)
    counts = defaultdict(int)
    macros = []
    physical = 0
    for name, cell, internal, switching, leakage, total in rows:
        part = part_of(name, cell, views)
        parts[part] += total * 1e3
        if PHYSICAL.match(cell):
            physical += 1
        else:
            counts[part] += 1
        if part == "macro":
            macros.append((name, cell))
            if cell not in stated_by_cell:
                raise Failure(f"the limits state no power for macro {cell}")
    stated = sum(stated_by_cell[cell] for _, cell in macros)
    stated_from_report = figures["macro_power_mw"] - parts["macro"]
    listed = sum(parts.values())
    total = listed + stated

    rule("Parts")
    checks = (
        ("stated macro power", len(macros), stated, stated_from_report),
        ("macro views", counts["macro"], parts["macro"], None),
        ("sequential", counts["sequential"], parts["sequential"], figures["sequential_power_mw"]),
        ("combinational", counts["combinational"], parts["combinational"], figures["combinational_power_mw"]),
        ("clock", counts["clock"], parts["clock"], figures["clock_power_mw"]),
        ("total", len(rows) - physical, total, figures["power_mw"]),
    )
    print(f"{'part':<22} {'cells':>7} {'mW':>9} {'report mW':>10} {'difference':>10}")
    misses = []
    for label, count, value, reference in checks:
        if reference is None:
            print(f"{label:<22} {count:>7} {value:>9.3f}")
            continue
        difference = value - reference
        print(f"{label:<22} {count:>7} {value:>9.3f} {reference:>10.3f} {difference:>10.3f}")
        if abs(difference) > TOLERANCE_MW:
            misses.append(f"{label} is {value:.3f} mW against {reference:.3f} mW in the report")
    print(f"placed cells and macros counted, {physical} fill and tap cells left out of the counts")
    if misses:
        raise Failure("; ".join(misses))

    # Known split
    rule("Split by unit")
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total_w in rows:
        if cell in views:
            entry = groups[macro_group(name)]
            entry[0] += 1
            entry[1] += total_w * 1e3
            entry[2] += stated_by_cell[cell]
    hold = sum(row[5] for row in rows if row[0].startswith("hold")) * 1e3
    hold_count = sum(1 for row in rows if row[0].startswith("hold"))
    print(f"{'share':<40} {'cells':>7} {'mW':>9}")
    print(f"{'stated macro power':<40} {len(macros):>7} {stated:>9.3f}")
    for label, _ in MACRO_GROUPS + (("other macros", ""),):
        if label in groups:
            count, value, _ = groups[label]
            print(f"{label + ' macros':<40} {count:>7} {value:>9.3f}")
    print(f"{'sequential':<40} {counts['sequential']:>7} {parts['sequential']:>9.3f}")
    print(f"{'combinational, hold buffers included':<40} {counts['combinational']:>7} {parts['combinational']:>9.3f}")
    print(f"{'  of which hold buffers':<40} {hold_count:>7} {hold:>9.3f}")
    print(f"{'clock tree and gates':<40} {counts['clock']:>7} {parts['clock']:>9.3f}")
    print(f"{'total':<40} {len(rows) - physical:>7} {total:>9.3f}")

    # Units
    rule("Units by part (mW)")
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total_w in rows:
        unit = unit_of(name)
        part = part_of(name, cell, views)
        units[unit][part] += total_w * 1e3
        if part == "macro":
            units[unit]["stated"] += stated_by_cell[cell]
    columns = ("stated", "macro", "sequential", "combinational", "clock")
    print(f"{'unit':<18} {'stated':>8} {'macro':>8} {'seq':>8} {'comb':>8} {'clock':>8} {'total':>8}")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        values = [units[unit][column] for column in columns]
        print(f"{unit:<18} " + " ".join(f"{value:>8.3f}" for value in values) + f" {sum(values):>8.3f}")

    # Macro kinds
    rule("Macro kinds from their views")
    print(f"{'cell':<20} {'clock pins':<11} {'pJ rise':>8} {'pJ fall':>8} {'pJ cycle':>9} "
          f"{'leakage mW':>11} {'stated mW':>10}")
    for cell in sorted(views):
        view = views[cell]
        for pin, (rise, fall) in sorted(view["pins"].items()):
            print(f"{cell:<20} {pin:<11} {rise:>8.3f} {fall:>8.3f} {rise + fall:>9.3f} "
                  f"{view['leakage_mw']:>11.4f} {stated_by_cell.get(cell, 0.0):>10.2f}")

    # Macros
    rule("Macro instances (mW)")
    print(f"{'instance':<66} {'pin':<5} {'MHz':>7} {'leak':>7} {'clock':>7} {'rest':>7} {'view':>7} {'stated':>6}")
    pin_power = {}
    for name, cell, internal, switching, leakage, total_w in rows:
        if cell not in views:
            continue
        clock_mw = 0.0
        rates = []
        for pin, (rise, fall) in sorted(views[cell]["pins"].items()):
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"the activity sets nothing on {key}")
            density = activity[key][0]
            power = (rise + fall) / 2.0 * density * 1e-9
            pin_power[(name, pin)] = power
            clock_mw += power
            rates.append((pin, density / 2.0 / 1e6))
        rest = total_w * 1e3 - leakage * 1e3 - clock_mw
        for number, (pin, megahertz) in enumerate(rates):
            if number == 0:
                print(f"{name:<66} {pin:<5} {megahertz:>7.1f} {leakage * 1e3:>7.4f} {clock_mw:>7.4f} {rest:>7.4f} "
                      f"{total_w * 1e3:>7.4f} {stated_by_cell[cell]:>6.2f}")
            else:
                print(f"{'':<66} {pin:<5} {megahertz:>7.1f}")

    # Clock gates in place
    rule("Clock gates in place")
    gates = []
    print(f"{'instance':<44} {'MHz':>7} {'open':>6} {'uW':>7} {'fJ/cycle':>9}")
    for name, cell, internal, switching, leakage, total_w in rows:
        if not cell.startswith("ICG"):
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2.0
        output = activity.get(f"{name}.GCLK", (0.0, 0.0))[0] / 2.0
        if clock <= 0.0:
            continue
        energy = total_w / clock * 1e15
        gates.append((cell, energy))
        print(f"{name:<44} {clock / 1e6:>7.1f} {output / clock:>6.3f} {total_w * 1e6:>7.3f} {energy:>9.3f}")
    gate_energy = [energy for cell, energy in gates if cell.startswith("ICGx2")]
    if not gate_energy:
        raise Failure("no ICGx2 with a running clock, so the cost of a gate is unknown")
    gate_fj = max(gate_energy)
    print(f"cost of a gate taken as {gate_fj:.3f} fJ per cycle of its clock, the largest of {len(gate_energy)} ICGx2")

    # Registers
    rule("Register groups")
    quiet = []
    for name, cell, internal, switching, leakage, total_w in rows:
        if not SEQUENTIAL.match(cell):
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2.0
        data = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
        inputs = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("D", "SI"))
        if clock > 0.0 and data == 0.0 and inputs == 0.0:
            quiet.append(internal / clock * 1e15)
    if not quiet:
        raise Failure("no flop with a running clock and still data, so its clock energy is unknown")
    quiet.sort()
    flop_fj = quiet[len(quiet) // 2]
    print(f"clock energy of a flop {flop_fj:.3f} fJ per cycle, the median of {len(quiet)} flops "
          f"whose data and scan input never change in the window")

    registers = defaultdict(lambda: {"flops": 0, "mw": 0.0, "cycles": 0.0, "toggles": 0.0,
                                     "enables": 0, "names": set()})
    for name, cell, internal, switching, leakage, total_w in rows:
        if not SEQUENTIAL.match(cell):
            continue
        register = register_of(name)
        group = re.sub(r"\[\d+\]", "[*]", register)
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2.0
        data = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
        entry = registers[group]
        entry["flops"] += 1
        entry["mw"] += total_w * 1e3
        entry["cycles"] += clock
        entry["toggles"] += data
        entry["enables"] += bool(ENABLE_FLOP.search(name))
        entry["names"].add(register)

    def summary(entry):
        clock = entry["cycles"] / entry["flops"]
        toggles = entry["toggles"] / entry["cycles"] if entry["cycles"] else 0.0
        clock_mw = min(entry["mw"], entry["flops"] * flop_fj * clock * 1e-12)
        gates_mw = len(entry["names"]) * gate_fj * clock * 1e-12
        enabled = entry["enables"] == entry["flops"]
        saving = 0.0
        if enabled and toggles < QUIET_TOGGLES:
            saving = max(0.0, clock_mw * (1.0 - min(1.0, 2.0 * toggles)) - gates_mw)
        return clock, toggles, clock_mw, enabled, saving

    header = (f"{'register group':<72} {'flops':>5} {'MHz':>6} {'toggles':>7} {'enable':>6} "
              f"{'mW':>7} {'clock':>7} {'saving':>7}")

    def show(group):
        entry = registers[group]
        clock, toggles, clock_mw, enabled, saving = summary(entry)
        print(f"{group:<72} {entry['flops']:>5} {clock / 1e6:>6.1f} {toggles:>7.4f} "
              f"{'yes' if enabled else 'no':>6} {entry['mw']:>7.4f} {clock_mw:>7.4f} {saving:>7.4f}")

    print("largest groups by power (toggles: data changes per bit and clock edge)")
    print(header)
    for group in sorted(registers, key=lambda key: -registers[key]["mw"])[:group_count]:
        show(group)

    candidates = [group for group in registers
                  if summary(registers[group])[3] and summary(registers[group])[1] < QUIET_TOGGLES]
    candidates.sort(key=lambda key: -summary(registers[key])[4])
    print()
    print(f"enable registers whose bits change at fewer than {QUIET_TOGGLES} of their edges")
    print(header)
    for group in candidates[:group_count]:
        show(group)
    register_saving = sum(summary(registers[group])[4] for group in candidates)
    register_flops = sum(registers[group]["flops"] for group in candidates)
    register_power = sum(registers[group]["mw"] for group in candidates)
    print(f"all {len(candidates)} such groups: {register_flops} flops, {register_power:.3f} mW, "
          f"likely saving {register_saving:.3f} mW")

    if access_path:
        savings(access_path, macros, views, activity, pin_power, window_ns, gate_fj, register_saving,
                figures["power_mw"])

    print()
    print(f"power_breakdown: PASS {total:.3f} mW against power_mw {figures['power_mw']:.3f} mW "
          f"(within {TOLERANCE_MW} mW)")
    return 0


# ============================================================================
# Savings
# ============================================================================

def savings(path, macros, views, activity, pin_power, window_ns, gate_fj, register_saving, power_mw):
    access = read_access(path, macros, views)

    # The probe runs on the RTL and sign-off's activity on the final netlist,
    # so each pin's power and its enable's high time are held to each other.
    rule("Enabled share of each macro clock pin")
    print(f"{'instance':<66} {'pin':<5} {'edges':>6} {'enabled':>7} {'share':>6} {'of source':>9} "
          f"{'high':>6} {'mW now':>7} {'probe':>7}")
    for name, cell in macros:
        for pin, (rise, fall) in sorted(views[cell]["pins"].items()):
            row = access[(name, pin)]
            measured = (rise + fall) * row["edges"] / window_ns
            share = row["enabled"] / row["edges"] if row["edges"] else 0.0
            source_share = row["enabled"] / row["source_edges"] if row["source_edges"] else 0.0
            enable = f"{name}.{ENABLES[pin]}"
            high = activity.get(enable, (0.0, None))[1]
            if high is None:
                raise Failure(f"the activity sets nothing on {enable}")
            print(f"{name:<66} {pin:<5} {row['edges']:>6} {row['enabled']:>7} {share:>6.3f} {source_share:>9.3f} "
                  f"{high:>6.3f} {pin_power[(name, pin)]:>7.4f} {measured:>7.4f}")
            if abs(measured - pin_power[(name, pin)]) > 0.01 * pin_power[(name, pin)] + 1e-6:
                raise Failure(f"the probe's edges of {name} {pin} give {measured:.4f} mW, "
                              f"the sign-off activity {pin_power[(name, pin)]:.4f} mW")
            # The enable's high time is the enabled share of the pin's edges
            # where the pin sees every edge its enable is judged at (no gate,
            # or an enable held high behind an upstream gate), and of the
            # source clock's edges where the pin's own gate follows it.
            if min(abs(share - high), abs(source_share - high)) > SHARE_TOLERANCE:
                raise Failure(f"{name} {pin} is enabled at {share:.4f} of its edges and {source_share:.4f} of its "
                              f"source clock's in the probe, and {enable} is high {high:.4f} of the window in the "
                              f"sign-off activity")

    rule("Savings (mW)")
    changes = (
        ("gate on each symbol-buffer clock", lambda name, pin: name.startswith("u_buffer_bank.")),
        ("gate on each IFFT line clock", lambda name, pin: name.startswith("u_ifft.")),
        ("gate on the FIFO write clock", lambda name, pin: name.startswith("u_front_end.u_fifo.") and pin == "wclk"),
        ("gate on the FIFO read clock", lambda name, pin: name.startswith("u_front_end.u_fifo.") and pin == "rclk"),
        ("gate on each mapper-table clock", lambda name, pin: name.startswith("u_front_end.u_mapper.")),
    )
    print(f"{'change':<44} {'gates':>5} {'uW/gate':>7} {'clock now':>9} {'saved':>7} {'gate cost':>9} {'net':>7}")
    net_all = net_total = 0.0
    gates_kept = 0
    for label, chosen in changes:
        gates = 0
        now = saved = cost = 0.0
        for name, cell in macros:
            for pin, (rise, fall) in views[cell]["pins"].items():
                if not chosen(name, pin):
                    continue
                row = access[(name, pin)]
                gates += 1
                now += (rise + fall) * row["edges"] / window_ns
                saved += (rise + fall) * (row["edges"] - row["enabled"]) / window_ns
                cost += gate_fj * 1e-3 * row["edges"] / window_ns
        net = saved - cost
        net_all += net
        if net > 0.0:
            net_total += net
            gates_kept += gates
        print(f"{label:<44} {gates:>5} {cost / gates * 1e3:>7.2f} {now:>9.3f} {saved:>7.3f} {cost:>9.3f} {net:>7.3f}")

    once = 0.0
    for name, cell in macros:
        if name.startswith("u_buffer_bank."):
            rise, fall = views[cell]["pins"]["clk"]
            once += (rise + fall) * access[(name, "clk")]["reads"] / 2.0 / window_ns
    print(f"{'symbol-buffer word read once for two samples':<44} {'':>5} {'':>7} {'':>9} {once:>7.3f} {'':>9} "
          f"{once:>7.3f}")
    print(f"{'gates on quiet enable registers':<44} {'':>5} {'':>7} {'':>9} {register_saving:>7.3f} {'':>9} "
          f"{register_saving:>7.3f}")
    print()
    totals = (
        ("every macro gate", net_all),
        (f"the {gates_kept} gates that save", net_total),
        ("with quiet registers gated", net_total + register_saving),
        ("with each word read once", net_total + register_saving + once),
    )
    for label, saving in totals:
        print(f"{label:<30} {saving:>7.3f} mW, power_mw {power_mw - saving:.3f}")

if __name__ == "__main__":
    sys.exit(main())
