# ===========================================================================
# patch_picture.py: PNG of the spares and wires of a metal patch
# ===========================================================================
#
# klayout -zz -r flow/lib/patch_picture.py -rd start=DEF -rd final=DEF -rd nets=FILE
#         -rd lefs="A.lef B.lef" -rd png=FILE [-rd width=PIXELS]
#
# Kept cells are grey, the cells on the changed nets dark grey, the spares
# that the patch used red and the other spares of their islands outlined.
# The routed segments of the changed nets are drawn over them by layer.

import re
import tempfile

import pya

start_def = globals()["start"]
final_def = globals()["final"]
nets_file = globals()["nets"]
lef_files = globals()["lefs"].split()
png = globals()["png"]
width = int(globals().get("width", "1200"))

SPARE_PREFIX = "spare_"
LAYER_COLOURS = {"Metal1": 0x2050ff, "Metal2": 0x10a040, "Metal3": 0xc020c0,
                 "Metal4": 0xff8c00, "Metal5": 0x00a0b0}

# Drawing layers and colours
KINDS = {"kept": 0xc8c8c8, "connected": 0x707070, "moved": 0xe0c000, "used": 0xe01010,
         "spare": 0xff8c00, "via": 0x000000, "text": 0x000000}
KINDS.update(LAYER_COLOURS)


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


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if words[:1] != ["-"] or "(" not in words:
            continue
        at = words.index("(")
        cells[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units,
                           words[at + 4])
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    return units, cells, nets


def net_statement(nets, name):
    found = re.search(rf"^\s*- {re.escape(name)}\s(.*?);\s*$", nets, re.S | re.M)
    if not found:
        raise SystemExit(f"{final_def}: net {name} not found")
    return found.group(1).split()


def net_pins(words):
    head = words[:words.index("+")] if "+" in words else words
    return [(head[i + 1], head[i + 2]) for i in range(len(head) - 3)
            if head[i] == "(" and head[i + 3] == ")"]


def net_route(words, units):
    """Wires, rectangles and vias of a routed net, in um. A '*' repeats the
    coordinate of the point before it."""
    wires, rects, vias = [], [], []
    if "ROUTED" not in words:
        return wires, rects, vias
    tokens = words[words.index("ROUTED") + 1:]
    segments, current = [], []
    for token in tokens:
        if token == "NEW":
            segments.append(current)
            current = []
        else:
            current.append(token)
    segments.append(current)
    for segment in segments:
        layer, points, index = segment[0], [], 1
        while index < len(segment):
            token = segment[index]
            if token == "RECT":
                x0, y0, x1, y1 = (float(value) / units for value in segment[index + 2:index + 6])
                x, y = points[-1]
                rects.append((layer, pya.DBox(x + x0, y + y0, x + x1, y + y1)))
                index += 7
            elif token == "(":
                close = segment.index(")", index)
                values = segment[index + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                points.append((x, y))
                index = close + 1
            else:
                if token.startswith("Via") and points:
                    vias.append(points[-1])
                index += 1
        if len(points) > 1:
            wires.append((layer, points))
    return wires, rects, vias


sizes = cell_sizes(lef_files)
_, before, _ = read_def(start_def)
units, after, nets = read_def(final_def)
changed = [line.strip() for line in open(nets_file) if line.strip()]


def box_of(entry):
    master, x, y, orient = entry
    w, h = sizes.get(master, (0.48, 3.78))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


# Changed nets
# A spare is taken as used when it sits on a changed net that no tie cell drives.
routes, connected, used = [], set(), set()
for name in changed:
    words = net_statement(nets, name)
    pins = net_pins(words)
    tie_net = any(after.get(cell, ("",))[0].startswith("sg13g2_tie") for cell, _ in pins)
    for cell, _ in pins:
        if cell.startswith(SPARE_PREFIX) and not tie_net:
            used.add(cell)
        elif not cell.startswith(SPARE_PREFIX) and cell in after:
            connected.add(cell)
    routes.append(net_route(words, units))
if not used:
    raise SystemExit(f"{nets_file}: no used spare on the changed nets")
islands = {"_".join(cell.split("_")[:2]) for cell in used}
moved = {name for name, entry in after.items() if before.get(name) != entry
         and not entry[0].startswith("sg13g2_fill")}

# Windows: every change, and a close view of the islands used
window = pya.DBox()
for cell in used | moved:
    window += box_of(after[cell])
for wires, rects, vias in routes:
    for _, points in wires:
        for x, y in points:
            window += pya.DPoint(x, y)
window = window.enlarged(15.0, 15.0)
if window.height() < window.width() / 4.0:
    window = window.enlarged(0.0, (window.width() / 4.0 - window.height()) / 2.0)
close = pya.DBox()
for name, entry in after.items():
    if name.startswith(SPARE_PREFIX) and "_".join(name.split("_")[:2]) in islands:
        close += box_of(entry)
close = close.enlarged(8.0, 5.0)


def kind_of(name):
    if name in used:
        return "used"
    if name.startswith(SPARE_PREFIX) and "_".join(name.split("_")[:2]) in islands:
        return "spare"
    if name in moved:
        return "moved"
    return "connected" if name in connected else "kept"


def panel(area, pixel):
    """Shapes of one view, in um, by drawing kind."""
    shapes = {kind: [] for kind in KINDS}
    for name, entry in after.items():
        box = box_of(entry)
        if not entry[0].startswith("sg13g2_fill") and box.overlaps(area):
            shapes[kind_of(name)].append(box)
    wire_width, via_half = 3.0 * pixel, 3.0 * pixel
    for wires, rects, vias in routes:
        for layer, points in wires:
            shapes.get(layer, shapes["Metal1"]).append(
                pya.DPath([pya.DPoint(x, y) for x, y in points], wire_width,
                          wire_width / 2, wire_width / 2))
        for layer, box in rects:
            shapes.get(layer, shapes["Metal1"]).append(box)
        for x, y in vias:
            shapes["via"].append(pya.DBox(x - via_half, y - via_half, x + via_half, y + via_half))
    return shapes


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("patch")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(KINDS, 1)}


def place(shapes, area, transformation):
    clip = pya.Region(area.to_itype(layout.dbu))
    for kind, items in shapes.items():
        region = pya.Region()
        for shape in items:
            region.insert(shape.to_itype(layout.dbu))
        kept = region if kind == "spare" else region.merged()
        top.shapes(layers[kind]).insert((kept & clip).transformed(transformation))


# Both views one above the other, the close view scaled to the same width
pixel = window.width() / width
scale = window.width() / close.width()
gap = 40 * pixel
shift = pya.DPoint(window.left - close.left * scale, window.bottom - gap - close.top * scale)
to_close = pya.ICplxTrans(scale, 0, False, round(shift.x / layout.dbu), round(shift.y / layout.dbu))
place(panel(window, pixel), window, pya.ICplxTrans())
place(panel(close, pixel / scale), close, to_close)
frame = pya.DPath([close.p1, pya.DPoint(close.left, close.top), close.p2,
                   pya.DPoint(close.right, close.bottom), close.p1], 1.5 * pixel)
top.shapes(layers["text"]).insert(frame)
bottom = window.bottom - gap - close.height() * scale

# Labels
text_height = 14 * pixel
generator = pya.TextGenerator.default_generator()
magnification = text_height / (generator.height() * generator.dbu())


def write(text, x, y):
    region = generator.text(text, layout.dbu, magnification)
    top.shapes(layers["text"]).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


for cell in sorted(used):
    box = box_of(after[cell]).transformed(pya.DCplxTrans(scale, 0, False, shift.x, shift.y))
    write(cell, box.left, box.top + 0.5 * text_height)
write(f"Metal patch of {len(used)} spares and {len(changed)} nets, "
      f"{window.width():.0f} x {window.height():.0f} um", window.left + text_height,
      window.top + 1.0 * text_height)
write("Close view of the island", window.left + text_height, window.bottom - gap + 0.8 * text_height)

# Legend
layers_drawn = sorted({layer for wires, rects, _ in routes for layer, _ in wires + rects})
legend = [("kept", "kept cells"), ("connected", "cells on changed nets"),
          ("used", "spares used"), ("spare", "other spares of the island"), ("via", "vias")]
if moved:
    legend.insert(2, ("moved", "cells placed anew"))
legend += [(layer, layer) for layer in layers_drawn]
row = 2.2 * text_height
x0, y = window.left + text_height, bottom - 2 * row
x = x0
for count, (kind, label) in enumerate(legend):
    if count == 5:
        x, y = x0, y - row
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + 1.6 * text_height, y + text_height))
    write(label, x + 2.2 * text_height, y)
    x += (len(label) * 0.75 + 5) * text_height
view_box = pya.DBox(window.left, y - text_height, window.right, window.top + 2.5 * text_height)

# Picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/patch.gds")
    view.load_layout(f"{folder}/patch.gds", True)
view.max_hier()
colours = {number: colour for number, colour in enumerate(KINDS.values(), 1)}
spare_layer = list(KINDS).index("spare") + 1
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = colours.get(properties.source_layer, 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == spare_layer else 0
    properties.width = 2 if properties.source_layer == spare_layer else 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(view_box)
height = max(1, int(width * view_box.height() / view_box.width()))
view.save_image(png, width, height)
print(f"patch window {window}, close view {close}, {len(used)} spares used "
      f"({', '.join(sorted(used))}), {len(changed)} nets, {len(moved)} cells placed "
      f"otherwise than in the start layout")
