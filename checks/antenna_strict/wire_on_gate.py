# ===========================================================================
# wire_on_gate.py: small GDS of long wires on gates
# ===========================================================================
#
# klayout -zz -r checks/antenna_strict/wire_on_gate.py -rd gds=FILE

from pathlib import Path

import pya

gds = Path(globals()["gds"])
gds.parent.mkdir(parents=True, exist_ok=True)

# IHP SG13G2 layer numbers
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wire_on_gate")
layers = {spec: layout.layer(*spec) for spec in
          (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3)}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.DBox(x1, y1, x2, y2))


def contact_stack(x, y, upper):
    """Cont, Metal1 and vias up to Metal2 or Metal3, centred on (x, y)."""
    box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if upper == METAL3:
        box(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate_with_wire(y, length):
    """A 0.2 um2 gate whose poly pad carries a Metal2 wire of the given
    length to the east; returns the far end of the wire."""
    box(ACTIV, 0.0, y, 2.0, y + 1.0)
    box(GATPOLY, 0.9, y - 0.3, 1.1, y + 1.4)
    box(GATPOLY, 0.7, y + 1.4, 1.3, y + 2.0)
    contact_stack(1.0, y + 1.7, METAL2)
    box(METAL2, 1.0, y + 1.6, 1.0 + length, y + 1.8)
    return 1.0 + length, y + 1.7


def driver(x, y, upper):
    """An n+ diffusion of 4 um2, as a driver's drain, joined up to upper."""
    box(ACTIV, x - 1.0, y - 1.0, x + 1.0, y + 1.0)
    contact_stack(x, y, upper)


# Wires of 400 um on 0.2 um2 gives a Metal2 ratio near 400, against 200.

# A: no driver at all, flagged by the kit's deck and the strict one
gate_with_wire(0.0, 400.0)

# B: the driver joins only on Metal3, after the wire is drawn; the kit's
# deck counts it as a diode, the strict one flags the Metal2 step
x, y = gate_with_wire(10.0, 400.0)
box(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
box(METAL3, x - 0.2, y - 0.2, x + 3.0, y + 0.2)
driver(x + 3.0, y, METAL3)

# C: the driver joins on Metal2 beside the wire, passed by both decks
x, y = gate_with_wire(20.0, 400.0)
driver(x, y + 1.5, METAL2)
box(METAL2, x - 0.1, y, x + 0.1, y + 1.5)

# D: 205 um of wire, over the limit of 200 and under the tolerance of 220
gate_with_wire(30.0, 205.0)

layout.write(str(gds))
print(f"wrote {gds}")
