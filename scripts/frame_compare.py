#!/usr/bin/env python3
# ============================================================================
# frame_compare.py : die, rows, macros and power grid of two layouts
# ============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter

MACRO_MASTERS = re.compile(r"^(fakeram|fakeregfile)")


class DefError(Exception):
    pass


def read_frame(path):
    """The parts of a DEF that a top sees of the block's frame: die, row
    outline, macro places and the special wiring of the supplies."""
    frame = {"die": None, "rows": None, "macros": {}, "grid": None, "stripes": Counter()}
    rows = []
    section = None
    digest = hashlib.sha256()
    grid_lines = 0
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    frame["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                elif words[0] == "ROW":
                    try:
                        x, y = int(words[3]), int(words[4])
                        count, step = int(words[7]), int(words[11])
                    except (ValueError, IndexError):
                        raise DefError(f"{path}: unreadable row '{line.strip()}'")
                    rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and MACRO_MASTERS.match(words[2]):
                place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    raise DefError(f"{path}: macro {words[1]} has no place")
                frame["macros"][words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "SPECIALNETS":
                digest.update(" ".join(words).encode())
                grid_lines += 1
                for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", line):
                    frame["stripes"][(match.group(1), match.group(3))] += 1
    if frame["die"] is None or not rows or not frame["macros"] or not grid_lines:
        raise DefError(f"{path}: die, rows, macros or special nets missing")
    frame["rows"] = (len(rows), min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[1] for r in rows))
    frame["grid"] = (grid_lines, digest.hexdigest())
    return frame


def write_reference(frame, path, source):
    with open(path, "w") as output:
        output.write(f"# Frame of {source}: die, rows, macro places and power grid.\n")
        output.write("# Written by scripts/frame_compare.py --write.\n")
        output.write("die " + " ".join(map(str, frame["die"])) + "\n")
        output.write("rows " + " ".join(map(str, frame["rows"])) + "\n")
        for name in sorted(frame["macros"]):
            master, x, y, orient = frame["macros"][name]
            output.write(f"macro {name} {master} {x} {y} {orient}\n")
        for (layer, shape), count in sorted(frame["stripes"].items()):
            output.write(f"stripes {layer} {shape} {count}\n")
        output.write(f"grid {frame['grid'][0]} {frame['grid'][1]}\n")


def read_reference(path):
    frame = {"die": None, "rows": None, "macros": {}, "grid": None, "stripes": Counter()}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] == "die":
                frame["die"] = tuple(int(word) for word in words[1:])
            elif words[0] == "rows":
                frame["rows"] = tuple(int(word) for word in words[1:])
            elif words[0] == "macro":
                frame["macros"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
            elif words[0] == "stripes":
                frame["stripes"][(words[1], words[2])] = int(words[3])
            elif words[0] == "grid":
                frame["grid"] = (int(words[1]), words[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise DefError(f"{path}:{number}: unreadable line '{line}'")
    if None in (frame["die"], frame["rows"], frame["grid"]) or not frame["macros"]:
        raise DefError(f"{path}: die, rows, macros or grid missing")
    return frame


def compare(reference, candidate):
    differences = []
    for key in ("die", "rows"):
        if reference[key] != candidate[key]:
            differences.append(f"{key}: {reference[key]} against {candidate[key]}")
    for name in sorted(set(reference["macros"]) | set(candidate["macros"])):
        if reference["macros"].get(name) != candidate["macros"].get(name):
            differences.append(f"macro {name}: {reference['macros'].get(name)} against {candidate['macros'].get(name)}")
    for key in sorted(set(reference["stripes"]) | set(candidate["stripes"])):
        if reference["stripes"][key] != candidate["stripes"][key]:
            differences.append(f"stripes {key[0]} {key[1]}: {reference['stripes'][key]} against {candidate['stripes'][key]}")
    if reference["grid"] != candidate["grid"]:
        differences.append(f"power grid: {reference['grid'][0]} lines against {candidate['grid'][0]}, digests differ")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the die, rows, macros and power grid of a DEF with a reference.")
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--write", action="store_true", help="write the reference from the layout")
    arguments = parser.parse_args()
    try:
        frame = read_frame(arguments.layout)
        if arguments.write:
            write_reference(frame, arguments.reference, arguments.layout)
            print(f"frame-compare: wrote {arguments.reference}")
            return 0
        reference = read_reference(arguments.reference)
    except DefError as error:
        print(f"frame-compare: FAIL, {error}")
        return 1
    differences = compare(reference, frame)
    for line in differences[:40]:
        print(f"frame-compare: {line}")
    if differences:
        print(f"frame-compare: FAIL, {len(differences)} differences")
        return 1
    print(f"frame-compare: PASS, die, {reference['rows'][0]} rows, {len(reference['macros'])} macros "
          f"and {reference['grid'][0]} lines of power grid equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
