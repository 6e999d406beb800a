#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture_units.py : routed layout with cells coloured by unit
# ------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# ------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------

# Prefixes of the flop and gate names that the netlist keeps. The
# serializer goes with the DFT and the sorter with the scaler, so that
# the legend stays at eight units in the order of the data path.
UNITS = [
    ("input",              "#4c9be8", ["u_input."]),
    ("weight fetch",       "#f0c43a", ["u_weight_fetch.", "u_bank_a.", "u_bank_b."]),
    ("lanes",              "#f07f2e", ["u_lanes."]),
    ("lane sum",           "#b36ae2", ["u_lane_sum."]),
    ("DFT and serializer", "#4fbf5a", ["u_beam_path.u_dft.", "u_beam_path.u_serializer."]),
    ("statistics",         "#36c2c2", ["u_beam_path.u_stats."]),
    ("sorter and scaler",  "#9db4ff", ["u_beam_path.u_sorter.", "u_beam_path.u_scaler."]),
    ("output",             "#e04a4a", ["u_beam_path.u_output."]),
    ("clock tree",         "#ff6ec7", []),
    ("reset and other",    "#8a8a8a", ["u_reset_tree."]),
    ("spare cells",        "#ffffff", ["spare_"]),
]
CLOCK = 8
OTHER = 9
SPARE = 10

BACKGROUND = "#000000"
CORE_FILL  = "#181818"
OUTLINE    = "#d8d8d8"
SRAM_FILL  = "#3c3c3c"
SRAM_FRAME = "#f0f0f0"
PIN        = "#b0b0b0"
TEXT       = "#e8e8e8"

# ------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------

lef_dir = args.platform.resolve() / "lef"
lef_files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("SL", "L", "R")]
lef_files += [lef_dir / "fakeram_256x128.lef", lef_dir / "fakeram7_256x32.lef"]

sizes = {}
for lef in lef_files:
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------

# Only the outline, the components and the pins are read. The wiring
# that follows them is most of the file and is skipped.
def_units = 1000
die = []
components = []
pins = []
section = None
statement = ""
with open(args.def_file) as stream:
    for line in stream:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                def_units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith(("SPECIALNETS ", "NETS ")):
                break
            continue
        if text.startswith("END "):
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        if section == "components":
            components.append(statement)
        else:
            pins.append(statement)
        statement = ""

if not die or not components:
    sys.exit(f"picture_units: no outline or components in {args.def_file}")
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells = []
for statement in components:
    match = placement.search(statement)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

netlist = args.netlist.read_text()
instance_line = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
keywords = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "//")

masters = {}
instance_nets = {}
net_members = collections.defaultdict(list)
clock_nets = set()
for statement in netlist.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(keywords):
        continue
    match = instance_line.match(statement)
    if not match:
        continue
    master, name, body = match.groups()
    name = name.lstrip("\\")
    masters[name] = master
    nets = []
    for pin, value in connection.findall(body):
        for net in value.replace("{", " ").replace("}", " ").split(","):
            net = net.strip()
            if not net or "'" in net:
                continue
            nets.append(net)
            net_members[net].append(name)
            if pin in ("CLK", "GCLK", "clk"):
                clock_nets.add(net)
    instance_nets[name] = nets

# ------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------

# Flops and clock gates keep their hierarchical names and seed their
# unit. Every other gate takes the unit of the nearest seed in a
# breadth-first walk over the nets, all seeds starting together, with
# ties going to the seed that comes first in the netlist. The walk
# skips the SRAMs, the clock tree and its nets, and the few nets of
# more than FANOUT_LIMIT pins, which are control nets shared by units.
# Limits from 16 pins to none move the unit counts by a few percent.
FANOUT_LIMIT = 32


def seed_unit(name, master):
    if name.startswith("spare_"):
        return SPARE
    if master.startswith("ICG") or name.startswith("clkbuf"):
        return CLOCK
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    if name.startswith("u_"):
        return OTHER
    return None


def is_macro(master):
    return master.startswith("fakeram")


unit = {}
queue = collections.deque()
for name, master in masters.items():
    if is_macro(master):
        continue
    seed = seed_unit(name, master)
    if seed is not None:
        unit[name] = seed
        if seed not in (CLOCK, SPARE):
            queue.append(name)

for net, members in net_members.items():
    if any(unit.get(member) == CLOCK for member in members):
        clock_nets.add(net)

walked = {net for net, members in net_members.items()
          if net not in clock_nets and len(members) <= FANOUT_LIMIT}

while queue:
    name = queue.popleft()
    for net in instance_nets[name]:
        if net not in walked:
            continue
        for member in net_members[net]:
            if member not in unit and not is_macro(masters[member]):
                unit[member] = unit[name]
                queue.append(member)

unreached = [name for name, master in masters.items() if name not in unit and not is_macro(master)]
for name in unreached:
    unit[name] = OTHER

counts = collections.Counter(unit.values())
for index, (label, _, _) in enumerate(UNITS):
    print(f"picture_units: {label:<20} {counts[index]:>6} cells")
print(f"picture_units: {len(unreached)} cells out of reach of every seed, drawn as other")

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / def_units
top = layout.create_cell("fhtx")

unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
core_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
sram_layer = layout.layer(102, 0)
pin_layer = layout.layer(103, 0)
text_layer = layout.layer(104, 0)
tag_layer = layout.layer(105, 0)
scale_layer = layout.layer(106, 0)

die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
top.shapes(core_layer).insert(die_polygon)
top.shapes(outline_layer).insert(die_polygon)

# DEF places the lower left corner of the turned cell, so only the
# quarter turns swap width and height.
turned = {"E", "W", "FE", "FW"}
srams = []
missing = set()
for name, master, x, y, orient in cells:
    if master not in sizes:
        missing.add(master)
        continue
    width, height = (round(value * def_units) for value in sizes[master])
    if orient in turned:
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if is_macro(master):
        top.shapes(sram_layer).insert(box)
        srams.append((name, box))
    elif name in unit:
        top.shapes(unit_layers[unit[name]]).insert(box)

if missing:
    sys.exit(f"picture_units: no LEF size for {len(missing)} masters, first {sorted(missing)[0]}")

placed = {name for name, *_ in cells}
absent = [name for name in unit if name not in placed]
if absent:
    sys.exit(f"picture_units: {len(absent)} netlist cells not in the DEF, first {absent[0]}")

# Pin shapes are a few tens of nanometres wide, far below a pixel, so
# each signal pin is drawn as a tick of PIN_TICK_UM across the edge,
# along the long side of its shape. The supply pins are the M9 straps
# and are left out.
PIN_TICK_UM = (3.0, 0.3)
orientations = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}
rectangle = re.compile(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
long_half, short_half = (round(value * def_units / 2) for value in PIN_TICK_UM)
signal_pins = 0
for statement in pins:
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
        continue
    shape = rectangle.search(statement)
    where = pin_place.search(statement)
    if not shape or not where:
        continue
    x0, y0, x1, y1 = (int(value) for value in shape.groups())
    place = db.Trans(orientations[where.group(3)], db.Vector(int(where.group(1)), int(where.group(2))))
    pin_box = place * db.Box(x0, y0, x1, y1)
    centre = pin_box.center()
    if pin_box.width() >= pin_box.height():
        tick = db.Box(centre.x - long_half, centre.y - short_half, centre.x + long_half, centre.y + short_half)
    else:
        tick = db.Box(centre.x - short_half, centre.y - long_half, centre.x + short_half, centre.y + long_half)
    top.shapes(pin_layer).insert(tick)
    signal_pins += 1

print(f"picture_units: {len(srams)} SRAMs, {signal_pins} signal pins")

# ------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------

# The viewer draws texts in its own font of about 13 pixels, whatever
# the scale, and marks the origin of each with a dot. The text layer
# is drawn under the swatches and the scale bar, with the origin of
# each label hidden under its swatch, and the label starts one space
# further on.
def write(text, x, y):
    label = db.Text(" " + text, db.Trans(db.Vector(round(x * def_units), round(y * def_units))))
    label.valign = db.Text.VAlignCenter
    top.shapes(text_layer).insert(label)


def um_box(x0, y0, x1, y1):
    return db.Box(round(x0 * def_units), round(y0 * def_units), round(x1 * def_units), round(y1 * def_units))


# The SRAM names are polygons, without an origin dot, and show A and B
# for the two weight banks and G for the beam grid.
TAG_UM = 3.6
font = db.TextGenerator.default_generator()
capital_um = (font.height() - font.line_width()) * font.dbu()
for name, box in srams:
    bank = re.match(r"u_bank_([ab])\.g_macro\[(\d+)\]", name)
    grid = re.match(r"u_beam_path\.g_grid\[(\d+)\]", name)
    if bank:
        tag = bank.group(1).upper() + bank.group(2)
    elif grid:
        tag = "G" + grid.group(1)
    else:
        continue
    region = font.text(tag, layout.dbu, TAG_UM / capital_um)
    region.move(box.center() - region.bbox().center())
    top.shapes(tag_layer).insert(region)

bounds = die_polygon.bbox()
left = bounds.left / def_units
right = bounds.right / def_units
bottom = bounds.bottom / def_units
top_edge = bounds.top / def_units

# Five columns of three rows under the layout, the last two places
# holding the scale bar. Sizes are in um, at about 0.27 um a pixel.
COLUMNS = 5
ROW_UM = 4.6
SWATCH_UM = 3.0
column_um = (right - left) / COLUMNS
entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
entries += [("weight SRAM (A, B)", sram_layer), ("beam grid SRAM (G)", sram_layer),
            ("signal pin", pin_layer)]
legend_top = bottom - 3.0
for position, (label, layer) in enumerate(entries):
    row, column = divmod(position, COLUMNS)
    x = left + column * column_um
    y = legend_top - (row + 1) * ROW_UM
    top.shapes(layer).insert(um_box(x, y, x + SWATCH_UM, y + SWATCH_UM))
    write(label, x + SWATCH_UM - 0.6, y + SWATCH_UM / 2)

# The scale bar takes two places, so it starts a row of its own when
# only the last place of a row is left.
SCALE_UM = 50
place = len(entries)
if place % COLUMNS == COLUMNS - 1:
    place += 1
x = left + (place % COLUMNS) * column_um
y = legend_top - (place // COLUMNS + 1) * ROW_UM + SWATCH_UM / 2
top.shapes(scale_layer).insert(um_box(x, y - 0.4, x + SCALE_UM, y + 0.4))
write(f"{SCALE_UM} \u00b5m", x + SCALE_UM - 0.6, y)
legend_bottom = legend_top - ((place + 2 + COLUMNS - 1) // COLUMNS) * ROW_UM

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, hollow=False, width=1):
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# The last layer in the list is drawn on top.
show(core_layer, CORE_FILL, CORE_FILL)
show(text_layer, TEXT, TEXT)
show(sram_layer, SRAM_FILL, SRAM_FRAME)
show(tag_layer, TEXT, TEXT)
for index, (_, colour, _) in enumerate(UNITS):
    show(unit_layers[index], colour, colour)
show(outline_layer, OUTLINE, OUTLINE, hollow=True, width=2)
show(pin_layer, PIN, PIN)
show(scale_layer, TEXT, TEXT)

MARGIN_UM = 3.0
target = db.DBox(left - MARGIN_UM, legend_bottom - MARGIN_UM / 2, right + MARGIN_UM, top_edge + MARGIN_UM)
height = round(args.width * target.height() / target.width())
args.out.parent.mkdir(parents=True, exist_ok=True)
view.save_image_with_options(str(args.out), args.width, height, 0, 2, 0, target, False)
print(f"picture_units: wrote {args.out}, {args.width} x {height} pixels")
