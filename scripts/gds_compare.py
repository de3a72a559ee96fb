#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : two layouts compared layer by layer
# ============================================================================

import argparse
import os
import re
import sys
import threading
import time
from collections import Counter, defaultdict

import klayout.db as db

DESCRIPTION = """\
Compares two GDS files of the same top cell layer by layer. Each layer and
datatype is flattened and merged in both files, and the XOR of the two is
measured in tiles on several threads. Layers are named from the kit's
layer properties.

Every layer falls in one of three classes:
  base   wells, fins, diffusion, implants, threshold layers, gate, gate cut,
         local interconnect, V0, the cell boundary, the die area and any
         layer that the layer properties do not name
  metal  M1 to M9, V1 to V9 and Pad, every datatype but pins and labels
  label  pin, label and text datatypes (M1 pin, M5 label, TEXT and so on)

A label layer is compared and listed like the others, but it is no mask, so
its differences never fail the comparison. A cell's pin shapes move with its
drawn layers and a port's pin shape with its metal, so a change that matters
shows on a mask as well. Text strings are compared on every layer by string
and position and listed in their own column only.

The comparison fails when a base layer differs, when a layer is in one file
only (a metal layer that the base leaves empty included), when a layer
outside --allowed differs (metal and base alike), or when a file cannot be
read. The exit code is 0 for a pass, 1 for a difference and 2 for a
comparison that could not run."""

METAL          = re.compile(r"^(M[1-9]|V[1-9]|Pad)$", re.IGNORECASE)
LABEL_PURPOSES = {"pin", "label", "text"}
PURPOSES       = {"drawing", "pin", "label", "net", "blockage", "text"}


class CompareError(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================

def read_layer_names(properties, technology):
    """Name and purpose of each (layer, datatype) from the layer properties,
    with the technology's layer map for numbers that those leave unnamed."""
    names = {}
    try:
        text = open(properties).read()
    except OSError as error:
        raise CompareError(f"{properties}: {error.strerror}")
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if not (name and source):
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", name.group(1)).split()
        if not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            names[(int(source.group(1)), int(source.group(2)))] = ("_".join(words[:-1]), words[-1].lower())
        else:
            names[(int(source.group(1)), int(source.group(2)))] = ("_".join(words), "drawing")
    if not names:
        raise CompareError(f"{properties}: no named layers")

    if technology:
        try:
            text = open(technology).read()
        except OSError as error:
            raise CompareError(f"{technology}: {error.strerror}")
        for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", text):
            key = (int(layer), int(datatype))
            if key not in names:
                base, _, purpose = name.partition(".")
                names[key] = (base, purpose.lower() or "drawing")
    return names


def layer_class(name, purpose):
    if purpose.lower() in LABEL_PURPOSES or name.upper() == "TEXT":
        return "label"
    if name and METAL.match(name):
        return "metal"
    return "base"


# ============================================================================
# Reading
# ============================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes of each layer in the flattened top cell, texts included."""
    instances = defaultdict(int)
    instances[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = instances.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            instances[instance.cell_index] += count * instance.size()
    counts = Counter()
    for index, count in instances.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += count * cell.shapes(layer).size()
    return counts


def flat_texts(layout, top, layer):
    texts = Counter()
    holders = [top.cell_index(), *top.called_cells()]
    if not any(next(layout.cell(index).shapes(layer).each(db.Shapes.STexts), None) for index in holders):
        return texts
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


# ============================================================================
# Tiled XOR
# ============================================================================

class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            self.total += int(value)


def compare_layers(base, changed, pairs, threads, tile):
    """Merged area of each layer in both files, and the XOR of the two as a
    region, by tiles."""
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_border(0, 0)
    areas, differences, script = {}, {}, []
    for number, (key, base_layer, changed_layer) in enumerate(pairs):
        processor.input(f"a{number}", base[0], base[1].cell_index(), base_layer)
        processor.input(f"b{number}", changed[0], changed[1].cell_index(), changed_layer)
        areas[key] = (Sum(), Sum())
        differences[key] = db.Region()
        processor.output(f"area_a{number}", areas[key][0])
        processor.output(f"area_b{number}", areas[key][1])
        processor.output(f"xor{number}", differences[key])
        script.append(f"_output(area_a{number}, a{number}.area(_tile.bbox));"
                      f"_output(area_b{number}, b{number}.area(_tile.bbox));"
                      f"_output(xor{number}, (a{number} ^ b{number}) & _tile, false);")
    processor.queue("".join(script))
    processor.execute("layer comparison")
    return ({key: (first.total, second.total) for key, (first, second) in areas.items()},
            differences)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--allowed", default=None,
                        help="layers that may differ, by name or layer/datatype, separated by commas or spaces")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--report", help="text report to write beside the printed table")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    parser.add_argument("--layer-properties", default=os.path.join(kit, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(kit, "asap7.lyt"))
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    started = time.time()
    try:
        names = read_layer_names(arguments.layer_properties, arguments.technology)
        base = read_layout(arguments.base, arguments.top)
        changed = read_layout(arguments.changed, arguments.top)
        if base[1].name != changed[1].name:
            raise CompareError(f"top cells differ: {base[1].name} and {changed[1].name}")
        if abs(base[0].dbu - changed[0].dbu) > 1e-12:
            raise CompareError(f"database units differ: {base[0].dbu} and {changed[0].dbu} um")
    except CompareError as error:
        say(f"gds_compare: FAIL, cannot compare: {error}")
        return finish(2)
    read_time = time.time() - started

    # Layers of both files
    dbu = base[0].dbu
    keys = {}
    for side, (layout, _) in enumerate((base, changed)):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            keys.setdefault((info.layer, info.datatype), [None, None])[side] = layer
    counts = (flat_counts(*base), flat_counts(*changed))

    # Layers in one file only are compared against an empty layer, so the
    # table still shows what they hold.
    empty = {}
    for side, (layout, _) in enumerate((base, changed)):
        for key, indexes in keys.items():
            if indexes[side] is None:
                empty[(side, key)] = layout.layer(db.LayerInfo(*key))
    pairs = [(key, indexes[0] if indexes[0] is not None else empty[(0, key)],
              indexes[1] if indexes[1] is not None else empty[(1, key)]) for key, indexes in sorted(keys.items())]
    areas, differences = compare_layers(base, changed, pairs, arguments.threads, arguments.tile)
    xor_time = time.time() - started - read_time

    allowed = None
    if arguments.allowed is not None:
        allowed = {word.upper() for word in re.split(r"[,\s]+", arguments.allowed) if word}

    say(f"base     {arguments.base}")
    say(f"changed  {arguments.changed}")
    say(f"top {base[1].name}, {len(keys)} layers, tiles of {arguments.tile:g} um on {arguments.threads} threads")
    say()
    header = (f"{'Layer':<10} {'Purpose':<9} {'L/D':<7} {'Class':<6} {'Shapes base':>12} {'Shapes changed':>14} "
              f"{'Area base um2':>14} {'Area changed':>13} {'XOR um2':>10} {'Texts':>6}  Result")
    say(header)
    say("-" * len(header))

    failures, changed_masks, label_changes = [], [], []
    for key, base_layer, changed_layer in pairs:
        name, purpose = names.get(key, ("-", "unnamed"))
        kind = layer_class(name, purpose) if key in names else "base"
        layout_key = f"{key[0]}/{key[1]}"
        difference = differences[key]
        xor_area = difference.area() * dbu * dbu
        text_base = flat_texts(*base, base_layer)
        text_changed = flat_texts(*changed, changed_layer)
        text_changes = sum(((text_base - text_changed) + (text_changed - text_base)).values())

        only = None
        if keys[key][0] is None:
            only = "changed only"
        elif keys[key][1] is None:
            only = "base only"
        differs = not difference.is_empty()
        result = only or ("differs" if differs else "texts differ" if text_changes else "equal")
        if only:
            failures.append(f"{name} {layout_key} in the {only.split()[0]} file only")
        if differs and kind != "label":
            changed_masks.append(name if name != "-" else layout_key)
            if kind == "base":
                failures.append(f"base layer {name} {layout_key} differs")
            if allowed is not None and name.upper() not in allowed and layout_key not in allowed:
                failures.append(f"{name} {layout_key} differs and is not allowed")
        elif differs or text_changes:
            label_changes.append(f"{name} {purpose}")

        count_base = counts[0][keys[key][0]] if keys[key][0] is not None else 0
        count_changed = counts[1][keys[key][1]] if keys[key][1] is not None else 0
        area_base, area_changed = (value * dbu * dbu for value in areas[key])
        say(f"{name:<10} {purpose:<9} {layout_key:<7} {kind:<6} {count_base:>12,} {count_changed:>14,} "
            f"{area_base:>14.3f} {area_changed:>13.3f} {xor_area:>10.4f} {text_changes:>6}  {result}")

        if differs:
            box = difference.bbox()
            say(f"{'':<10} XOR in {difference.count()} polygons within "
                f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    say()
    unique_masks = list(dict.fromkeys(changed_masks))
    say(f"masks that differ: {' '.join(unique_masks) or 'none'}")
    say(f"pins, labels and texts that differ: {', '.join(label_changes) or 'none'}")
    if allowed is not None:
        say(f"allowed to differ: {' '.join(sorted(allowed)) or 'none'}")
    say(f"read {read_time:.1f} s, compared {xor_time:.1f} s")
    for failure in failures:
        say(f"FAIL  {failure}")
    say(f"gds_compare: {'FAIL' if failures else 'PASS'}")
    return finish(1 if failures else 0)


if __name__ == "__main__":
    # A crash is a comparison that did not run, never a pass.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_compare: FAIL, cannot compare: {type(error).__name__}: {error}")
        sys.exit(2)
