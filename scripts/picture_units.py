#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_units.py
# Picture of the layout coloured by functional unit
# ----------------------------------------------------------------------------

import math
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("picture_units.py: this python cannot import klayout.db and "
             "klayout.lay; run it with the EDA python ($PYTHON_EXE)")

if len(sys.argv) != 3:
    sys.exit("usage: picture_units.py LAYOUT.def PICTURE.png")
def_path, picture = sys.argv[1:]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# In data-flow order, which is also the legend's order
UNITS = [
    # key        legend         colour
    ("input",     "input",       "#2f6fd0"),
    ("intra",     "prediction",  "#29b8cc"),
    ("lane0",     "lane 0",      "#0f5a1f"),
    ("lane1",     "lane 1",      "#2e9e3a"),
    ("lane2",     "lane 2",      "#8ccc3c"),
    ("lane3",     "lane 3",      "#b8e6ae"),
    ("decide",    "decision",    "#f08a1c"),
    ("fitter",    "fitter",      "#d63b3b"),
    ("predictor", "predictor",   "#9463c8"),
    ("output",    "output",      "#e6c21a"),
    ("control",   "control",     "#8a5a3a"),
    ("bist",      "bist",        "#e27cc2"),
    ("other",     "other",       "#7c7c7c"),
    ("buffers",   "buffers",     "#c2c2c2"),
]
COLOUR = {key: colour for key, _, colour in UNITS}

NAMED_UNITS    = {"u_input", "u_intra", "u_decide", "u_fitter", "u_predictor",
                  "u_output", "u_control", "u_bist"}
BUFFER_NAMES   = re.compile(r"(clkbuf|clkload|delaybuf|rebuffer|split|hold|"
                            r"input|output|place|load_slew|wire|max_length|"
                            r"fanout)")
LANE_NAME      = re.compile(r"gen_lane\[([0-3])\]$")
SPARE_CLUSTER  = re.compile(r"spare_c(\d+)_")
REVISION_CELL  = re.compile(r"gen_revision\[\d+\]\.u_tie[01]$")
NOT_DRAWN      = ("TAPCELL", "FILLER", "DECAP")

SPARE_COLOUR    = "#000000"
REVISION_COLOUR = "#ff00ff"
SPARE_BOX_MIN   = 3.0       # um
REVISION_RADIUS = 2.2       # um

# Gaps between cells of one unit narrower than twice this close, so that a
# unit reads as an area rather than as broken rows at this scale
CLOSING         = 0.4       # um

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_folder = os.path.join(flow_home, "platforms", "asap7", "lef")
lef_names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_names += ["fakeram_256x64.lef", "fakeram_256x128.lef",
              "fakeram7_64x28.lef", "fakeregfile_128x64.lef"]

size = {}
for lef_name in lef_names:
    lef_path = os.path.join(lef_folder, lef_name)
    try:
        with open(lef_path, encoding="latin-1") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    size[macro] = (float(words[1]), float(words[3]))
    except OSError as error:
        sys.exit(f"picture_units.py: cannot read {lef_path}: {error.strerror}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

try:
    with open(def_path, encoding="latin-1") as def_file:
        text = def_file.read()
except OSError as error:
    sys.exit(f"picture_units.py: cannot read {def_path}: {error.strerror}")

units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die_match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS",
                    text, re.M | re.S)
if not units_match or not die_match:
    sys.exit(f"picture_units.py: {def_path} has no UNITS or DIEAREA")
if not section:
    sys.exit(f"picture_units.py: {def_path} has no COMPONENTS section")

um = int(units_match[1])
die_points = [int(v) for v in re.findall(r"-?\d+", die_match[1])]
die = db.Box(min(die_points[0::2]), min(die_points[1::2]),
             max(die_points[0::2]), max(die_points[1::2]))
design_match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
design = design_match[1] if design_match else "layout"

component = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)"
                       r"\s*\)\s*(\w+)")

unit_boxes = {key: [] for key in COLOUR}
macros = []
spare_boxes = []
clusters = {}
revision_cells = []
unknown_masters = set()
counted = unplaced = 0

for name, master, rest in component.findall(section[1]):
    counted += 1
    where = placement.search(rest)
    if not where:
        unplaced += 1
        continue
    if master not in size:
        unknown_masters.add(master)
        continue

    width, height = size[master]
    if where[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(where[1]), int(where[2])
    box = db.Box(x, y, x + round(width * um), y + round(height * um))
    name = name.replace("\\", "")

    if name.startswith("spare_"):
        spare_boxes.append(box)
        cluster = SPARE_CLUSTER.match(name)
        if cluster:
            number = int(cluster[1])
            clusters[number] = clusters.get(number, db.Box()) + box
        continue
    if master.startswith(NOT_DRAWN):
        continue

    top = re.split(r"[./]", name)[0]
    lane = LANE_NAME.match(top)
    if lane:
        unit = "lane" + lane[1]
    elif top in NAMED_UNITS:
        unit = top[2:]
    elif BUFFER_NAMES.match(top):
        unit = "buffers"
    else:
        unit = "other"

    if REVISION_CELL.search(name):
        revision_cells.append(box)
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append((unit, name, box))
    else:
        unit_boxes[unit].append(box)

for number, box in clusters.items():
    grow_x = max(0, SPARE_BOX_MIN * um - box.width()) // 2 + um // 2
    grow_y = max(0, SPARE_BOX_MIN * um - box.height()) // 2 + um // 2
    clusters[number] = box.enlarged(int(grow_x), int(grow_y))

if counted == 0:
    sys.exit(f"picture_units.py: {def_path} has no components")
if unknown_masters:
    print(f"picture_units.py: no LEF size for {len(unknown_masters)} masters "
          f"(not drawn): {' '.join(sorted(unknown_masters)[:8])}",
          file=sys.stderr)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / um
top_cell = layout.create_cell(design)
font = db.TextGenerator.default_generator()
layers = []   # (layer index, fill, frame, frame width, dither pattern)

legend_x   = die.right + 8 * um
legend_row = 7.4 * um
legend_top = die.top - 2 * um


def add_layer(fill, frame, frame_width, pattern):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, frame_width, pattern))
    return top_cell.shapes(index)


def add_text(shapes, words, x, y, height, fit_width=None):
    region = font.text(words, layout.dbu, height / um)
    extent = region.bbox()
    if fit_width and extent.width() > fit_width:
        region = font.text(words, layout.dbu,
                           height / um * fit_width / extent.width())
    shapes.insert(region.moved(x, y))


# Die
shapes = add_layer("#f7f7f7", "#404040", 1, 0)
shapes.insert(die)

# Units, one merged region each
# A unit's closed gaps give way to the cells of every other unit, so that
# units that mix keep their true share.
cells = {key: db.Region(boxes) for key, boxes in unit_boxes.items()}
every_cell = db.Region()
for region in cells.values():
    every_cell += region
every_cell.merge()
for key, _, colour in UNITS:
    closed = cells[key].sized(CLOSING * um).sized(-CLOSING * um)
    closed = (closed - every_cell) + cells[key]
    add_layer(colour, colour, 1, 0).insert(closed.merged())

# Macros, dark fill in the unit's colour
labels = []
for key, _, colour in UNITS:
    own = [(name, box) for unit, name, box in macros if unit == key]
    if not own:
        continue
    dark = "#%02x%02x%02x" % tuple(int(int(colour[i:i + 2], 16) * 0.45)
                                   for i in (1, 3, 5))
    shapes = add_layer(dark, colour, 3, 0)
    for name, box in own:
        shapes.insert(box)
        label = [word[2:] if word.startswith("u_") else word
                 for word in name.split(".") if word != "u_macro"]
        labels.append((label, box))

# Macro labels
shapes = add_layer("#ffffff", "#ffffff", 0, 0)
margin = 0.8 * um
for label, box in labels:
    height = min(2.6 * um, box.height() / 3)
    room = box.width() - 2 * margin
    widest = max(font.text(word, layout.dbu, height / um).bbox().width()
                 for word in label)
    # a narrow macro's label runs upwards on one line
    if widest > 1.25 * room and box.height() > 2 * box.width():
        words = font.text(" ".join(label), layout.dbu, min(height, room) / um)
        words = words.transformed(db.Trans(db.Trans.R90))
        shapes.insert(words.moved(box.right - margin - words.bbox().right,
                                  box.top - margin - words.bbox().top))
        continue
    y = box.top - margin - height
    for word in label:
        add_text(shapes, word, box.left + margin, y, height, room)
        y -= height * 1.4

# Unit names on the map
# Each name stands where its unit is densest over a 12 um window, at the
# best such spot that no earlier name covers.
spot_size = 4 * um
pad       = 0.8 * um
backing = add_layer("#ffffff", "#000000", 1, 0)
names = add_layer("#000000", "#000000", 0, 0)
taken = [box for _, _, box in macros] + list(clusters.values())
star_reach = round(REVISION_RADIUS * um)
taken += [box.enlarged(star_reach, star_reach) for box in revision_cells]
for key, legend, _ in UNITS:
    if key in ("other", "buffers") or not unit_boxes[key]:
        continue
    area = {}
    for box in unit_boxes[key]:
        spot = ((box.center().x - die.left) // spot_size,
                (box.center().y - die.bottom) // spot_size)
        area[spot] = area.get(spot, 0) + box.area()
    density = {}
    for (column, row), value in area.items():
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                spot = (column + i, row + j)
                density[spot] = density.get(spot, 0) + value
    words = font.text(legend, layout.dbu, 3.0)
    for (column, row) in sorted(density, key=density.get, reverse=True):
        x = die.left + column * spot_size + spot_size // 2
        y = die.bottom + row * spot_size + spot_size // 2
        plate = db.Box(-pad, -pad, words.bbox().right + pad,
                       words.bbox().top + pad).moved(
            x - words.bbox().width() // 2, y - words.bbox().height() // 2)
        if die.contains(plate.p1) and die.contains(plate.p2) and \
                not any(plate.overlaps(other) for other in taken):
            break
    taken.append(plate)
    backing.insert(plate)
    names.insert(words.moved(plate.left + pad, plate.bottom + pad))

# Spare cells and the outline of each cluster
shapes = add_layer(SPARE_COLOUR, SPARE_COLOUR, 1, 0)
for box in spare_boxes:
    shapes.insert(box)

outlines = add_layer(None, SPARE_COLOUR, 3, 1)
numbers = add_layer(SPARE_COLOUR, SPARE_COLOUR, 0, 0)
for number, box in sorted(clusters.items()):
    outlines.insert(box)
    add_text(numbers, str(number), box.right + 0.6 * um, box.top - 1.5 * um,
             3.0 * um)

# Revision cells, one star each
shapes = add_layer(REVISION_COLOUR, "#000000", 1, 0)
star = []
for i in range(10):
    radius = REVISION_RADIUS * um * (1.0 if i % 2 == 0 else 0.42)
    angle = math.pi / 2 + i * math.pi / 5
    star.append(db.Point(round(radius * math.cos(angle)),
                         round(radius * math.sin(angle))))
for box in revision_cells:
    shapes.insert(db.Polygon(star).moved(box.center().x, box.center().y))

# ----------------------------------------------------------------------------
# Legend and title
# ----------------------------------------------------------------------------

swatch_width  = 6 * um
swatch_height = 4 * um
text_height   = 3.2 * um

words_layer = add_layer("#000000", "#000000", 0, 0)
add_text(words_layer, "units in flow order", legend_x,
         legend_top - text_height, text_height)
y = legend_top - legend_row
for key, legend, colour in UNITS:
    add_layer(colour, "#000000", 1, 0).insert(
        db.Box(legend_x, y - swatch_height, legend_x + swatch_width, y))
    add_text(words_layer, legend, legend_x + swatch_width + 2 * um,
             y - swatch_height + 0.4 * um, text_height)
    y -= legend_row

add_layer("#4a4a4a", "#d63b3b", 3, 0).insert(
    db.Box(legend_x, y - swatch_height, legend_x + swatch_width, y))
add_text(words_layer, "macro", legend_x + swatch_width + 2 * um,
         y - swatch_height + 0.4 * um, text_height)
y -= legend_row

add_layer(None, SPARE_COLOUR, 3, 1).insert(
    db.Box(legend_x, y - swatch_height, legend_x + swatch_width, y))
add_text(words_layer, f"spare cluster ({len(clusters)})",
         legend_x + swatch_width + 2 * um, y - swatch_height + 0.4 * um,
         text_height)
y -= legend_row

add_layer(REVISION_COLOUR, "#000000", 1, 0).insert(
    db.Polygon(star).moved(legend_x + swatch_width // 2,
                           y - swatch_height // 2))
add_text(words_layer, f"revision cell ({len(revision_cells)})",
         legend_x + swatch_width + 2 * um, y - swatch_height + 0.4 * um,
         text_height)

# Stage from a numbered result name, else the file name, else its folder
file_name = os.path.basename(def_path)
stage = re.sub(r"^\d+_|\.def$", "", file_name)
if stage == design:
    stage = os.path.basename(os.path.dirname(os.path.abspath(def_path)))
add_text(words_layer, f"{design}  {stage}  {file_name}  "
         f"{counted} components", die.left, die.top + 3 * um, 4 * um)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, frame_width, pattern in layers:
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    if fill:
        properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = frame_width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

window = die.enlarged(2 * um, 2 * um) + db.Box(die.left, die.top,
                                               legend_x + 52 * um,
                                               die.top + 9 * um)
width_px = 1300
height_px = round(width_px * window.height() / window.width())
view.zoom_box(window.to_dtype(layout.dbu))
try:
    view.save_image_with_options(picture, width_px, height_px, 0, 1, 0,
                                 window.to_dtype(layout.dbu), False)
except RuntimeError as error:
    sys.exit(f"picture_units.py: cannot write {picture}: {error}")
print(f"picture_units.py: {picture}  {counted} components  "
      f"{len(macros)} macros  {len(clusters)} spare clusters  "
      f"{len(revision_cells)} revision cells  {unplaced} unplaced")
