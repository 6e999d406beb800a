#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py : final GDS from the routed DEF and the cell layouts
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

platform = args.platform.resolve()
lef_dir = platform / "lef"
gds_dir = platform / "gds"

# ------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------

# The platform's technology file gives the layer map and the reader
# options. Its LEF paths count from another folder, so every LEF is
# named here by its full path, or the vias of the DEF would be lost.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    str(lef_dir / "asap7_tech_1x_201209.lef"),
    *(str(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("SL", "L", "R")),
    str(lef_dir / "fakeram_256x128.lef"),
    str(lef_dir / "fakeram7_256x32.lef"),
]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(str(args.def_file.resolve()), options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: the DEF gives {len(top)} top cells")
top = top[0]
print(f"gds: read {args.def_file}, top cell {top.name}, dbu {layout.dbu} um")

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each standard cell drawn from its LEF is cleared and filled with the
# kit's own layout, so the cells stay instances. The SRAMs have no
# layout in the kit and are left empty, as black boxes.
libraries = []
for vt in ("SL", "L", "R"):
    library = db.Layout()
    library.read(str(gds_dir / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {vt} cells have a unit of {library.dbu} um, the DEF {layout.dbu} um")
    libraries.append(library)

drawn = {}
for library in libraries:
    for cell in library.each_cell():
        drawn.setdefault(cell.name, cell)

replaced = 0
black_boxes = []
missing = []
for cell_index in list(top.called_cells()):
    cell = layout.cell(cell_index)
    if cell.name.startswith("fakeram"):
        cell.clear()
        black_boxes.append(cell.name)
    elif cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)

if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

print(f"gds: {replaced} cells from the kit's layouts, black boxes: {', '.join(sorted(black_boxes))}")

# ------------------------------------------------------------------
# Stream out
# ------------------------------------------------------------------

layout.cleanup()
# Without timestamps the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
args.out.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(args.out), save)
print(f"gds: wrote {args.out}")
