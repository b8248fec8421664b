# ===========================================================================
# patch_picture.py: PNG of the spares and new wires of a metal patch
# ===========================================================================
#
# klayout -zz -r flow/lib/patch_picture.py -rd start=DEF -rd final=DEF -rd new=DEF
#         -rd nets=FILE -rd lefs="A.lef B.lef" -rd png=FILE [-rd width=PIXELS]
#
# The new DEF holds, for every changed net, only the wiring that the patch
# routed. The rest of those nets in the final DEF is the kept wiring, drawn
# thin in one colour under the new wires, which are drawn by layer.

import re
import tempfile
from collections import Counter

import pya

start_def = globals()["start"]
final_def = globals()["final"]
new_def = globals()["new"]
nets_file = globals()["nets"]
lef_files = globals()["lefs"].split()
png = globals()["png"]
width = int(globals().get("width", "1200"))

SPARE_PREFIX = "spare_"

# Margins in um, sizes in pixels
ISLAND_MARGIN = 15.0
BORDER = 10
CLOSE_VIEW_HEIGHT = 420

# Drawing layers and colours, later entries drawn on top
KINDS = {"kept": 0xd4d4d4, "connected": 0x8c8c8c, "moved": 0xe0c000, "spare": 0xff8c00,
         "kept_wire": 0x7a8aa0, "used": 0xe01010, "Metal2": 0x10a040, "Metal3": 0xc020c0,
         "via": 0x000000, "paper": 0xffffff, "badge": 0x700000, "text": 0x000000,
         "number": 0xffffff}
NEW_LAYERS = ("Metal2", "Metal3")
USED_FRAME = 0x700000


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
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    return units, cells, nets, pya.DBox(*die)


def net_statement(nets, name, path):
    found = re.search(rf"^\s*- {re.escape(name)}\s(.*?);\s*$", nets, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: net {name} not found")
    return found.group(1).split()


def net_pins(words):
    head = words[:words.index("+")] if "+" in words else words
    return [(head[i + 1], head[i + 2]) for i in range(len(head) - 3)
            if head[i] == "(" and head[i + 3] == ")"]


def route_elements(words):
    """Elements of a routed net, one string each. Every element after NEW
    starts from a full point, so the strings of two DEFs can be compared."""
    if "ROUTED" not in words:
        return []
    elements = " ".join(words[words.index("ROUTED") + 1:]).split(" NEW ")
    return [" ".join(element.split()) for element in elements]


def element_shapes(elements, units):
    """Wires, rectangles and vias of route elements, in um. A '*' repeats the
    coordinate of the point before it."""
    wires, rects, vias = [], [], []
    for element in elements:
        segment = element.split()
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


def wire_length(wires):
    return sum(abs(x1 - x0) + abs(y1 - y0) for _, points in wires
               for (x0, y0), (x1, y1) in zip(points, points[1:]))


def island_of(name):
    return "_".join(name.split("_")[:2])


def cell_type(master):
    kind = master.removeprefix("sg13g2_")
    return kind.removesuffix("_1")


sizes = cell_sizes(lef_files)
_, before, _, _ = read_def(start_def)
units, after, final_nets, die = read_def(final_def)
_, _, new_nets, _ = read_def(new_def)
changed = [line.strip() for line in open(nets_file) if line.strip()]


def box_of(entry):
    master, x, y, orient = entry
    w, h = sizes.get(master, (0.48, 3.78))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


# Changed nets
# A spare is taken as used when it sits on a changed net that no tie cell drives.
new_elements, kept_elements, connected, used = [], [], set(), set()
unmatched = 0
for name in changed:
    words = net_statement(final_nets, name, final_def)
    pins = net_pins(words)
    tie_net = any(after.get(cell, ("",))[0].startswith("sg13g2_tie") for cell, _ in pins)
    for cell, _ in pins:
        if cell.startswith(SPARE_PREFIX) and not tie_net:
            used.add(cell)
        elif not cell.startswith(SPARE_PREFIX) and cell in after:
            connected.add(cell)
    final_route = Counter(route_elements(words))
    new_route = Counter(route_elements(net_statement(new_nets, name, new_def)))
    unmatched += sum((new_route - final_route).values())
    new_elements += list(new_route.elements())
    kept_elements += list((final_route - new_route).elements())
if not used:
    raise SystemExit(f"{nets_file}: no used spare on the changed nets")
new_route = element_shapes(new_elements, units)
kept_route = element_shapes(kept_elements, units)
new_length = wire_length(new_route[0])
islands = sorted({island_of(cell) for cell in used})
moved = {name for name, entry in after.items() if before.get(name) != entry
         and not entry[0].startswith("sg13g2_fill")}

# Top window: everything new
window = pya.DBox()
for cell in used | moved:
    window += box_of(after[cell])
for _, points in new_route[0]:
    for x, y in points:
        window += pya.DPoint(x, y)
for _, box in new_route[1]:
    window += box
window = window.enlarged(ISLAND_MARGIN, ISLAND_MARGIN)
if window.height() < window.width() / 8.0:
    window = window.enlarged(0.0, (window.width() / 8.0 - window.height()) / 2.0)
if window.bottom < die.bottom:
    window = window.moved(0.0, die.bottom - window.bottom)

# Close windows: one per island used
closes = {}
for name, entry in after.items():
    if name.startswith(SPARE_PREFIX) and island_of(name) in islands:
        closes[island_of(name)] = closes.get(island_of(name), pya.DBox()) + box_of(entry)
closes = {island: box.enlarged(ISLAND_MARGIN, ISLAND_MARGIN) for island, box in closes.items()}


def kind_of(name):
    if name in used:
        return "used"
    if name.startswith(SPARE_PREFIX) and island_of(name) in islands:
        return "spare"
    if name in moved:
        return "moved"
    return "connected" if name in connected else "kept"


def add_route(shapes, route, kind_by_layer, wire_width, via_half):
    wires, rects, vias = route
    for layer, points in wires:
        shapes[kind_by_layer(layer)].append(
            pya.DPath([pya.DPoint(x, y) for x, y in points], wire_width,
                      wire_width / 2, wire_width / 2))
    for layer, box in rects:
        shapes[kind_by_layer(layer)].append(box)
    via_kind = kind_by_layer("via")
    for x, y in vias:
        shapes[via_kind].append(pya.DBox(x - via_half, y - via_half, x + via_half, y + via_half))


def panel(area, pixel):
    """Shapes of one view, in um, by drawing kind."""
    shapes = {kind: [] for kind in KINDS}
    for name, entry in after.items():
        box = box_of(entry)
        if not entry[0].startswith("sg13g2_fill") and box.overlaps(area):
            shapes[kind_of(name)].append(box)
    add_route(shapes, kept_route, lambda layer: "kept_wire", 1.2 * pixel, 1.0 * pixel)
    add_route(shapes, new_route, lambda layer: layer if layer in NEW_LAYERS else "via",
              3.0 * pixel, 2.5 * pixel)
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
        kept = region if kind in ("spare", "used") else region.merged()
        top.shapes(layers[kind]).insert((kept & clip).transformed(transformation))


def outline(box, line_width):
    frame = pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                       pya.DPoint(box.right, box.bottom), box.p1], line_width)
    top.shapes(layers["text"]).insert(frame)


# Text
pixel = window.width() / (width - 2 * BORDER)
text_height = 13 * pixel
generator = pya.TextGenerator.default_generator()
glyph_height = generator.height() * generator.dbu()


def lettering(text, height=text_height):
    return generator.text(text, layout.dbu, height / glyph_height)


def write(text, x, y, kind="text", height=text_height):
    region = lettering(text, height)
    top.shapes(layers[kind]).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))
    return region.bbox().to_dtype(layout.dbu).moved(x, y)


def text_width(text, height=text_height):
    return lettering(text, height).bbox().width() * layout.dbu


# Top panel
place(panel(window, pixel), window, pya.ICplxTrans())
outline(window, 1.0 * pixel)
for island in islands:
    outline(closes[island], 1.0 * pixel)
    name_box = write(island, closes[island].left, closes[island].top + 0.5 * text_height)
    top.shapes(layers["paper"]).insert(name_box.enlarged(0.3 * text_height, 0.3 * text_height))
write(f"Metal patch: {len(used)} spares used, {len(changed)} nets changed, "
      f"{new_length:,.0f} um of new wire ({window.width():.0f} x {window.height():.0f} um shown)",
      window.left, window.top + 0.8 * text_height)

# Close views, side by side at one scale
gap = 30 * pixel
slot = (window.width() - gap * (len(islands) - 1)) / len(islands)
scale = min(min(slot / closes[island].width(),
                CLOSE_VIEW_HEIGHT * pixel / closes[island].height())
            for island in islands)
views_top = window.bottom - 2.6 * text_height - gap
views_bottom = views_top
keys = []
number = 0
for count, island in enumerate(islands):
    close = closes[island]
    left = window.left + count * (slot + gap) + (slot - close.width() * scale) / 2.0
    to_view = pya.DCplxTrans(scale, 0, False, left - close.left * scale,
                             views_top - close.top * scale)
    place(panel(close, pixel / scale), close, to_view.to_itrans(layout.dbu))
    shown = close.transformed(to_view)
    outline(shown, 1.0 * pixel)
    write(f"Island {island}", shown.left, shown.top + 0.6 * text_height)
    views_bottom = min(views_bottom, shown.bottom)

    # Spare labels, else a numbered key
    spares = sorted((cell for cell in used if island_of(cell) == island),
                    key=lambda cell: (-after[cell][2], after[cell][1]))
    boxes = {cell: box_of(after[cell]).transformed(to_view) for cell in spares}
    island_boxes = {name: box_of(entry).transformed(to_view) for name, entry in after.items()
                    if name.startswith(SPARE_PREFIX) and island_of(name) == island}
    padding = 0.5 * text_height
    labels, crowded = {}, False
    for cell in spares:
        box = boxes[cell]
        label_width = text_width(cell_type(after[cell][0]))
        x = box.center().x - label_width / 2.0
        for y in (box.top + 0.4 * text_height, box.bottom - 1.4 * text_height):
            label = pya.DBox(x, y, x + label_width, y + text_height)
            if not any(label.enlarged(padding, 0.2 * text_height).overlaps(other)
                       for name, other in island_boxes.items() if name != cell):
                labels[cell] = label
                break
        else:
            crowded = True
    crowded = crowded or any(labels[first].enlarged(padding, padding).overlaps(labels[second])
                             for index, first in enumerate(spares)
                             for second in spares[index + 1:])
    if not crowded:
        for cell in spares:
            label = write(cell_type(after[cell][0]), labels[cell].left, labels[cell].bottom)
            top.shapes(layers["paper"]).insert(label.enlarged(0.2 * text_height,
                                                              0.2 * text_height))
        continue
    entries = []
    for cell in spares:
        number += 1
        box = boxes[cell]
        digits = str(number)
        height = min(text_height, 0.8 * box.width() / (len(digits) * 0.75))
        digits_box = write(digits, box.center().x - text_width(digits, height) / 2.0,
                           box.center().y - height / 2.0, "number", height)
        top.shapes(layers["badge"]).insert(digits_box.enlarged(0.2 * height, 0.2 * height))
        entries.append(f"{number} {cell_type(after[cell][0])}")
    keys.append((shown.left, "   ".join(entries)))
for x, text in keys:
    write(text, x, views_bottom - 1.6 * text_height)
if keys:
    views_bottom -= 1.8 * text_height

# Legend
legend = [("kept", "kept cells"), ("connected", "cells on changed nets"),
          ("used", "spares used"), ("spare", "other spares of the islands"),
          ("kept_wire", "kept wiring of changed nets")]
if moved:
    legend.insert(2, ("moved", "cells placed anew"))
layers_drawn = sorted({layer for layer, _ in new_route[0] + new_route[1]})
legend += [(layer, f"new {layer}") for layer in NEW_LAYERS if layer in layers_drawn]
legend += [("via", "new vias")]
row = 1.9 * text_height
x0 = window.left
x, y = x0, views_bottom - 2.2 * text_height
for kind, label in legend:
    span = 2.2 * text_height + text_width(label) + 2.0 * text_height
    if x + span > window.right:
        x, y = x0, y - row
    swatch = pya.DBox(x, y, x + 1.6 * text_height, y + text_height)
    top.shapes(layers[kind]).insert(swatch.to_itype(layout.dbu))
    write(label, x + 2.2 * text_height, y)
    x += span
view_box = pya.DBox(window.left - BORDER * pixel, y - BORDER * pixel,
                    window.right + BORDER * pixel, window.top + 1.8 * text_height + BORDER * pixel)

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
used_layer = list(KINDS).index("used") + 1
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = colours.get(properties.source_layer, 0)
    properties.fill_color = colour
    properties.frame_color = USED_FRAME if properties.source_layer == used_layer else colour
    properties.dither_pattern = 1 if properties.source_layer == spare_layer else 0
    properties.width = 2 if properties.source_layer == spare_layer else 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(view_box)
height = max(1, int(width * view_box.height() / view_box.width()))
view.save_image(png, width, height)
print(f"patch window {window}, {len(islands)} islands ({', '.join(islands)}), "
      f"{len(used)} spares used ({', '.join(sorted(used))}), {len(changed)} nets, "
      f"{len(new_elements)} new and {len(kept_elements)} kept route elements, "
      f"{new_length:.1f} um of new wire, {unmatched} new elements not in the final DEF, "
      f"{len(moved)} cells placed otherwise than in the start layout")
