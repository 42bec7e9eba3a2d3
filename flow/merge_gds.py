import re
import sys

import pya

# layers and options of the kit's technology, with the LEF files named here and not looked for beside the DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
# every cell comes from its GDS, so the DEF leaves placeholders named after the cells
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds.split():
    layout.read(path)

# a cell that no GDS filled is a hole in the layout
empty = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() and not (empty and empty.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# the design's own cell and what it places, without the libraries' unused cells
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"{top.name}: {len(top.called_cells())} cells under it in {out}")
