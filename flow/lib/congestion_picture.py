# ===========================================================================
# congestion_picture.py: PNG of global-route congestion over the floorplan
# ===========================================================================
#
# klayout -zz -r flow/lib/congestion_picture.py -rd def=DEF -rd report=RPT -rd png=FILE
#         [-rd width=PIXELS] [-rd window="X0 Y0 X1 Y1"]
#
# Macros are grey, the design's cells light grey, the vertical TopMetal1
# straps pale blue, and each gcell edge over the adjusted capacity is
# yellow (1 or 2 tracks), orange (3 to 5) or red (more).

import re
import tempfile

import pya

def_file = globals()["def"]
report_file = globals()["report"]
png = globals()["png"]
width = int(globals().get("width", "2000"))
window_text = globals().get("window", "")

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# Macro outlines from the DEF's blockages are not kept, so block sizes are
# read from the placed components whose masters are not the kit's cells.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {kind: layout.layer(number, 0) for number, kind in
          enumerate(("die", "cell", "macro", "low", "mid", "high", "strap"), 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
macro_sizes = {}
for word in globals().get("macros", "").split():
    name, size = word.split("=")
    w, h = size.split("x")
    macro_sizes[name] = (float(w), float(h))
for statement in section.split(";"):
    words = statement.split()
    if words[:1] != ["-"] or "(" not in words:
        continue
    at = words.index("(")
    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
    orient = words[at + 4]
    master = words[2]
    if master in macro_sizes:
        w, h = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top.shapes(layers["macro"]).insert(pya.DBox(x, y, x + w, y + h))
    elif not master.startswith("sg13g2_fill"):
        top.shapes(layers["cell"]).insert(pya.DBox(x, y, x + 1.0, y + 3.78))

# TopMetal1 stripes of the supply nets, as DEF gives them: a width and the
# centre line's two ends, where '*' repeats the first end's value.
specials = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
if specials:
    for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             specials.group(1)):
        half = float(match.group(1)) / units / 2
        x0, y0 = float(match.group(2)) / units, float(match.group(3)) / units
        x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
        y1 = y0 if match.group(5) == "*" else float(match.group(5)) / units
        if x0 == x1:
            top.shapes(layers["strap"]).insert(pya.DBox(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

edges = 0
tracks = 0
for block in open(report_file).read().split("violation type:")[1:]:
    found = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", block)
    if not found or not box:
        raise SystemExit(f"unread entry in {report_file}: {block[:80]!r}")
    over = int(found.group(1))
    kind = "low" if over <= 2 else "mid" if over <= 5 else "high"
    top.shapes(layers[kind]).insert(pya.DBox(*[float(v) for v in box.groups()]))
    edges += 1
    tracks += over

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/congestion.gds")
    view.load_layout(f"{folder}/congestion.gds", True)
view.max_hier()
colours = {1: 0x000000, 2: 0xd8d8d8, 3: 0x909090, 4: 0xe0c000, 5: 0xff8000, 6: 0xe00000,
           7: 0xc8dcff}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    if properties.source_layer == 7:
        properties.dither_pattern = 5
    view.set_layer_properties(node, properties)
    node.next()

window = pya.DBox(*die)
if window_text:
    window = pya.DBox(*[float(v) for v in window_text.split()])
view.zoom_box(window)
height = max(1, int(width * window.height() / window.width()))
view.save_image(png, width, height)
print(f"{edges} gcell edges over the adjusted capacity by {tracks} tracks; picture {png}")
