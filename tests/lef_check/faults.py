#!/usr/bin/env python3
# ============================================================================
# faults.py : abstract order check on damaged copies of a LEF
# ============================================================================

# The copies are written to the work folder at each run and never committed.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "lef_compare.py")
sys.path.insert(0, os.path.dirname(CHECK))
import lef_compare  # noqa: E402

SWAPPED_SIDE = "east"
MOVED_FROM   = ("west", "south")


# ============================================================================
# Editable LEF
# ============================================================================

class Abstract:
    """The lines of a LEF, with the port lines of each pin of one macro."""

    def __init__(self, path, macro):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.ports = {}
        inside, pin, start = False, None, None
        for index, line in enumerate(self.lines):
            words = line.split("#")[0].split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside or not words:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                start = index + 1
            elif pin and words == ["END"] and start is not None:
                self.ports[pin] = (start, index)
                start = None
            elif pin and words == ["END", pin]:
                pin = None

    def port(self, pin):
        start, end = self.ports[pin]
        return self.lines[start:end]

    def set_port(self, pin, lines):
        start, end = self.ports[pin]
        self.lines[start:end] = lines
        shift = len(lines) - (end - start)
        self.ports = {name: (first + shift if first > start else first, last + shift if last >= end else last)
                      for name, (first, last) in self.ports.items()}

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


# ============================================================================
# Damage
# ============================================================================

def pins_swapped(abstract, macro):
    _, order = lef_compare.sides(macro)
    first, second = order[SWAPPED_SIDE][:2]
    first_port, second_port = abstract.port(first), abstract.port(second)
    abstract.set_port(first, second_port)
    abstract.set_port(second, first_port)
    return (f"{first} and {second}, the first two pins of the {SWAPPED_SIDE} side, exchange their shapes",
            rf"^lef-compare: order on the {SWAPPED_SIDE} side: 2 of \d+ places differ")


def pin_on_other_side(abstract, macro):
    source, target = MOVED_FROM
    _, order = lef_compare.sides(macro)
    name = order[source][0]
    width, _ = lef_compare.size_of(macro)
    layer, box = macro["pins"][name]["shapes"][0]
    pin_width, pin_height = box[2] - box[0], box[3] - box[1]
    x0 = round(width / 4, 3)
    abstract.set_port(name, [f"      LAYER {layer} ;",
                             f"        RECT  {x0:.3f} 0 {x0 + pin_width:.3f} {pin_height:.3f} ;"])
    return (f"{name} moved from the {source} side to the {target} side",
            rf"^lef-compare: pin {re.escape(name)}: side {source} against {target}")


def pin_widened(abstract, macro):
    _, order = lef_compare.sides(macro)
    name = order["north"][0]
    layer, box = macro["pins"][name]["shapes"][0]
    abstract.set_port(name, [f"      LAYER {layer} ;",
                             f"        RECT  {box[0]:.3f} {box[1]:.3f} {2 * box[2] - box[0]:.3f} {box[3]:.3f} ;"])
    return (f"{name}, the first pin of the north side, twice as wide in place",
            rf"^lef-compare: pin {re.escape(name)}: shapes ")


FAULTS = [pins_swapped, pin_on_other_side, pin_widened]


# ============================================================================
# Runs
# ============================================================================

def run_check(reference, path):
    result = subprocess.run([sys.executable, CHECK, "--order", reference, path], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Runs the abstract order check on damaged copies of a LEF.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro", default="marietta_dmx")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    code, lines = run_check(arguments.reference, arguments.lef)
    print(f"faults: undamaged, exit {code}")
    for line in lines:
        print(f"    {line}")
    status = 0 if code == 0 and lines and lines[-1].startswith("lef-compare: PASS") else 1
    if status:
        print("faults: FAIL")
        return status

    macro = lef_compare.read_macro(arguments.lef, arguments.macro)
    for fault in FAULTS:
        abstract = Abstract(arguments.lef, arguments.macro)
        description, expected = fault(abstract, macro)
        path = os.path.join(arguments.work, f"{fault.__name__}.lef")
        abstract.write(path)
        code, lines = run_check(arguments.reference, path)
        caught = code == 1 and any(re.search(expected, line) for line in lines)
        print(f"faults: {fault.__name__}, {description}: exit {code}" + ("" if caught else ", NOT CAUGHT"))
        for line in lines:
            print(f"    {line}")
        if not caught:
            status = 1
    print("faults: PASS" if status == 0 else "faults: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
