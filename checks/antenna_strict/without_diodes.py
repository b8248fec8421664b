# ===========================================================================
# without_diodes.py: top GDS less its branch boundary diodes
# ===========================================================================
#
# klayout -zz -r checks/antenna_strict/without_diodes.py -rd gds=FILE -rd def=FILE -rd out=FILE

import re

import pya

gds = globals()["gds"]
def_file = globals()["def"]
out = globals()["out"]

# Offsets of the placed origin for the flipped orientations, in DEF units
DIODE = "sg13g2_antennanp"
WIDTH, HEIGHT = 1440, 3780
OFFSET = {"N": (0, 0), "FS": (0, HEIGHT), "FN": (WIDTH, 0), "S": (WIDTH, HEIGHT)}
PLACED = re.compile(rf"^\s*- antenna_boundary_\d+ {DIODE} \+ PLACED \( (-?\d+) (-?\d+) \) (\w+)")

origins = set()
with open(def_file) as lines:
    for line in lines:
        match = PLACED.match(line)
        if match:
            dx, dy = OFFSET[match[3]]
            origins.add((int(match[1]) + dx, int(match[2]) + dy))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
diode = layout.cell(DIODE)
removed = [instance for instance in top.each_inst()
           if instance.cell_index == diode.cell_index()
           and (instance.trans.disp.x, instance.trans.disp.y) in origins]
for instance in removed:
    instance.delete()
if len(removed) != len(origins):
    raise RuntimeError(f"{len(origins)} boundary diodes in the DEF, {len(removed)} found in the GDS")

layout.write(out)
print(f"removed {len(removed)} boundary diodes, wrote {out}")
