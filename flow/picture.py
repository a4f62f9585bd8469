import collections
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

manifest, def_file, png_file = sys.argv[1:4]
start = time.time()

# CELL SIZES
lef_files = []
with open(manifest) as lines:
    for line in lines:
        kind, value = line.split(None, 1)
        if kind == "lef":
            lef_files.append(value.strip())
if not lef_files:
    sys.exit("picture: the manifest names no LEF file")

sizes = {}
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

# LAYOUT
# One pass over the DEF. Routing is skipped, only the pins of each net are kept.
dbu = 1000.0
die = None
cells = {}
pins = []
straps = []
regions = []
nets = []
section = None
statement = []


def component(words):
    name, master = words[1], words[2]
    if "(" not in words:
        return
    at = words.index("(")
    x, y = int(words[at + 1]), int(words[at + 2])
    orient = words[at + 4]
    cells[name.replace("\\", "")] = (master, x, y, orient)


def pin(words):
    name = words[1]
    layer = None
    rect = None
    place = None
    for index, word in enumerate(words):
        if word == "LAYER" and rect is None:
            layer = words[index + 1]
            rect = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
        elif word in ("PLACED", "FIXED") and place is None:
            place = (int(words[index + 2]), int(words[index + 3]))
    if layer and place and name not in ("VDD", "VSS"):
        pins.append((name, layer, place[0] + rect[0], place[1] + rect[1], place[0] + rect[2], place[1] + rect[3]))


def region(words):
    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
    for index in range(0, len(numbers) - 3, 4):
        regions.append((words[1], *numbers[index:index + 4]))


def special(words):
    # The M6 and M7 stripes only. Followpins, vias and the M5 straps at 2.16 um over the macros
    # would cover the cells at this scale.
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW") and words[index + 1] in ("M6", "M7"):
            layer, width = words[index + 1], int(words[index + 2])
            if width > 0 and words[index + 3] == "+" and words[index + 5] == "STRIPE":
                x0, y0 = int(words[index + 7]), int(words[index + 8])
                x1 = x0 if words[index + 11] == "*" else int(words[index + 11])
                y1 = y0 if words[index + 12] == "*" else int(words[index + 12])
                straps.append((layer, width, x0, y0, x1, y1))
        index += 1


def net(words):
    members = []
    index = 2
    while index < len(words) and words[index] != "+" and words[index] != ";":
        if words[index] == "(":
            if words[index + 1] != "PIN":
                members.append(words[index + 1].replace("\\", ""))
            index += 4
        else:
            index += 1
    nets.append((words[1], members))


handlers = {"REGIONS": region, "COMPONENTS": component, "PINS": pin}
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif head in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "SPECIALNETS":
            special(words)
            continue
        if section == "NETS":
            if head == "-":
                statement = words
            elif statement is None:
                continue
            else:
                statement.extend(words)
            if ";" in words or "+" in words:
                net(statement)
                statement = None
            continue
        if head == "-":
            statement = words
        else:
            statement.extend(words)
        if words[-1] == ";":
            handlers[section](statement)
            statement = []
if die is None or not cells:
    sys.exit("picture: the DEF has no die area or no components")
print(f"picture: read {len(cells)} components, {len(pins)} pins, {len(straps)} straps, {len(nets)} nets "
      f"in {time.time() - start:.0f} s")

# UNITS
# Only the flops, clock gates and tie cells keep a hierarchical name in the flat netlist. Every
# other cell takes the unit that most of its named neighbours belong to, over nets of at most 16
# pins, so that clock, reset and scan enable spread no unit.
units = ["host_port", "net_port", "enc_acc", "dec_acc", "solver", "rebuild_buffer", "slot_tracker", "ring_if"]
colours = {
    "host_port": "#1f77b4",
    "net_port": "#ff7f0e",
    "enc_acc": "#2ca02c",
    "dec_acc": "#d62728",
    "solver": "#9467bd",
    "rebuild_buffer": "#e377c2",
    "slot_tracker": "#17becf",
    "ring_if": "#bcbd22",
    "clock": "#404040",
    "other": "#a0a0a0",
}
labels = dict((unit, unit) for unit in units)
labels["clock"] = "clock tree"
labels["other"] = "no unit"

macros = {}
standard = {}
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        sys.exit(f"picture: no LEF size for {master} of {name}")
    if master.startswith("fake"):
        macros[name] = (master, x, y, orient)
    else:
        standard[name] = (master, x, y, orient)

unit_of = {}
for name in cells:
    if name.startswith("u_solver.u_rebuild_buffer."):
        unit_of[name] = "rebuild_buffer"
    elif name.startswith(("clkbuf", "macro_clock")):
        unit_of[name] = "clock"
    else:
        match = re.match(r"u_([a-z_]+)\.", name)
        if match and match.group(1) in units:
            unit_of[name] = match.group(1)
seeded = len([name for name in standard if unit_of.get(name) in units])

neighbours = collections.defaultdict(list)
for _, members in nets:
    if 2 <= len(members) <= 16:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

open_cells = [name for name in standard if name not in unit_of]
for round_number in range(50):
    updates = {}
    for name in open_cells:
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if unit_of.get(other) in units)
        if votes:
            updates[name] = votes.most_common(1)[0][0]
    if not updates:
        break
    unit_of.update(updates)
    open_cells = [name for name in open_cells if name not in updates]
print(f"picture: {seeded} of {len(standard)} cells named by unit, {len(open_cells)} left without a unit "
      f"after {round_number} rounds")
counts = collections.Counter(unit_of.get(name, "other") for name in standard)
print("picture: cells by unit " + ", ".join(f"{unit} {counts[unit]}" for unit in units + ["clock", "other"]))

# DRAWING
# Coordinates in um. The die sits at the origin with the pin labels around it and the legend below.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("bitmap-oversampling", "3")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
font = db.TextGenerator.default_generator()
layers = []


def layer(name, fill, frame=None, width=1, dither=0, line_style=0):
    number = layout.layer(len(layers) + 1, 0, name)
    properties = lay.LayerProperties()
    properties.source = f"{len(layers) + 1}/0@{index + 1}"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.width = width
    properties.dither_pattern = dither
    properties.line_style = line_style
    layers.append(properties)
    return top.shapes(number)


def text(shapes, string, x, y, height, anchor="left", rotate=False):
    # The stroke font of KLayout, 0.7 um high at magnification 1 and in capitals only
    region = font.text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    width = box.width() * layout.dbu
    shift = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
    if rotate:
        transform = db.DCplxTrans(1.0, 90, False, x + height / 2, y + shift)
    else:
        transform = db.DCplxTrans(1.0, 0, False, x + shift, y - height / 2)
    shapes.insert(region.transformed(transform.to_itrans(layout.dbu)))


def box(shapes, x0, y0, x1, y1):
    shapes.insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


die_width, die_height = die[2] / dbu, die[3] / dbu
tick = 4.0
label_height = 5.0
macro_label_height = 6.0

# LAYERS, TOPMOST FIRST
# Pins and their labels share a colour per group, which keeps the interleaved north edge readable.
writing = layer("labels", "#000000")
pin_colours = {"host": "#1f77b4", "net": "#e06c00", "ring": "#8c8d00", "clock": "#000000", "scan": "#8a8a8a"}
pin_marks = dict((key, layer(f"{key} pins", colour)) for key, colour in pin_colours.items())
bands = layer("bands", "#000000", width=2, dither=1, line_style=2)
power = layer("power straps", "#b0b0b0", dither=2)
macro_boxes = layer("macros", "#d8d8d8", "#303030", width=2)
unit_shapes = {}
for unit in units + ["clock", "other"]:
    unit_shapes[unit] = layer(unit, colours[unit])
outline = layer("die", "#303030", width=1, dither=1)

# DIE AND CELLS
box(outline, 0, 0, die_width, die_height)
for name, (master, x, y, orient) in standard.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit = unit_of.get(name, "other")
    box(unit_shapes[unit], x / dbu, y / dbu, x / dbu + width, y / dbu + height)

# PORT REGISTER BANDS
for _, x0, y0, x1, y1 in regions:
    box(bands, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)

# POWER STRAPS
for _, width, x0, y0, x1, y1 in straps:
    half = width / dbu / 2
    if x0 == x1:
        box(power, x0 / dbu - half, y0 / dbu, x0 / dbu + half, y1 / dbu)
    else:
        box(power, x0 / dbu, y0 / dbu - half, x1 / dbu, y0 / dbu + half)

# MACROS
for name, (master, x, y, orient) in macros.items():
    width, height = sizes[master]
    x0, y0 = x / dbu, y / dbu
    box(macro_boxes, x0, y0, x0 + width, y0 + height)
    bank = re.search(r"g_bank\[(\d)\]\.g_macro\[(\d)\]", name)
    if master == "fakeram_256x128":
        text(writing, f"dec {bank.group(2)} bank {bank.group(1)}", x0 + width / 2, y0 + height / 2,
             macro_label_height, "centre", rotate=True)
    elif master == "fakeram7_64x256":
        kind = "PQ"[int(bank.group(2))]
        text(writing, f"enc {kind}", x0 + width / 2, y0 + height / 2 + 0.8 * macro_label_height,
             macro_label_height, "centre")
        text(writing, f"bank {bank.group(1)}", x0 + width / 2, y0 + height / 2 - 0.8 * macro_label_height,
             macro_label_height, "centre")
    else:
        text(writing, "meta", x0 + width / 2, y0 + height / 2, macro_label_height, "centre", rotate=True)

# PINS
# Each pin is drawn as a tick outside the die, longer than the pin, so that a group reads as a bar.
pin_groups = [
    ("host_ev, host_cp", "host", ("host_ev", "host_cp")),
    ("host_rq, host_rd", "host", ("host_rq", "host_rd")),
    ("net_tx", "net", ("net_tx",)),
    ("net_cmd", "net", ("net_cmd",)),
    ("net_rx", "net", ("net_rx",)),
    ("ring", "ring", ("ring_",)),
    ("clock, reset, test", "clock", ("core_clk", "core_rst_n", "test_mode")),
    ("scan", "scan", ("scan_",)),
]
spans = {}
for name, _, x0, y0, x1, y1 in pins:
    group = next((entry for entry in pin_groups if name.startswith(entry[2])), None)
    if group is None:
        sys.exit(f"picture: pin {name} is in no group")
    marks = pin_marks[group[1]]
    x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
    if x0 <= 0.5:
        edge, position = "west", (y0 + y1) / 2
        box(marks, -tick, y0, 0, max(y1, y0 + 0.15))
    elif x1 >= die_width - 0.5:
        edge, position = "east", (y0 + y1) / 2
        box(marks, die_width, y0, die_width + tick, max(y1, y0 + 0.15))
    elif y1 >= die_height - 0.5:
        edge, position = "north", (x0 + x1) / 2
        box(marks, x0, die_height, max(x1, x0 + 0.15), die_height + tick)
    else:
        edge, position = "south", (x0 + x1) / 2
        box(marks, x0, -tick, max(x1, x0 + 0.15), 0)
    low, high = spans.get((group, edge), (position, position))
    spans[(group, edge)] = (min(low, position), max(high, position))

# The scan pins spread over the whole north edge, so their label goes to its east end.
gap = tick + 1.5
for ((title, key, _), edge), (low, high) in spans.items():
    middle = (low + high) / 2
    marks = pin_marks[key]
    if edge == "west":
        text(marks, title, -gap - label_height / 2, middle, label_height, "centre", rotate=True)
    elif edge == "east":
        text(marks, title, die_width + gap + label_height / 2, middle, label_height, "centre", rotate=True)
    elif key == "scan":
        text(marks, title, high, die_height + gap + label_height / 2, label_height, "right")
    elif edge == "north":
        text(marks, title, middle, die_height + gap + label_height / 2, label_height, "centre")
    else:
        text(marks, title, middle, -gap - label_height / 2, label_height, "centre")

# LEGEND
entries = [(labels[unit], unit_shapes[unit]) for unit in units + ["clock", "other"]]
entries += [("macro", macro_boxes), ("port band", bands), ("M6, M7 strap", power)]
columns = 4
column_width = die_width / columns
legend_top = -2 * gap - label_height
for number, (title, shapes) in enumerate(entries):
    x = (number % columns) * column_width
    y = legend_top - (number // columns) * 1.6 * label_height
    if shapes is power:
        box(shapes, x, y - 0.25, x + label_height, y + 0.25)
    else:
        box(shapes, x, y - label_height / 2, x + label_height, y + label_height / 2)
    text(writing, title, x + 1.5 * label_height, y, label_height)

# IMAGE
# KLayout paints its layer list from the top down, so the topmost layer goes in last.
for properties in reversed(layers):
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), index)
view.max_hier()
rows = (len(entries) + columns - 1) // columns
frame = db.DBox(-gap - 2 * label_height, legend_top - (rows - 0.3) * 1.6 * label_height,
                die_width + gap + 2 * label_height, die_height + gap + 2 * label_height)
pixels_per_um = 4.0
view.save_image_with_options(png_file, int(frame.width() * pixels_per_um), int(frame.height() * pixels_per_um),
                             0, 0, 0, frame, False)
print(f"picture: wrote {png_file} in {time.time() - start:.0f} s")
