#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE      = 0.05
CLOCK_PIN_TOLERANCE   = 1.0
CHAIN_COUNT           = 8
CHAIN_BALANCE         = 0.01
TOP_SIGNAL_LAYER      = 7

CLOCK_ROOTS = {
    "u_clock_gen.u_div2_gate.": "clk_div2",
    "u_clock_gen.u_div4_gate.": "clk_div4",
    "u_core_mux.":              "clk_core",
    "u_hclk_mux.":              "hclk",
}
OUTPUT_PINS     = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
FIRST_STAGE     = re.compile(r"_sync\.first_stage")
LATCH_MASTER    = re.compile(r"^D[HL]Lx\d")
SPARE_PREFIX    = "spare_"
PIN_SIDES = [
    (re.compile(r"^dac_"), "east"),
    (re.compile(r"^pl_"), "west"),
    (re.compile(r"^(ahb_|hclk$|hresetn$)"), "north"),
    (re.compile(r"^(clk_core|rst_core_n|scan_clk|scan_en|test_mode|scan_in|scan_out)"), "south"),
]


# ============================================================================
# Reading
# ============================================================================

def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.split())
            statement = ""
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        place = words.index("(") if "(" in words else None
        status = words[place - 1] if place else "UNPLACED"
        location = (float(words[place + 1]), float(words[place + 2])) if place else None
        orient = words[place + 4] if place else None
        design["components"][words[1]] = (words[2], status, location, orient)
    elif section == "PINS":
        pin = {"net": words[words.index("NET") + 1]}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                pin["location"] = (float(words[at + 2]), float(words[at + 3]))
        design["pins"][words[1]] = pin
    elif section == "NETS":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][words[1]] = connections
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(("SOFT" in words, numbers[:4]))


def read_settings(flow):
    settings = {}
    for path in glob.glob(os.path.join(flow, "*.tcl")):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
                match = re.match(r"\s*set_routing_layers\s+-signal\s+(\S+)", line)
                if match:
                    settings["signal_layers"] = match.group(1)
    return settings


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def outline(design, sizes, name):
    master, _, location, orient = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    x, y = location[0] / dbu, location[1] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def check_area(report, design, sizes, blocks, settings):
    dbu = design["dbu"]
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    core = (core_x0, core_y0, core_x1, core_y1)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values())
    utilization = used / core_area
    target = settings["utilization"]
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1%} at first placement, target {target:.0%}")
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    report.check(abs(aspect - settings["aspect"]) <= ASPECT_TOLERANCE,
                 f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, aspect {aspect:.2f}")
    return core


def check_macros(report, design, sizes, blocks, settings, core):
    macros = {name: outline(design, sizes, name)
              for name, (master, *_) in design["components"].items() if master in blocks}
    halo = settings["halo"]
    channel = settings["channel"]
    widths = {channel, settings.get("fifo_channel", channel)}
    for name, box in sorted(macros.items()):
        _, status, _, orient = design["components"][name]
        inside = box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3 and box[3] <= core[3] + 1e-3
        flush = abs(box[3] - core[3]) < 1e-3 or abs(box[1] - core[1]) < 1e-3
        report.check(status in ("FIXED", "FIRM", "COVER") and orient in ("N", "FN") and inside and flush,
                     f"macro {name}: {status} {orient}, inside the core and flush with its edge")
    names = sorted(macros)
    clashes = [(a, b) for index, a in enumerate(names) for b in names[index + 1:] if overlaps(macros[a], macros[b])]
    report.check(not clashes, f"macros overlap nothing ({len(clashes)} overlaps)")

    # Facing pairs: every MY macro has an R0 macro one channel east of it.
    pairs = 0
    for name, box in macros.items():
        if design["components"][name][3] != "FN":
            continue
        partner = [other for other, other_box in macros.items()
                   if design["components"][other][3] == "N"
                   and any(abs(other_box[0] - box[2] - width) < 1e-3 for width in widths)
                   and (abs(other_box[3] - box[3]) < 1e-3 or abs(other_box[1] - box[1]) < 1e-3)]
        if partner:
            pairs += 1
    report.check(pairs == len(macros) // 2, f"{pairs} facing pairs of {len(macros)} macros, channels of {' or '.join(str(width) for width in sorted(widths))} um")

    soft = [numbers for is_soft, numbers in design["blockages"] if is_soft]
    report.check(len(soft) >= pairs, f"{len(soft)} soft blockages over the pair channels")

    dbu = design["dbu"]
    intruders = 0
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros.values()]
    for name, (master, status, location, _) in design["components"].items():
        if master in blocks or location is None or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        x, y = location[0] / dbu, location[1] / dbu
        centre = (x + width / 2, y + height / 2)
        if any(box[0] < centre[0] < box[2] and box[1] < centre[1] < box[3] for box in keepouts):
            intruders += 1
    report.check(intruders == 0, f"no cell centre inside a macro halo of {halo} um ({intruders} found)")
    return macros


def check_pins(report, design, core, macros):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    centre = (core[0] + core[2]) / 2
    wrong = []
    for name, pin in design["pins"].items():
        if "location" not in pin:
            continue
        x, y = (value / dbu for value in pin["location"])
        side = None
        if abs(x - die[0]) < 0.5:
            side = "west"
        elif abs(x - die[2]) < 0.5:
            side = "east"
        elif abs(y - die[1]) < 0.5:
            side = "south"
        elif abs(y - die[3]) < 0.5:
            side = "north"
        for pattern, expected in PIN_SIDES:
            if pattern.search(name) and side != expected:
                wrong.append(f"{name} on {side}")
    report.check(not wrong, f"pins on their interface's edge ({', '.join(wrong[:5]) or 'all'})")

    clock_x = design["pins"]["clk_core"]["location"][0] / dbu
    report.check(abs(clock_x - centre) <= CLOCK_PIN_TOLERANCE,
                 f"clk_core at x {clock_x:.2f} um, centre line {centre:.2f} um")

    north = [box for box in macros.values() if abs(box[3] - core[3]) < 1e-3]
    covered = []
    for name, pin in design["pins"].items():
        if name.startswith("ahb_") and "location" in pin:
            x = pin["location"][0] / dbu
            if any(box[0] <= x <= box[2] for box in north):
                covered.append(name)
    report.check(not covered, f"AHB pins in the gap of the north row ({len(covered)} over a macro)")


def check_layers(report, design, settings):
    low, high = settings.get("signal_layers", "M0-M99").split("-")
    within = 1 <= int(low[1:]) and int(high[1:]) <= TOP_SIGNAL_LAYER
    pins_within = all(int(pin["layer"][1:]) <= TOP_SIGNAL_LAYER
                      for pin in design["pins"].values() if "layer" in pin and pin["net"] not in ("VDD", "VSS"))
    report.check(within and pins_within, f"signal routing on {low} to {high}, signal pins at or below M{TOP_SIGNAL_LAYER}")


class Netlist:
    """Drivers, loads and pin nets of a DEF, and the clock domain of a net."""

    def __init__(self, design):
        self.components = design["components"]
        self.driver_of, self.loads_of, self.net_of = {}, defaultdict(list), {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if pin in OUTPUT_PINS:
                    self.driver_of[net] = (instance, pin)
                self.loads_of[net].append((instance, pin))
                self.net_of[(instance, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, instance):
        return self.components[instance][0]

    def domain(self, net):
        for _ in range(64):
            if net not in self.driver_of:
                return None
            instance, _ = self.driver_of[net]
            for prefix, clock in CLOCK_ROOTS.items():
                if instance.startswith(prefix):
                    return clock
            net = self.net_of.get((instance, "CLK" if self.master(instance).startswith("ICG") else "A"))
        return None

    def clock_domain(self, instance):
        return self.domain(self.net_of.get((instance, "CLK")))

    # Repair may have put buffers between two flops of a chain, so each
    # step follows buffers and inverters to the pins that they reach.
    def reached(self, net, wanted):
        found, pending, visited = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in self.loads_of.get(net, []):
                if wanted(instance, pin):
                    found.append(instance)
                elif pin == "A" and self.master(instance).startswith(("BUF", "INV", "HB")):
                    pending.append(self.net_of.get((instance, "Y")))
        return found


def scan_cells(netlist):
    """Scan flops and lock-up latches, spare cells aside."""
    flops, latches = set(), set()
    for name, (master, *_) in netlist.components.items():
        if name.startswith(SPARE_PREFIX):
            continue
        if master.startswith("SDFH"):
            flops.add(name)
        elif LATCH_MASTER.match(master):
            latches.add(name)
    return flops, latches


def trace_chain(netlist, index, flops, latches, taken):
    """Steps of one chain from scan_in[index], each a scan flop or a latch,
    and whether the last step reaches scan_out[index]."""
    def following_step(instance, pin):
        return (pin == "SI" and instance in flops) or (pin == "D" and instance in latches)

    port_driver = {netlist.driver_of[net][0]: name for name, net in netlist.port_net.items()
                   if net in netlist.driver_of}
    net = netlist.port_net.get(f"scan_in[{index}]")
    steps = []
    while net is not None:
        following = netlist.reached(net, following_step)
        if len(following) != 1 or following[0] in taken:
            break
        step = following[0]
        steps.append(step)
        taken.add(step)
        net = netlist.net_of.get((step, "QN" if step in flops else "Q"))
    ends = netlist.reached(net, lambda instance, pin: port_driver.get(instance) == f"scan_out[{index}]")
    return steps, bool(ends)


def check_chains(report, design):
    netlist = Netlist(design)
    flops, latches = scan_cells(netlist)
    scan_inputs = [name for name in netlist.port_net if re.fullmatch(r"scan_in\[\d+\]", name)]
    report.check(len(scan_inputs) == CHAIN_COUNT, f"{len(scan_inputs)} scan inputs for {CHAIN_COUNT} chains")

    taken, lengths, changes, misplaced = set(), [], 0, []
    for index in range(CHAIN_COUNT):
        steps, reaches = trace_chain(netlist, index, flops, latches, taken)
        chain = [step for step in steps if step in flops]
        lengths.append(len(chain))

        # Runs of one clock tree, and the latches met between two flops
        runs, between, previous = [], [], None
        for step in steps:
            if step in latches:
                between.append(step)
                continue
            domain = netlist.clock_domain(step)
            if previous is None:
                misplaced += [f"{latch} ahead of chain {index}" for latch in between]
            elif domain == netlist.clock_domain(previous):
                misplaced += [f"{latch} inside {domain}" for latch in between]
            else:
                changes += 1
                launching = netlist.clock_domain(previous)
                if len(between) != 1:
                    misplaced.append(f"{len(between)} latches from {previous} to {step}")
                elif netlist.clock_domain(between[0]) != launching:
                    misplaced.append(f"{between[0]} on {netlist.clock_domain(between[0])}, launched by {launching}")
                if between and FIRST_STAGE.search(previous):
                    misplaced.append(f"{between[0]} fed by the first stage {previous}")
            if runs and runs[-1][0] == domain:
                runs[-1][1] += 1
            else:
                runs.append([domain, 1])
            between, previous = [], step
        misplaced += [f"{latch} after the last flop of chain {index}" for latch in between]

        last_first_stage = bool(chain) and bool(FIRST_STAGE.search(chain[-1]))
        known = all(domain is not None for domain, _ in runs)
        described = " > ".join(f"{domain} {count}" for domain, count in runs) or "no flop"
        report.check(chain and reaches and known and not last_first_stage,
                     f"chain {index}: {len(chain)} flops, {described}, "
                     f"scan_out reached {reaches}, ends on a first stage {last_first_stage}")

    chained = taken & flops
    mean = len(flops) / CHAIN_COUNT
    longest = max(lengths)
    report.check(longest <= mean * (1 + CHAIN_BALANCE),
                 f"longest chain {longest} flops, mean {mean:.1f}, limit {mean * (1 + CHAIN_BALANCE):.1f}")
    stray = sorted(latches - taken)
    misplaced += [f"{latch} on no chain" for latch in stray]
    report.check(not misplaced,
                 f"{len(latches)} lock-up latches for {changes} changes of clock tree"
                 f" ({', '.join(misplaced[:4]) or 'one at each, launching tree'})")
    report.check(chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain")

    enable_loads = 0
    pending = [netlist.port_net["scan_en"]]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads_of.get(net, []):
            if pin == "SE":
                enable_loads += 1
            elif netlist.master(instance).startswith(("BUF", "INV")) and pin == "A":
                pending.append(netlist.net_of.get((instance, "Y")))
    report.check(enable_loads >= len(flops), f"scan_en reaches {enable_loads} SE pins")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    sizes, blocks = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.flow)

    report = Report()
    missing = [name for name in ("utilization", "aspect", "halo", "channel", "signal_layers") if name not in settings]
    if missing:
        report.check(False, f"flow settings {', '.join(missing)} not found in {arguments.flow}")
        print(f"{report.failures} failed")
        return 1
    core = check_area(report, design, sizes, blocks, settings)
    macros = check_macros(report, design, sizes, blocks, settings, core)
    check_pins(report, design, core, macros)
    check_layers(report, design, settings)
    check_chains(report, design)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
