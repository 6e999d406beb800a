#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_gds.py : hand-off GDS read back in KLayout
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

passed = 0
failed = 0


def verdict(name, ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")


# ------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------

# The die polygon and the component count, from the DEF's header and
# its COMPONENTS line, without reading the rest.
units = die = components = None
with open(args.def_file) as stream:
    for line in stream:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match[1])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = list(zip(values[0::2], values[1::2]))
        elif match := re.match(r"COMPONENTS (\d+)", line):
            components = int(match[1])
            break
if not (units and die and components):
    sys.exit(f"read_gds: no units, DIEAREA or COMPONENTS in {args.def_file}")

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
top = tops[0]
verdict("gds_top", len(tops) == 1 and top.name == "fhtx",
        f"top cells {', '.join(cell.name for cell in tops)}, unit {layout.dbu} um")

# The cell outline, which the stream carries on the DIEAREA layer
# (235/0), is the DEF's die.
scale = 1.0 / (units * layout.dbu)
expected = db.Region(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in die]))
outline_layer = layout.find_layer(235, 0)
outline = db.Region() if outline_layer is None else db.Region(top.shapes(outline_layer))
verdict("gds_outline", outline_layer is not None and (outline ^ expected).is_empty(),
        f"outline of {outline.count()} polygon, {expected.bbox().width() * layout.dbu:.3f} by "
        f"{expected.bbox().height() * layout.dbu:.3f} um, the DEF's L")

# Nothing is drawn in the notch on any layer
notch = db.Region(expected.bbox()) - expected
drawn = []
for layer in layout.layer_indexes():
    if layer == outline_layer:
        continue
    inside = db.Region(top.begin_shapes_rec_overlapping(layer, notch.bbox())) & notch
    if not inside.is_empty():
        drawn.append(str(layout.get_info(layer)))
verdict("gds_notch", not drawn,
        "nothing drawn in the notch" if not drawn else f"shapes in the notch on {', '.join(drawn)}")

# Every component of the DEF is placed, and each cell has its layout but
# the SRAMs, which the kit ships as black boxes. Vias stand as cells of
# their own (VIA_*) and are not counted.
instances = 0
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        instances += instance.size() if instance.is_regular_array() else 1
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
verdict("gds_cells", instances == components and all(name.startswith("fakeram") for name in empty),
        f"{instances} instances for {components} components, black boxes {', '.join(empty) or 'none'}")

print(f"read_gds: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
