# ===========================================================================
# mask_diff.py: GDS layers that differ between two releases
# ===========================================================================
#
# klayout -zz -r flow/lib/mask_diff.py -rd before=A.gds -rd after=B.gds -rd lyp=KIT.lyp
#         -rd out=REPORT [-rd masks=LIST]
#
# Every cell of both files is compared, its own shapes layer by layer and its
# instances, so a change inside a placed cell or a moved instance shows on
# every layer of that cell.

import re
import sys
import xml.etree.ElementTree

import pya

before_path = globals()["before"]
after_path = globals()["after"]
out_path = globals()["out"]
masks_path = globals().get("masks", "")

# Layer names
names = {}
for properties in xml.etree.ElementTree.parse(globals()["lyp"]).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source and re.fullmatch(r"\d+/\d+", source.strip()):
        names[tuple(int(n) for n in source.strip().split("/"))] = name

before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)
dbu = before.dbu
if abs(after.dbu - dbu) > 1e-12:
    sys.exit("the two files have different database units")


def layer_index(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def instances(cell, boxes=None):
    found = []
    for instance in cell.each_inst():
        entry = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                 str(instance.da), str(instance.db))
        found.append(entry)
        if boxes is not None:
            boxes.setdefault(entry, instance.bbox())
    return sorted(found)


def flat_region(layout, cell, layer, box):
    iterator = layout.begin_shapes_overlapping(cell.cell_index(), layer, box) \
        if hasattr(layout, "begin_shapes_overlapping") else cell.begin_shapes_rec_overlapping(layer, box)
    return pya.Region(iterator) & pya.Region(box)


def layers_below(layout, cell, index, memo):
    """Layers with shapes in a cell or anything it places."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {key for key, layer in index.items() if not cell.shapes(layer).is_empty()}
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), index, memo)
    memo[cell.cell_index()] = found
    return found


before_layers = layer_index(before)
after_layers = layer_index(after)
keys = sorted(set(before_layers) | set(after_layers))
before_cells = {cell.name: cell for cell in before.each_cell()}
after_cells = {cell.name: cell for cell in after.each_cell()}
tops = ([c.name for c in before.top_cells()], [c.name for c in after.top_cells()])
if tops[0] != tops[1] or len(tops[0]) != 1:
    sys.exit(f"top cells differ or are not single: {tops}")
top = tops[0][0]

# Per layer: shapes of the top cell, changed cells, area of the difference
rows = {key: {"top_before": 0, "top_after": 0, "cells": set(), "area": 0.0, "polygons": 0}
        for key in keys}
memo_before, memo_after = {}, {}
changed_instances = []
instance_boxes = []
for name in sorted(set(before_cells) | set(after_cells)):
    old = before_cells.get(name)
    new = after_cells.get(name)
    if old is None or new is None:
        changed_instances.append(f"cell {name} only in {'after' if old is None else 'before'}")
        cell, layout, index, memo = (new, after, after_layers, memo_after) if old is None \
            else (old, before, before_layers, memo_before)
        for key in layers_below(layout, cell, index, memo):
            rows[key]["cells"].add(name)
        continue
    # An added or moved instance changes only the layers of the placed cell.
    old_boxes, new_boxes = {}, {}
    old_instances, new_instances = instances(old, old_boxes), instances(new, new_boxes)
    if old_instances != new_instances:
        differing = set(old_instances) ^ set(new_instances)
        children = {entry[0] for entry in differing}
        for entry in differing:
            box = old_boxes.get(entry) or new_boxes.get(entry)
            instance_boxes.append((name, box))
        for child in sorted(children):
            count_old = sum(1 for entry in old_instances if entry[0] == child)
            count_new = sum(1 for entry in new_instances if entry[0] == child)
            changed_instances.append(f"cell {name}: instances of {child} differ "
                                     f"({count_old} before, {count_new} after)")
            keys_below = set()
            if child in before_cells:
                keys_below |= layers_below(before, before_cells[child], before_layers, memo_before)
            if child in after_cells:
                keys_below |= layers_below(after, after_cells[child], after_layers, memo_after)
            for key in keys_below:
                rows[key]["cells"].add(f"{name} ({child})")
    for key in keys:
        old_region = pya.Region(old.shapes(before_layers[key])) if key in before_layers else pya.Region()
        new_region = pya.Region(new.shapes(after_layers[key])) if key in after_layers else pya.Region()
        old_texts = sorted(str(t) for t in old.shapes(before_layers[key]).each()
                           if t.is_text()) if key in before_layers else []
        new_texts = sorted(str(t) for t in new.shapes(after_layers[key]).each()
                           if t.is_text()) if key in after_layers else []
        if name == top:
            rows[key]["top_before"] = old.shapes(before_layers[key]).size() if key in before_layers else 0
            rows[key]["top_after"] = new.shapes(after_layers[key]).size() if key in after_layers else 0
        difference = old_region ^ new_region
        if not difference.is_empty() or old_texts != new_texts:
            rows[key]["cells"].add(name)
            rows[key]["area"] += difference.area() * dbu * dbu
            rows[key]["polygons"] += difference.count()

# Where instances differ, the flattened shapes inside them tell whether the
# mask itself changes: a via whose enclosure lies inside a pin adds nothing.
for key in keys:
    row = rows[key]
    if not any("(" in cell for cell in row["cells"]):
        continue
    mask_area = 0.0
    for name, box in instance_boxes:
        old_flat = flat_region(before, before_cells[name], before_layers[key], box) \
            if key in before_layers and name in before_cells else pya.Region()
        new_flat = flat_region(after, after_cells[name], after_layers[key], box) \
            if key in after_layers and name in after_cells else pya.Region()
        mask_area += (old_flat ^ new_flat).area() * dbu * dbu
    row["mask_area"] = mask_area
    if mask_area == 0.0 and row["area"] == 0.0 and all("(" in cell for cell in row["cells"]):
        row["held_flat"] = True

changed = [key for key in keys if rows[key]["cells"] and not rows[key].get("held_flat")]
with open(out_path, "w") as out:
    out.write(f"before {before_path}\nafter  {after_path}\n\n")
    out.write(f"{'layer':<22} {'gds':>7} {'top before':>11} {'top after':>10} "
              f"{'xor shapes':>10} {'xor um2':>10}  result\n")
    for key in keys:
        row = rows[key]
        result = "changed in " + ", ".join(sorted(row["cells"])) if row["cells"] else "same"
        if "mask_area" in row:
            result += f"; flattened difference {row['mask_area']:.2f} um2"
        if row.get("held_flat"):
            result = "same when flattened; instances differ in " + ", ".join(sorted(row["cells"]))
        out.write(f"{names.get(key, '?'):<22} {key[0]:>4}/{key[1]:<2} {row['top_before']:>11} "
                  f"{row['top_after']:>10} {row['polygons']:>10} {row['area']:>10.2f}  {result}\n")
    out.write("\n")
    for line in changed_instances:
        out.write(line + "\n")
    out.write(f"\nlayers changed: {len(changed)} of {len(keys)}\n")
    for key in changed:
        out.write(f"  {names.get(key, '?')} {key[0]}/{key[1]}\n")

if masks_path:
    with open(masks_path, "w") as out:
        out.write(f"# Layers of {top} that differ from {before_path.split('/')[-1]} of the start release\n")
        for key in changed:
            out.write(f"{names.get(key, '?'):<22} {key[0]}/{key[1]}\n")

print(open(out_path).read())
