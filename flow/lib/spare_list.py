# ===========================================================================
# spare_list.py: hand-off list of a level's spare cells
# ===========================================================================
#
# python3 flow/lib/spare_list.py FINAL.def OUT.txt --design NAME

import argparse
import re
import sys
from collections import defaultdict

# Output pins of the kit's spare masters, since the list is written without LEF
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", default="spare_")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.def_file}: no COMPONENTS section")

spares = {}
for statement in section.group(1).split(";"):
    words = statement.split()
    if words[:1] != ["-"] or not words[1].startswith(args.prefix):
        continue
    if "(" not in words:
        sys.exit(f"{args.def_file}: spare {words[1]} is not placed")
    at = words.index("(")
    island = "_".join(words[1].split("_")[:2])
    spares[words[1]] = (island, words[2], float(words[at + 1]) / units,
                        float(words[at + 2]) / units, words[at + 4])
if not spares:
    sys.exit(f"{args.def_file}: no instance starts with {args.prefix}")

# Connections of the spares
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.def_file}: no NETS section")
cell_pins = defaultdict(dict)
connections = defaultdict(list)
for statement in section.group(1).split(";"):
    words = statement.split()
    if words[:1] != ["-"]:
        continue
    net = words[1]
    head = words[2:words.index("+")] if "+" in words else words[2:]
    for index in range(0, len(head) - 3, 4):
        if head[index] == "(" and head[index + 3] == ")":
            pair = (head[index + 1], head[index + 2])
            connections[net].append(pair)
            if pair[0] in spares:
                cell_pins[pair[0]][pair[1]] = net

island_ties = defaultdict(set)
for cell, (island, master, _, _, _) in spares.items():
    if master in TIE_MASTERS:
        island_ties[island].update(cell_pins[cell].values())

# Used or free
# A tie counts as used only for a load outside the spares, because the
# spare gates of its island are its loads from the start.
state = {}
for cell, (island, master, _, _, _) in spares.items():
    drives = "-"
    used = False
    for pin, net in cell_pins[cell].items():
        others = [pair for pair in connections[net] if pair != (cell, pin)]
        if pin in OUTPUT_PINS:
            if master in TIE_MASTERS:
                others = [pair for pair in others if pair[0] not in spares]
            if others:
                used, drives = True, net
        elif net not in island_ties[island]:
            used = True
    state[cell] = ("used" if used else "free", drives)

count = sum(use == "used" for use, _ in state.values())
with open(args.out, "w") as out:
    out.write(f"# Spare cells of {args.design}: {len(spares)} in "
              f"{len({entry[0] for entry in spares.values()})} islands, "
              f"{count} used and {len(spares) - count} free\n")
    out.write("# A free cell has its inputs on the island's own tie cells and its output\n")
    out.write("# open. A used cell names the net that its output drives. Every cell is\n")
    out.write("# dont_touch. Places are the lower left corners in um.\n")
    out.write(f"# {'island':<9} {'instance':<28} {'cell':<18} {'x':>10} {'y':>10}  orient  "
              f"state  drives\n")
    for cell, (island, master, x, y, orient) in sorted(spares.items(),
                                                        key=lambda entry: (entry[1][0], entry[0])):
        use, drives = state[cell]
        out.write(f"{island:<11} {cell:<28} {master:<18} {x:10.2f} {y:10.2f}  {orient:<6}  "
                  f"{use:<5}  {drives}\n")
print(f"{len(spares)} spare cells written to {args.out}, {count} used")
