# ===========================================================================
# eco_picture.py: PNG of the cells that a logic patch changed
# ===========================================================================
#
# klayout -zz -r flow/lib/eco_picture.py -rd start=DEF -rd final=DEF -rd lefs="A.lef B.lef"
#         -rd png=FILE [-rd width=PIXELS]
#
# Cells that stayed are grey, new cells red and the places of removed cells
# blue, in a window round everything that changed.

import re
import tempfile

import pya

start_def = globals()["start"]
final_def = globals()["final"]
lef_files = globals()["lefs"].split()
png = globals()["png"]
width = int(globals().get("width", "1200"))


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(path):
    cells = {}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if words[:1] != ["-"] or "(" not in words:
            continue
        at = words.index("(")
        cells[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units,
                           words[at + 4])
    return cells


sizes = cell_sizes(lef_files)
before = placed_cells(start_def)
after = placed_cells(final_def)
new = [name for name in after if name not in before and not after[name][0].startswith("sg13g2_fill")]
removed = [name for name in before if name not in after and not before[name][0].startswith("sg13g2_fill")]


def box_of(entry):
    master, x, y, orient = entry
    w, h = sizes.get(master, (0.48, 3.78))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


changed = [box_of(after[name]) for name in new] + [box_of(before[name]) for name in removed]
window = pya.DBox()
for box in changed:
    window += box
window = window.enlarged(20.0, 20.0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("kept", "removed", "new"), 1)}
for name, entry in after.items():
    box = box_of(entry)
    if entry[0].startswith("sg13g2_fill") or not box.overlaps(window):
        continue
    kind = "new" if name not in before else "kept"
    top.shapes(layers[kind]).insert(box)
for name in removed:
    top.shapes(layers["removed"]).insert(box_of(before[name]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/eco.gds")
    view.load_layout(f"{folder}/eco.gds", True)
view.max_hier()
colours = {1: 0xb0b0b0, 2: 0x2060ff, 3: 0xe02020}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = colours.get(properties.source_layer, 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(window)
height = max(1, int(width * window.height() / window.width()))
view.save_image(png, width, height)
print(f"patched area {window}, {len(new)} new and {len(removed)} removed cells, fill aside")
