#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : outline and pins of two block abstracts
# ============================================================================

import argparse
import sys

PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END")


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


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a block in two LEF files.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="marietta_dmx")
    arguments = parser.parse_args()
    try:
        reference = read_macro(arguments.reference, arguments.macro)
        candidate = read_macro(arguments.candidate, arguments.macro)
    except LefError as error:
        print(f"lef-compare: FAIL, {error}")
        return 1
    differences = compare(reference, candidate)
    for line in differences[:40]:
        print(f"lef-compare: {line}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    if differences:
        print(f"lef-compare: FAIL, {len(differences)} differences")
        return 1
    print(f"lef-compare: PASS, size {reference['SIZE']}, {len(reference['pins'])} pins and {shapes} shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
