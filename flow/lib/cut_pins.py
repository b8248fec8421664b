# ===========================================================================
# cut_pins.py: cut wiring from pins that left their nets
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("cuts", help="lines of NET XMIN YMIN XMAX YMAX, the pin's box in DEF units")
parser.add_argument("out")
parser.add_argument("--via", default="Via1", help="via that lands on the pins")
parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Via1 Via2",
                    help="layers and vias whose dead ends are trimmed")
args = parser.parse_args()
trimmable = set(args.layers.split())

cuts = {}
for line in open(args.cuts):
    words = line.split()
    if words:
        cuts.setdefault(words[0], []).append(tuple(int(w) for w in words[1:5]))
removed = {(name, box): 0 for name, boxes in cuts.items() for box in boxes}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)")


def landing_box(x, y, boxes):
    for box in boxes:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return box
    return None


def parse(element):
    """Layer, points and via or patch of one routing element."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    index = 1
    via = None
    patch = False
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif words[index] == "RECT":
            patch = True
            break
        else:
            via = words[index]
            index += 1
    return layer, points, via, patch


def via_layers(layer, via):
    upper = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal4", "Metal4": "Metal5",
             "Metal5": "TopMetal1", "TopMetal1": "TopMetal2"}
    return layer, upper.get(layer, layer)


def on_segment(point, a, b):
    return min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])


def trim(elements):
    """Removes dead ends on the trimmable layers until none is left."""
    parsed = [parse(e) for e in elements]
    alive = [True] * len(elements)
    while True:
        touches = []
        for i, (layer, points, via, patch) in enumerate(parsed):
            if not alive[i] or patch:
                continue
            if via:
                bottom, top = via_layers(layer, via)
                touches.append((i, bottom, points[0], points[0]))
                touches.append((i, top, points[0], points[0]))
            elif len(points) >= 2:
                touches.append((i, layer, points[0], points[1]))

        def supports(i, layer, point):
            return sum(1 for j, other, a, b in touches
                       if j != i and other == layer and on_segment(point, a, b))

        # Wiring that lands on a held via stays, or the via's pad alone
        # would break the minimum area.
        held_points = set()
        for i, (layer, points, via, patch) in enumerate(parsed):
            if alive[i] and via and via.split("_")[0] not in trimmable:
                held_points.update({(side, points[0]) for side in via_layers(layer, via)})

        changed = False
        for i, (layer, points, via, patch) in enumerate(parsed):
            if not alive[i]:
                continue
            if patch:
                if supports(i, layer, points[0]) == 0:
                    alive[i] = False
                    changed = True
                continue
            if via:
                name = via.split("_")[0]
                if name not in trimmable:
                    continue
                bottom, top = via_layers(layer, via)
                held_bottom = name == args.via
                if (not held_bottom and supports(i, bottom, points[0]) == 0) or \
                        supports(i, top, points[0]) == 0:
                    alive[i] = False
                    changed = True
                continue
            if layer not in trimmable or len(points) < 2:
                continue
            # A routed segment ends on a via, a pin's landing or another
            # segment, so one with a free end leads nowhere.
            if (layer, points[0]) in held_points or (layer, points[-1]) in held_points:
                continue
            if supports(i, layer, points[0]) == 0 or supports(i, layer, points[-1]) == 0:
                alive[i] = False
                changed = True
        if not changed:
            break
    return [e for e, keep in zip(elements, alive) if keep], alive.count(False)


trimmed = {}


def write_entry(out, lines):
    text = "".join(lines)
    name = text.split()[1]
    if name not in cuts or "+ ROUTED" not in text:
        out.write(text)
        return
    head, routing = text.split("+ ROUTED", 1)
    elements = [e.strip() for e in re.split(r"\s+NEW\s+", routing.rstrip().rstrip(";"))]
    kept = []
    for element in elements:
        point = POINT.search(element)
        box = None
        if point is not None and element.split()[-1].startswith(args.via + "_"):
            box = landing_box(int(point.group(1)), int(point.group(2)), cuts[name])
        if box is None:
            kept.append(element)
        else:
            removed[(name, box)] += 1
    kept, trimmed[name] = trim(kept)
    out.write(head)
    out.write("+ ROUTED " + "\n      NEW ".join(kept) + " ;\n" if kept else ";\n")


with open(args.out, "w") as out:
    section = None
    entry = []
    for line in open(args.def_file):
        stripped = line.strip()
        if section is None and stripped.startswith("NETS "):
            section = "nets"
        elif section == "nets" and stripped == "END NETS":
            section = "done"
        elif section == "nets":
            entry.append(line)
            if stripped.endswith(";"):
                write_entry(out, entry)
                entry = []
            continue
        out.write(line)

for (name, box), count in sorted(removed.items()):
    print(f"{name} {' '.join(map(str, box))}: {count} landing cut")
for name, count in sorted(trimmed.items()):
    print(f"{name}: {count} dead-end elements trimmed")
missing = [f"{name} {box}" for (name, box), count in removed.items() if count != 1]
if missing:
    sys.exit(f"not exactly one landing on a pin that left: {', '.join(missing)}")
