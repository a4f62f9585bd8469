import sys
import time

import klayout.db as db
import klayout.lay as lay

manifest, def_file, changes_file, png_file = sys.argv[1:5]
start = time.time()

# CELL SIZES
sizes = {}
with open(manifest) as lines:
    lef_files = [line.split(None, 1)[1].strip() for line in lines if line.startswith("lef ")]
if not lef_files:
    sys.exit("picture_b1: the manifest names no LEF file")
for path in lef_files:
    master = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# CHANGES
classes = {}
with open(changes_file) as lines:
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] in ("added", "resized"):
            classes[words[2].replace("\\", "")] = words[1]
if not classes:
    sys.exit("picture_b1: the change list names no added or resized cell")

# LAYOUT
dbu = 1000.0
die = None
cells = {}
section = None
statement = []
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        statement = words if words[0] == "-" else statement + words
        if words[-1] == ";" and "(" in statement:
            at = statement.index("(")
            cells[statement[1].replace("\\", "")] = (statement[2], int(statement[at + 1]), int(statement[at + 2]),
                                                     statement[at + 4])
if die is None or not cells:
    sys.exit("picture_b1: the DEF has no die area or no components")
missing = [name for name in classes if name not in cells]
if missing:
    sys.exit(f"picture_b1: {len(missing)} changed cells are not in the DEF, first {missing[0]}")

# DRAWING
# B0's cells in light grey, the macros framed, and every added or resized cell as a marker of 2 um
# in the colour of its class, so that single cells show at this scale.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture_b1")
font = db.TextGenerator.default_generator()
layers = []


def layer(name, fill, frame=None, width=1, dither=0):
    number = layout.layer(len(layers) + 1, 0, name)
    properties = lay.LayerProperties()
    properties.source = f"{len(layers) + 1}/0@{index + 1}"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.width = width
    properties.dither_pattern = dither
    layers.append(properties)
    return top.shapes(number)


def box(shapes, x0, y0, x1, y1):
    shapes.insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def text(shapes, string, x, y, height):
    region = font.text(string, layout.dbu, height / 0.7)
    shapes.insert(region.transformed(db.DCplxTrans(1.0, 0, False, x, y - height / 2).to_itrans(layout.dbu)))


colours = {"function": "#d62728", "scan": "#9467bd", "hold": "#2ca02c", "transition": "#1f77b4"}
writing = layer("labels", "#000000")
markers = dict((kind, layer(kind, colour)) for kind, colour in colours.items())
macro_boxes = layer("macros", "#e8e8e8", "#303030", width=2)
standard = layer("cells of B0", "#d0d0d0")
outline = layer("die", "#303030", width=1, dither=1)

die_width, die_height = die[2] / dbu, die[3] / dbu
box(outline, 0, 0, die_width, die_height)
counts = dict((kind, 0) for kind in colours)
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        sys.exit(f"picture_b1: no LEF size for {master} of {name}")
    width, height = sizes[master]
    x0, y0 = x / dbu, y / dbu
    if master.startswith("fake"):
        box(macro_boxes, x0, y0, x0 + width, y0 + height)
    elif name in classes:
        kind = classes[name]
        counts[kind] += 1
        centre_x, centre_y = x0 + width / 2, y0 + height / 2
        box(markers[kind], centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0)
    else:
        box(standard, x0, y0, x0 + width, y0 + height)

# LEGEND
label_height = 5.0
legend_y = -2 * label_height
x = 0.0
for kind, colour in colours.items():
    box(markers[kind], x, legend_y - label_height / 2, x + label_height, legend_y + label_height / 2)
    title = f"{kind} {counts[kind]}"
    text(writing, title, x + 1.5 * label_height, legend_y, label_height)
    x += (len(title) + 3) * label_height * 1.0

for properties in reversed(layers):
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), index)
view.max_hier()
frame = db.DBox(-2 * label_height, legend_y - 2 * label_height, die_width + 2 * label_height, die_height + 2 * label_height)
pixels_per_um = 4.0
view.save_image_with_options(png_file, int(frame.width() * pixels_per_um), int(frame.height() * pixels_per_um),
                             0, 0, 0, frame, False)
print(f"picture_b1: {len(cells)} components, changed cells by class " +
      ", ".join(f"{kind} {count}" for kind, count in counts.items()) + f", wrote {png_file} in {time.time() - start:.0f} s")
