# ===========================================================================
# spare_list.py: hand-off list of a level's spare cells
# ===========================================================================
#
# python3 flow/lib/spare_list.py FINAL.def OUT.txt --design NAME

import argparse
import re
import sys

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

spares = []
for statement in section.group(1).split(";"):
    words = statement.split()
    if words[:1] != ["-"] or not words[1].startswith(args.prefix):
        continue
    if "(" not in words:
        sys.exit(f"{args.def_file}: spare {words[1]} is not placed")
    at = words.index("(")
    island = "_".join(words[1].split("_")[:2])
    spares.append((island, words[1], words[2], float(words[at + 1]) / units,
                   float(words[at + 2]) / units, words[at + 4]))
if not spares:
    sys.exit(f"{args.def_file}: no instance starts with {args.prefix}")

with open(args.out, "w") as out:
    out.write(f"# Spare cells of {args.design}: {len(spares)} in "
              f"{len({s[0] for s in spares})} islands\n")
    out.write("# Inputs are tied to the island's own tie cells, outputs are open, and every\n")
    out.write("# cell is dont_touch. Places are the lower left corners in um.\n")
    out.write(f"# {'island':<9} {'instance':<28} {'cell':<18} {'x':>10} {'y':>10}  orient\n")
    for island, name, master, x, y, orient in sorted(spares):
        out.write(f"{island:<11} {name:<28} {master:<18} {x:10.2f} {y:10.2f}  {orient}\n")
print(f"{len(spares)} spare cells written to {args.out}")
