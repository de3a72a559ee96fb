#!/usr/bin/env python3
# ============================================================================
# faults.py : chain check on damaged copies of a placed DEF
# ============================================================================

# The copies are written to the work folder at each run and never committed.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.dirname(CHECK))
import check_floorplan  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# ============================================================================
# Editable DEF
# ============================================================================

class Layout:
    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        nets_at = lines.index(next(line for line in lines if line.startswith("NETS ")))
        end_at = lines.index("END NETS")
        self.head, self.tail = lines[:nets_at], lines[end_at:]
        self.nets, self.order = {}, []
        statement = ""
        for line in lines[nets_at + 1:end_at]:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            name = words[1]
            body = statement.split(name, 1)[1]
            plus = body.find(" + ")
            connections = body if plus < 0 else body[:plus]
            self.nets[name] = [CONNECTION.findall(connections), body[plus:] if plus >= 0 else " ;"]
            self.order.append(name)
            statement = ""
        self.net_of = {pin: name for name, (pins, _) in self.nets.items() for pin in pins}

    def move(self, instance, pin, net):
        old = self.net_of.pop((instance, pin), None)
        if old is not None:
            self.nets[old][0].remove((instance, pin))
        if net is not None:
            self.nets[net][0].append((instance, pin))
            self.net_of[(instance, pin)] = net

    def remove_instance(self, instance):
        for pin in [pin for pin in self.net_of if pin[0] == instance]:
            self.move(*pin, None)
        self.head = [line for line in self.head if not line.startswith(f"    - {instance} ")]
        for index, line in enumerate(self.head):
            if line.startswith("COMPONENTS "):
                self.head[index] = f"COMPONENTS {int(line.split()[1]) - 1} ;"

    def write(self, path):
        names = [name for name in self.order if self.nets[name][0]]
        with open(path, "w") as handle:
            handle.write("\n".join(self.head) + "\n")
            handle.write(f"NETS {len(names)} ;\n")
            for name in names:
                pins, rest = self.nets[name]
                handle.write(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in pins) + rest + "\n")
            handle.write("\n".join(self.tail))


# ============================================================================
# Damage
# ============================================================================

def chains_of(path):
    netlist = check_floorplan.Netlist(check_floorplan.read_def(path))
    flops, latches = check_floorplan.scan_cells(netlist)
    taken, chains = set(), []
    for index in range(check_floorplan.CHAIN_COUNT):
        steps, _ = check_floorplan.trace_chain(netlist, index, flops, latches, taken)
        chains.append(steps)
    return netlist, flops, latches, chains


def latch_removed(layout, netlist, flops, latches, chains):
    latch = next(step for steps in chains for step in steps if step in latches)
    data, output = layout.net_of[(latch, "D")], layout.net_of[(latch, "Q")]
    for pin in [pin for pin in layout.nets[output][0] if pin[0] != latch]:
        layout.move(*pin, data)
    layout.remove_instance(latch)
    return f"{latch} taken out, its D net joined to the loads of its Q"


def latch_on_capture_clock(layout, netlist, flops, latches, chains):
    steps = next(steps for steps in chains if any(step in latches for step in steps))
    position = next(index for index, step in enumerate(steps) if step in latches)
    latch, captured = steps[position], steps[position + 1]
    layout.move(latch, "CLK", layout.net_of[(captured, "CLK")])
    return f"{latch} moved to the clock net of {captured}"


def chains_crossed(layout, netlist, flops, latches, chains):
    first, second = chains[1][100], chains[5][1000]
    first_net, second_net = layout.net_of[(first, "SI")], layout.net_of[(second, "SI")]
    layout.move(first, "SI", second_net)
    layout.move(second, "SI", first_net)
    return "SI of flop 100 of chain 1 and flop 1000 of chain 5 swapped"


def first_stage_end(layout, netlist, flops, latches, chains):
    for index, steps in enumerate(chains):
        for position, step in enumerate(steps[:-1]):
            if step in flops and check_floorplan.FIRST_STAGE.search(step):
                buffer = netlist.driver_of[netlist.port_net[f"scan_out[{index}]"]][0]
                following = steps[position + 1]
                layout.move(following, "SI" if following in flops else "D", None)
                layout.move(buffer, "A", layout.net_of[(step, "QN")])
                return f"chain {index} cut after the first stage {step}, which drives its scan output"
    raise SystemExit("faults: no chain holds a synchronizer first stage")


FAULTS = [latch_removed, latch_on_capture_clock, chains_crossed, first_stage_end]


# ============================================================================
# Runs
# ============================================================================

# The damaged copies lie away from the placement's spare listing, which is
# named so that only the planted fault can fail them.
def run_check(path, flow, spares):
    result = subprocess.run([sys.executable, CHECK, "--def", path, "--flow", flow, "--spares", spares],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    finished = bool(lines) and re.fullmatch(r"\d+ failed", lines[-1]) is not None
    return result.returncode, finished, [line for line in lines if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description="Runs the chain check on damaged copies of a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    status = 0
    spares = os.path.join(os.path.dirname(os.path.abspath(arguments.def_path)), "spares.rpt")
    code, finished, failures = run_check(arguments.def_path, arguments.flow, spares)
    print(f"faults: undamaged, exit {code}, {len(failures)} failed")
    if code != 0 or not finished:
        status = 1

    netlist, flops, latches, chains = chains_of(arguments.def_path)
    for fault in FAULTS:
        layout = Layout(arguments.def_path)
        description = fault(layout, netlist, flops, latches, chains)
        path = os.path.join(arguments.work, f"{fault.__name__}.def")
        layout.write(path)
        code, finished, failures = run_check(path, arguments.flow, spares)
        caught = code == 1 and finished and failures
        print(f"faults: {fault.__name__}, {description}: exit {code}, {len(failures)} failed"
              + ("" if caught else ", NOT CAUGHT"))
        for line in failures:
            print(f"    {line}")
        if not caught:
            status = 1
    print("faults: PASS" if status == 0 else "faults: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
