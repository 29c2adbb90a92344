import sys

import pya

# The cells stay instances of the platform's cell layouts. A macro without a layout stays an empty
# cell of its name, and is listed.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split()
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(design, options)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    print(f"no layout for cell {name}")
top = layout.top_cells()
if len(top) != 1 or top[0].name != "dwb":
    sys.exit(f"expected the one top cell dwb, found {[cell.name for cell in top]}")
layout.write(out)
print(f"wrote {out}: {layout.cells()} cells, {len(empty)} without a layout")
