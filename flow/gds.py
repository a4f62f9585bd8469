import re
import sys

import klayout.db as db

manifest, def_file, gds_file = sys.argv[1:4]

# STREAM SETTINGS
# The manifest comes from the final stage: one "kind path" pair a line.
lef_files = []
cell_gds = []
technology_file = None
empty_pattern = None
with open(manifest) as lines:
    for line in lines:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            cell_gds.append(value)
        elif kind == "technology":
            technology_file = value
        elif kind == "empty":
            empty_pattern = re.compile(value)
        else:
            sys.exit(f"gds: unknown manifest line '{line.strip()}'")
if technology_file is None or empty_pattern is None or not lef_files or not cell_gds:
    sys.exit("gds: the manifest lacks the technology, the empty cell pattern, LEF or GDS files")

# The layer map is the platform's. LEF files are named in full, because the technology file
# counts its own paths from the DEF's folder.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS WITHOUT LAYOUT
# Every placed master must come with a layout from the cell libraries. The SRAM models of the kit
# have none and stay empty cells, as their abstract views would otherwise be streamed as metal.
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

macros = set()
for path in lef_files:
    with open(path) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
masters = set(instance.cell.name for instance in top.each_inst()) & macros
missing = sorted(name for name in masters if name not in drawn)
emptied = []
for name in missing:
    if not empty_pattern.match(name):
        sys.exit(f"gds: no layout for {name}")
    cell = layout.cell(name)
    cell.clear_shapes()
    cell.clear_insts()
    emptied.append(name)

# Without the time stamps of GDS records, the same layout streams to the same bytes, so that a
# rebuild can be compared with a checksum.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: {len(masters)} masters, {len(emptied)} left empty ({', '.join(emptied)}), written to {gds_file}")
