import sys

import klayout.db as db

# ARGUMENTS
# merge_gds.py DEF MAP OUT --lef LEF... --gds GDS...
arguments = sys.argv[1:]
def_path, map_path, out_path = arguments[:3]
lists = {"--lef": [], "--gds": []}
current = None
for word in arguments[3:]:
    if word in lists:
        current = lists[word]
    else:
        current.append(word)

# CELL LAYOUTS
# Each placed cell takes its layout from the kit's GDS, and the LEF views
# give only the routing rules and the pins.
sources = []
for path in lists["--gds"]:
    source = db.Layout()
    source.read(path)
    sources.append(source)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lists["--lef"]
config.read_lef_with_def = False
config.macro_layouts = sources
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CHECKS
# Every cell placed in the DEF must come out of the kit's files with shapes.
# Vias are made by the reader and are not counted.
known = set()
for source in sources:
    for cell in source.each_cell():
        known.add(cell.name)
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
missing = sorted(name for name in placed if name not in known and not name.upper().startswith("VIA"))
empty = sorted(name for name in placed if name in known and layout.cell(name).bbox().empty())
if missing:
    sys.exit("cells not found in the kit's GDS: " + " ".join(missing[:20]))
if empty:
    sys.exit("cells without layout: " + " ".join(empty))
used = len(placed)

layout.write(out_path)
print(f"wrote {out_path}: top {top.name}, {used} cell masters placed")
