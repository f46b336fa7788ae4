#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py : TopMetal2 spacing beside wide lines
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Rule TM2.bR of the PDK, in um
# ----------------------------------------------------------------------------

WIDE_LINE       = 5.0
MIN_SPACE       = 5.0
PARALLEL_RUN    = 50.0
SEARCH_DISTANCE = 50.0
MARKERS_SHOWN   = 10

LAYER_NAMES = ("TopMetal2.drawing", "TopMetal2.pin")

# Rectangles in um (x1, y1, x2, y2) on one layer
CASES = {
    "bad":    ("TopMetal2.drawing", [(0, 0, 60, 10), (0, 14, 60, 24)]),
    "beside": ("TopMetal2.drawing", [(0, 0, 60, 10), (0, 14, 60, 17)]),
    "spaced": ("TopMetal2.drawing", [(0, 0, 60, 10), (0, 15, 60, 25)]),
    "short":  ("TopMetal2.drawing", [(0, 0, 40, 10), (0, 14, 40, 24)]),
    "narrow": ("TopMetal2.drawing", [(0, 0, 60, 4), (0, 8, 60, 12)]),
    "empty":  ("TopMetal1.drawing", [(0, 0, 60, 10)]),
}


def fail(message):
    print(f"TM2.bR FAIL {message}")
    sys.exit(1)


def layer_map():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer map {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            layers[entry.findtext("name").strip()] = (int(match.group(1)), int(match.group(2)))
    return layers


def layer_numbers(names):
    layers = layer_map()
    missing = [name for name in names if name not in layers]
    if missing:
        fail(f"layer map has no {', '.join(missing)}")
    return [layers[name] for name in names]


# ----------------------------------------------------------------------------
# Test layouts
# ----------------------------------------------------------------------------

def write_case(name, path):
    layer_name, rectangles = CASES[name]
    (layer, datatype), = layer_numbers([layer_name])
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(f"tm2_{name}")
    index = layout.layer(layer, datatype)
    for rectangle in rectangles:
        cell.shapes(index).insert(db.DBox(*rectangle))
    layout.write(path)
    print(f"wrote {path}: case {name} on {layer_name}")


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def read_metal(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    numbers = layer_numbers(LAYER_NAMES)

    # Read only TopMetal2, so that a 100 MB layout loads in seconds
    layers = db.LayerMap()
    for layer, datatype in numbers:
        layers.map(db.LayerInfo(layer, datatype), 0)
    options = db.LoadLayoutOptions()
    options.layer_map = layers
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")

    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{len(tops)} top cells in {path}, name one with --top")

    region = db.Region()
    shapes = 0
    for index in layout.layer_indexes():
        part = db.Region(top.begin_shapes_rec(index))
        shapes += part.count()
        region += part
    region.merged_semantics = True
    return layout, top, region, shapes, numbers


def run_length(pair):
    """Length over which the two edges of a pair face each other"""
    first, second = pair.first, pair.second
    length = first.length()
    if length == 0:
        return 0.0
    dx = (first.p2.x - first.p1.x) / length
    dy = (first.p2.y - first.p1.y) / length
    ends = [(point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


def measure(region, dbu):
    wide = region.sized(-round(WIDE_LINE / 2 / dbu)).sized(round(WIDE_LINE / 2 / dbu))
    wide.merged_semantics = True

    # Shielding is turned off because the wide part's own edges lie on the
    # metal's edges and would hide every pair of two wide lines
    pairs = region.separation_check(wide, round(SEARCH_DISTANCE / dbu), False, db.Region.Projection,
                                    None, None, None, False)

    # Both orders of a wide-to-wide pair come back, so keep one
    seen = set()
    facing = []
    for pair in pairs.each():
        key = frozenset(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                        for edge in (pair.first, pair.second))
        if key in seen:
            continue
        seen.add(key)
        facing.append((pair.distance() * dbu, run_length(pair) * dbu, pair.bbox().to_dtype(dbu)))
    return wide, facing


def place(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (TM2.bR)")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell, when the file holds more than one")
    parser.add_argument("--allow-empty", action="store_true", help="pass a layout with no TopMetal2")
    parser.add_argument("--write-case", choices=sorted(CASES), help="write a test layout to GDS and stop")
    arguments = parser.parse_args()
    if not arguments.gds:
        parser.error("a GDS file is needed")

    if arguments.write_case:
        write_case(arguments.write_case, arguments.gds)
        return

    start = time.time()
    layout, top, region, shapes, numbers = read_metal(arguments.gds, arguments.top)
    dbu = layout.dbu
    print(f"{'layout':<24} {arguments.gds}, cell {top.name}")
    layers = ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in zip(LAYER_NAMES, numbers))
    print(f"{'layers':<24} {layers}")
    print(f"{'rule':<24} space {MIN_SPACE:.1f} um beside lines over {WIDE_LINE:.1f} um wide, "
          f"run over {PARALLEL_RUN:.1f} um")
    print(f"{'cells':<24} {layout.cells()}")
    print(f"{'shapes':<24} {shapes}")

    if shapes == 0:
        print(f"{'time':<24} {time.time() - start:.1f} s")
        if arguments.allow_empty:
            print("TM2.bR PASS no TopMetal2 shapes (allowed)")
            return
        fail("no TopMetal2 shapes")

    merged = region.merged()
    wide, facing = measure(region, dbu)
    print(f"{'merged shapes':<24} {merged.count()}")
    print(f"{'wide shapes':<24} {wide.merged().count()}")

    # Smallest spacing, over the rule's run and over any run
    long_runs = [item for item in facing if item[1] > PARALLEL_RUN]
    for label, items in (("smallest, long run", long_runs), ("smallest, any run", facing)):
        if items:
            distance, run, box = min(items, key=lambda item: (item[0], -item[1]))
            print(f"{label:<24} {distance:.3f} um over {run:.3f} um at {place(box)}")
        else:
            print(f"{label:<24} none within {SEARCH_DISTANCE:.1f} um")

    violations = sorted((item for item in long_runs if item[0] < MIN_SPACE), key=lambda item: (item[0], -item[1]))
    print(f"{'places under rule':<24} {len(violations)}")
    for distance, run, box in violations[:MARKERS_SHOWN]:
        print(f"  space {distance:8.3f} um  run {run:9.3f} um  at {place(box)}")
    print(f"{'time':<24} {time.time() - start:.1f} s")

    if violations:
        fail(f"{len(violations)} place{'s' if len(violations) > 1 else ''}")
    print("TM2.bR PASS")


if __name__ == "__main__":
    main()
