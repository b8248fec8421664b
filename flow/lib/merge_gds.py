# ===========================================================================
# merge_gds.py: GDS of a routed DEF with the cell layouts
# ===========================================================================

import sys

import pya

lefs = []
macros = set()
gds_files = []
layer_map = None
with open(inputs) as listing:
    for line in listing:
        kind, path = line.split()
        if kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            gds_files.append(path)
        elif kind == "map":
            layer_map = path

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

# Each LEF macro that the DEF places gets its drawn layout in place of the
# abstract that the LEF gave it.
used = {layout.cell(index).name for index in top.called_cells()} & macros
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

missing = sorted(used - replaced)
layout.cleanup()
if missing:
    print("no layout for cells: " + " ".join(missing))
    sys.exit(1)

# The library and structure headers get no date, so that the GDS of a
# rebuild equals the last one byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("wrote %s with %d cell layouts" % (out, len(replaced)))
