#!/usr/bin/env python3
# ===========================================================================
# lef_gds.py: abstract pins and obstructions against the layout
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

# GDS layer numbers of the routing layers, and the datatypes of their
# drawing, pin, label and fill shapes (flow platform's layer map)
ROUTING = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL, FILL = 0, 2, 25, 22
DIE = (189, 4)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path, design):
    """Returns units, size, origin, pins {name: (use, [(layer, box)])} and
    obstructions [(layer, box)] of the design's macro."""
    text = lib.require(path).read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text,
                      re.M | re.S)
    if not units or not macro:
        lib.fail(f"{path}: no units or no macro {design}")
    units = int(units[1])
    body = macro[1]

    def box(words):
        return db.Box(*(round(float(word) * units) for word in words))

    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        lib.fail(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = (round(float(origin[1]) * units), round(float(origin[2]) * units)) if origin else (0, 0)

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, box(words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                lib.fail(f"{path}: pin {name} has a {words[0]}, which this check does not read")
        pins[name] = (use[1] if use else "SIGNAL", shapes)

    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    layer = None
    for line in (block[1] if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, box(words[1:5])))
        elif words:
            lib.fail(f"{path}: obstruction line not understood: {line.strip()}")
    if not pins:
        lib.fail(f"{path}: macro {design} has no pins")
    return units, (round(float(size[1]) * units), round(float(size[2]) * units)), origin, \
        pins, obstructions


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check(args):
    lef_path = Path(args.lef)
    gds_path = lib.require(args.gds)
    units, size, origin, pins, obstructions = read_lef(lef_path, args.design)

    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.cell(args.design)
    if top is None:
        lib.fail(f"{gds_path} has no cell {args.design}")
    if round(1 / layout.dbu) != units:
        lib.fail(f"{gds_path}: {round(1 / layout.dbu)} units a micron, the LEF {units}")

    def layer(number, datatype):
        return layout.find_layer(number, datatype)

    rows = []

    def item(name, passed, figure, target):
        rows.append((name, passed, figure, target))

    # Size and origin against the die boundary
    die_layer = layer(*DIE)
    die = region_of(top, die_layer, recursive=False)
    if die.count() != 1 or not die.is_box():
        lib.fail(f"{gds_path}: die boundary {DIE[0]}/{DIE[1]} holds {die.count()} shapes, not one box")
    die_box = die.bbox()
    item("size", (die_box.width(), die_box.height()) == size,
         f"GDS {die_box.width() / units:.3f} x {die_box.height() / units:.3f}",
         f"LEF {size[0] / units:.3f} x {size[1] / units:.3f}")
    item("origin", (die_box.left, die_box.bottom) == (-origin[0], -origin[1]),
         f"GDS die at {die_box.left / units:g}, {die_box.bottom / units:g}",
         f"LEF origin {origin[0] / units:g}, {origin[1] / units:g}")

    # Labels of the top cell, by layer
    labels = {}
    for name, number in ROUTING.items():
        index = layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(name, []).append((shape.text.string, shape.text.trans.disp))

    # Each LEF pin shape on a GDS pin shape of its layer that carries the
    # pin's label. Supply pins are labelled once a net, so each of their
    # shapes must lie on a pin shape, and one of those must carry the label.
    pin_shapes = {name: region_of(top, layer(number, PIN), recursive=False).merged()
                  for name, number in ROUTING.items()}
    unplaced = []
    for name, (use, shapes) in sorted(pins.items()):
        labelled = 0
        for layer_name, box in shapes:
            if layer_name not in ROUTING:
                unplaced.append(f"{name} on {layer_name}")
                continue
            under = pin_shapes[layer_name].interacting(db.Region(box))
            if under.is_empty() or not (db.Region(box) - under).is_empty():
                unplaced.append(f"{name} {layer_name} {box_text(box, units)} off the pin shapes")
                continue
            points = [point for text, point in labels.get(layer_name, []) if text == name]
            carrying = [polygon for polygon in under.each()
                        if any(polygon.inside(point) for point in points)]
            if carrying and (db.Region(box) - db.Region(carrying)).is_empty():
                labelled += 1
            elif use == "SIGNAL":
                unplaced.append(f"{name} {layer_name} {box_text(box, units)} without its label")
        if use != "SIGNAL" and labelled == 0:
            unplaced.append(f"{name}: no shape carries its label")
    signal = sum(1 for use, _ in pins.values() if use == "SIGNAL")
    item("pins on labelled shapes", not unplaced,
         f"{len(unplaced)} of {sum(len(shapes) for _, shapes in pins.values())} shapes off",
         f"{signal} signal pins, {len(pins) - signal} supplies")
    for text in unplaced[:10]:
        print(f"  off: {text}")

    # Every pin label of the GDS names a LEF pin on that layer
    extra = sorted({f"{text} on {name}" for name, found in labels.items() for text, _ in found
                    if not any(layer_name == name for layer_name, _ in pins.get(text, (0, []))[1])})
    item("labels with a LEF pin", not extra, f"{len(extra)} without",
         f"{sum(len(found) for found in labels.values())} labels")
    for text in extra[:10]:
        print(f"  label without a LEF pin: {text}")

    # Obstructions and pins cover every shape of each routing layer
    for name, number in ROUTING.items():
        covered = db.Region([box for layer_name, box in obstructions if layer_name == name] +
                            [box for _, shapes in pins.values() for layer_name, box in shapes
                             if layer_name == name]).merged()
        indexes = [index for index in (layer(number, datatype) for datatype in (DRAWING, PIN, FILL))
                   if index is not None and not top.bbox(index).empty()]
        if not indexes:
            item(f"{name} covered", True, "no shapes", "obstructions and pins cover all")
            continue

        # Shapes are flattened only where the bounding box is not covered.
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        if (db.Region(extent) - covered).is_empty():
            item(f"{name} covered", True, "extent inside", "obstructions and pins cover all")
            continue
        drawn = db.Region()
        for index in indexes:
            drawn.insert(top.begin_shapes_rec(index))
        outside = drawn - covered
        area = outside.area() / units / units
        item(f"{name} covered", outside.is_empty(),
             f"{outside.count()} shapes, {area:.3f} um2 outside", "obstructions and pins cover all")
        for polygon in list(outside.each())[:3]:
            print(f"  {name} outside: {box_text(polygon.bbox(), units)}")

    print(f"\nLEF {lef_path} against GDS {gds_path}")
    print(f"  {'item':<26}{'result':<8}{'figure':<38}target")
    failed = 0
    for name, passed, figure, target in rows:
        failed += not passed
        print(f"  {name:<26}{'pass' if passed else 'FAIL':<8}{figure:<38}{target}")
    print(f"lef_gds {args.design}: {len(rows) - failed} passed, {failed} failed")
    return failed == 0


def region_of(cell, index, recursive):
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def box_text(box, units):
    return f"({box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()
    lib.main("lef_gds", lambda: check(args))


if __name__ == "__main__":
    main()
