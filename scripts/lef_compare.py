#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : outline and pins of two block abstracts
# ============================================================================

import argparse
import sys

PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END")
SIDES          = ("west", "east", "south", "north")
EDGE           = 0.001


class LefError(Exception):
    pass


def read_macro(path, name):
    """Size, class and pins of one macro. Each pin is its direction, use and
    sorted list of (layer, rectangle) shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    macro = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if macro is None:
            if words[:2] == ["MACRO", name]:
                macro = {"SIZE": None, "CLASS": None, "FOREIGN": None}
            continue
        if pin is not None:
            keyword = words[0]
            if keyword not in PIN_STATEMENTS:
                raise LefError(f"{where}: unexpected '{raw.strip()}' in pin {pin}")
            if keyword == "END" and len(words) > 1:
                if words[1] != pin:
                    raise LefError(f"{where}: pin {pin} ends as {words[1]}")
                pins[pin]["shapes"].sort()
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][keyword] = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: rectangle before a layer in pin {pin}")
                values = [word for word in words[1:] if word != ";"]
                try:
                    box = tuple(round(float(value), 4) for value in values)
                except ValueError:
                    raise LefError(f"{where}: unreadable rectangle '{raw.strip()}'")
                if len(box) != 4:
                    raise LefError(f"{where}: rectangle with {len(box)} values")
                pins[pin]["shapes"].append((layer, box))
            continue
        if words[0] == "PIN":
            pin = words[1]
            layer = None
            if pin in pins:
                raise LefError(f"{where}: pin {pin} given twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "SHAPE": None, "shapes": []}
        elif words[0] in ("SIZE", "CLASS", "FOREIGN"):
            macro[words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[:2] == ["END", name]:
            break
    else:
        if macro is None:
            raise LefError(f"{path}: no macro {name}")
        raise LefError(f"{path}: macro {name} does not end")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} does not end")
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    macro["pins"] = pins
    return macro


def compare(reference, candidate):
    differences = []
    for key in ("SIZE", "CLASS", "FOREIGN"):
        if reference[key] != candidate[key]:
            differences.append(f"{key}: {reference[key]} against {candidate[key]}")
    for pin in sorted(set(reference["pins"]) | set(candidate["pins"])):
        old = reference["pins"].get(pin)
        new = candidate["pins"].get(pin)
        if old is None or new is None:
            differences.append(f"pin {pin}: only in the {'candidate' if old is None else 'reference'}")
            continue
        for key in ("DIRECTION", "USE", "SHAPE", "shapes"):
            if old[key] != new[key]:
                differences.append(f"pin {pin}: {key.lower()} {old[key]} against {new[key]}")
    return differences


# ============================================================================
# Sides and order
# ============================================================================

def size_of(macro):
    words = (macro["SIZE"] or "").split()
    if len(words) != 3 or words[1] != "BY":
        raise LefError(f"unreadable size '{macro['SIZE']}'")
    return float(words[0]), float(words[2])


def side_of(pin, size):
    """Side whose edge the pin's shapes touch, and the pin's centre along
    it. A pin that touches no edge, or more than one, is inside."""
    boxes = [box for _, box in pin["shapes"]]
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    touched = [side for side, edge in zip(SIDES, (x0, size[0] - x1, y0, size[1] - y1)) if abs(edge) < EDGE]
    if len(touched) != 1:
        return "inside", None
    side = touched[0]
    return side, (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2


def sides(macro):
    size = size_of(macro)
    placed = {name: side_of(pin, size) for name, pin in macro["pins"].items() if pin["shapes"]}
    order = {side: [name for name, _ in sorted(((name, along) for name, (where, along) in placed.items()
                                                if where == side), key=lambda entry: (entry[1], entry[0]))]
             for side in SIDES}
    return {name: where for name, (where, _) in placed.items()}, order


def compare_order(reference, candidate):
    """Pins as a top sees them on a new outline: names, kinds, layers, sides
    and the order along each side, whatever the size and places."""
    differences = []
    for key in ("CLASS", "FOREIGN"):
        if reference[key] != candidate[key]:
            differences.append(f"{key}: {reference[key]} against {candidate[key]}")
    reference_sides, reference_order = sides(reference)
    candidate_sides, candidate_order = sides(candidate)
    for pin in sorted(set(reference["pins"]) | set(candidate["pins"])):
        old = reference["pins"].get(pin)
        new = candidate["pins"].get(pin)
        if old is None or new is None:
            differences.append(f"pin {pin}: only in the {'candidate' if old is None else 'reference'}")
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old[key] != new[key]:
                differences.append(f"pin {pin}: {key.lower()} {old[key]} against {new[key]}")
        old_layers = sorted({layer for layer, _ in old["shapes"]})
        new_layers = sorted({layer for layer, _ in new["shapes"]})
        if old_layers != new_layers:
            differences.append(f"pin {pin}: layers {' '.join(old_layers)} against {' '.join(new_layers) or 'none'}")
        if old["USE"] not in ("POWER", "GROUND"):
            old_sizes = sorted((layer, round(box[2] - box[0], 4), round(box[3] - box[1], 4)) for layer, box in old["shapes"])
            new_sizes = sorted((layer, round(box[2] - box[0], 4), round(box[3] - box[1], 4)) for layer, box in new["shapes"])
            if old_sizes != new_sizes:
                differences.append(f"pin {pin}: shapes {old_sizes} against {new_sizes}")
        if reference_sides.get(pin) != candidate_sides.get(pin):
            differences.append(f"pin {pin}: side {reference_sides.get(pin)} against {candidate_sides.get(pin)}")

    # Order along each side, of the pins that both put there
    for side in SIDES:
        old = [name for name in reference_order[side] if candidate_sides.get(name) == side]
        new = [name for name in candidate_order[side] if reference_sides.get(name) == side]
        moved = [index for index, (first, second) in enumerate(zip(old, new)) if first != second]
        if moved:
            index = moved[0]
            differences.append(f"order on the {side} side: {len(moved)} of {len(old)} places differ, "
                               f"first at place {index + 1}, {old[index]} against {new[index]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a block in two LEF files.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="marietta_dmx")
    parser.add_argument("--order", action="store_true",
                        help="allow a new size and pin places, and hold the pins' sides and order along each side")
    arguments = parser.parse_args()
    try:
        reference = read_macro(arguments.reference, arguments.macro)
        candidate = read_macro(arguments.candidate, arguments.macro)
        if arguments.order:
            differences = compare_order(reference, candidate)
        else:
            differences = compare(reference, candidate)
    except LefError as error:
        print(f"lef-compare: FAIL, {error}")
        return 1
    for line in differences[:40]:
        print(f"lef-compare: {line}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    if differences:
        print(f"lef-compare: FAIL, {len(differences)} differences")
        return 1
    if arguments.order:
        counts = ", ".join(f"{side} {len(names)}" for side, names in sides(candidate)[1].items())
        print(f"lef-compare: PASS, size {candidate['SIZE']} against {reference['SIZE']}, {len(reference['pins'])} pins "
              f"with equal kinds, layers and sides, and the same order along each side ({counts})")
        return 0
    print(f"lef-compare: PASS, size {reference['SIZE']}, {len(reference['pins'])} pins and {shapes} shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
