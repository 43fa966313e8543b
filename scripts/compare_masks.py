#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

# ROUTING LAYERS
# The layers that a metal-only change may alter are the kit's routing metals M1 to M9 and
# the cuts between them, V1 to V8, in every datatype (drawing, pin, label, net, blockage).
# V0 is left out with the base layers: it is a cut layer in the kit's technology LEF but has
# no routing layer beneath it, so it lands only on the cells' own LIG and LISD shapes and
# moves only when a cell is added, removed or swapped. V9 and Pad are above this design's
# stack, so a change there is not an ordinary routing change either.
ROUTING_NAME = re.compile(r"(M[1-9]|V[1-8])")
LAYER_PROPERTIES = "platforms/asap7/KLayout/asap7.lyp"

# Square tiles of 50 um give about 40 tiles on this die for the threads to share. Tiles of
# 25 and 100 um took about as long on the release 1.1 layout.
TILE_UM = 50.0
GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


class Unusable(Exception):
    pass


# KIT LAYER NAMES
def kit_layer_names():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unusable("FLOW_HOME is not set, so the kit's layer names cannot be read")
    path = Path(flow_home) / LAYER_PROPERTIES
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        numbers = re.match(r"\s*(\d+)/(\d+)", source)
        words = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)", label)
        if numbers and words:
            names[(int(numbers.group(1)), int(numbers.group(2)))] = words.group(1).strip()
    if not names:
        raise Unusable(f"no layer names found in {path}")
    return names


def layer_name(names, key):
    if key in names:
        return names[key]
    for (number, _), name in names.items():
        if number == key[0]:
            return f"{name.split()[0]} (datatype {key[1]} not in kit)"
    return "not in kit"


def is_routing(names, key):
    for (number, _), name in names.items():
        if number == key[0] and ROUTING_NAME.fullmatch(name.split()[0]):
            return True
    return False


def listed(names, keys):
    return ", ".join(f"{key[0]}/{key[1]} {layer_name(names, key).split()[0]}" for key in keys) or "none"


# LAYOUTS
def read_layout(path):
    if not Path(path).is_file():
        raise Unusable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unusable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unusable(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def shape_iterator(layout, top, index, flags):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


# With one top cell, every cell of the file is placed under it.
def has_shapes(layout, index, flags):
    return any(next(iter(cell.shapes(index).each(flags)), None) is not None
               for cell in layout.each_cell())


# TILED XOR
# One tiled pass computes every XOR, so the hierarchy is walked once per tile. Each input
# is a recursive shape iterator or a flat Region.
def tiled_xor(pairs, dbu, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    results = []
    script = []
    for number, (first, second) in enumerate(pairs):
        processor.input(f"a{number}", first)
        processor.input(f"b{number}", second)
        results.append(db.Region())
        processor.output(f"x{number}", results[-1])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return [region.merged() for region in results]


def geometry(side, key):
    layout, top, indexes = side
    if key not in indexes:
        return db.Region()
    return shape_iterator(layout, top, indexes[key], GEOMETRY)


# LABELS
# A Region drops texts, so every label string gets its own pair of Regions, with a 2 by 2
# database unit box at each label's origin. Their XOR finds a moved, added, removed or
# renamed label but not a second copy of a label at the same place.
def label_marks(side, key):
    layout, top, indexes = side
    if key not in indexes:
        return {}
    flat = db.Texts(shape_iterator(layout, top, indexes[key], db.Shapes.STexts)).flatten()
    strings = {shape.text_string for cell in layout.each_cell()
               for shape in cell.shapes(indexes[key]).each(db.Shapes.STexts)}
    return {string: flat.with_text(string, False).polygons(1) for string in strings}


def compare(start_path, final_path, threads, out):
    started = time.monotonic()
    names = kit_layer_names()
    start_layout, start_top = read_layout(start_path)
    final_layout, final_top = read_layout(final_path)
    read_seconds = time.monotonic() - started
    if start_top.name != final_top.name:
        raise Unusable(f"top cells differ: {start_top.name} in {start_path}, {final_top.name} in {final_path}")
    if abs(start_layout.dbu - final_layout.dbu) > 1e-12:
        raise Unusable(f"database units differ: {start_layout.dbu} and {final_layout.dbu} um")
    dbu = start_layout.dbu
    out(f"top cell {start_top.name}, database unit {dbu} um, {threads} threads")
    out(f"START {start_path}")
    out(f"FINAL {final_path}")

    start = (start_layout, start_top, layer_indexes(start_layout))
    final = (final_layout, final_top, layer_indexes(final_layout))

    # Layers with shapes or labels
    present = {}
    texted = set()
    for side, (layout, _, indexes) in (("START", start), ("FINAL", final)):
        for key, index in indexes.items():
            if has_shapes(layout, index, db.Shapes.SAll):
                present.setdefault(key, set()).add(side)
            if has_shapes(layout, index, db.Shapes.STexts):
                texted.add(key)
    keys = sorted(present)

    pairs = [(geometry(start, key), geometry(final, key)) for key in keys]
    label_keys = []
    for key in sorted(texted):
        start_marks = label_marks(start, key)
        final_marks = label_marks(final, key)
        for string in sorted(set(start_marks) | set(final_marks)):
            pairs.append((start_marks.get(string, db.Region()), final_marks.get(string, db.Region())))
            label_keys.append(key)
    results = tiled_xor(pairs, dbu, threads)
    xors = dict(zip(keys, results))
    texts = Counter()
    for key, region in zip(label_keys, results[len(keys):]):
        texts[key] += region.count()

    # Layer table
    differing = []
    out(f"{'layer':<9}{'kit name':<32}{'kind':<7}{'result':<9}{'xor shapes':>10}{'xor um2':>13}"
        f"{'labels':>8}  note")
    for key in keys:
        region = xors[key]
        shapes = region.count()
        labels = texts[key]
        kind = "metal" if is_routing(names, key) else "base"
        if shapes or labels:
            differing.append(key)
        notes = []
        if len(present[key]) == 1:
            notes.append(f"only in {min(present[key])}")
        if shapes:
            box = region.bbox().to_dtype(dbu)
            notes.append(f"within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
        out(f"{key[0]:>3}/{key[1]:<5}{layer_name(names, key):<32}{kind:<7}"
            f"{'differs' if shapes or labels else 'same':<9}{shapes:>10}{region.area() * dbu * dbu:>13.4f}"
            f"{labels if key in texted else '-':>8}  {', '.join(notes)}")

    # Verdict
    seconds = time.monotonic() - started
    out(f"read in {read_seconds:.0f} s, compared in {seconds - read_seconds:.0f} s")
    base = [key for key in differing if not is_routing(names, key)]
    routing = [key for key in differing if is_routing(names, key)]
    if base:
        out(f"FAIL {len(base)} base layers differ: {listed(names, base)}")
        out(f"metal and via layers that differ: {listed(names, routing)}")
        return 1
    out(f"PASS only metal and via layers differ: {listed(names, routing)}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one design layer by layer and fail if any "
                    "layer other than M1 to M9 and V1 to V8 differs.")
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="also write the output to this file")
    arguments = parser.parse_args()
    if arguments.threads < 1:
        parser.error("--threads must be at least 1")

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = compare(arguments.start, arguments.final, arguments.threads, out)
    except Unusable as error:
        out(f"FAIL {error}")
        status = 2
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
