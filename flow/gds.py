# GDS merge

import re
import sys

import pya

def_file = globals()["def_file"]
out = globals()["out"]
top_name = globals()["top"]
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# Read the DEF with the technology's layer map and every LEF by full path
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Merge the cells' drawn views
for name in globals()["gds_files"].split():
    layout.read(name)
    print(f"gds: merged {name}")

# Check that every placed cell has a drawing, or is allowed to stay empty
top = layout.cell(top_name)
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
    elif cell.is_empty():
        print(f"gds: {cell.name} stays empty")
if missing:
    print("gds: cells without a drawing: " + " ".join(sorted(missing)))
    sys.exit(1)

# Keep the top and what it uses
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out)
print(f"gds: wrote {out}")
