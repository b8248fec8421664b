#!/usr/bin/env python3
# ===========================================================================
# scale_spef.py: delivered SPEF of one corner from the nominal extraction
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("nominal")
parser.add_argument("out")
parser.add_argument("--corner", required=True)
parser.add_argument("--scale", type=float, required=True)
args = parser.parse_args()

with open(args.nominal) as stream:
    text = stream.read()

unit = re.search(r"^\*C_UNIT (\S+) (\w+)$", text, re.M)
if not text.startswith("*SPEF") or not unit:
    sys.exit(f"scale_spef: {args.nominal} has no SPEF header with a C_UNIT")
if "// corner" in text[:unit.start()]:
    sys.exit(f"scale_spef: {args.nominal} is already a corner file")

# The kit has one set of extraction rules. A corner differs from the nominal
# extraction only in its capacitance unit, as in the sign-off's extraction,
# so every value of the file is the nominal one.
value = float(unit[1]) * args.scale
statement = (f"// corner {args.corner}: nominal extraction with the kit's one rule set, "
             f"capacitance scaled by {args.scale:g} in C_UNIT\n")
first_line = text.index("\n") + 1
scaled = (text[:first_line] + statement + text[first_line:unit.start()]
          + f"*C_UNIT {value:g} {unit[2]}" + text[unit.end():])

with open(args.out, "w") as stream:
    stream.write(scaled)
print(f"scale_spef: {args.out}, corner {args.corner}, C_UNIT {value:g} {unit[2]}")
