#!/usr/bin/env python3
# ===========================================================================
# spef_corners.py: delivered SPEF headers and scaling per corner
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

STATEMENT = re.compile(r"^// corner (\w+): nominal extraction with the kit's one rule set, "
                       r"capacitance scaled by (\S+) in C_UNIT$", re.M)
C_UNIT = re.compile(r"^\*C_UNIT (\S+) (\w+)$", re.M)


def split(path):
    """Header statement, capacitance unit and the body after the units."""
    text = lib.require(path).read_text()
    unit = C_UNIT.search(text)
    if not text.startswith("*SPEF") or not unit:
        lib.fail(f"{path}: no SPEF header with a C_UNIT")
    statements = STATEMENT.findall(text[:unit.start()])
    return statements, float(unit[1]), unit[2], text[unit.end():]


def check(args):
    rows = []
    nominal = split(args.nominal)
    if nominal[0]:
        lib.fail(f"{args.nominal} is a corner file, not the nominal extraction")
    for item in args.corner:
        corner, scale = item.split("=")
        scale = float(scale)
        path = Path(args.handoff) / f"{args.design}_{corner}.spef"
        statements, value, unit, body = split(path)
        stated = [float(factor) for name, factor in statements if name == corner]
        problems = []
        if len(statements) != 1 or len(stated) != 1:
            problems.append(f"{len(statements)} corner statements, {len(stated)} for {corner}")
        elif abs(stated[0] - scale) > 1e-9:
            problems.append(f"states {stated[0]:g}, the flow scales {scale:g}")
        if unit != nominal[2] or abs(value - nominal[1] * scale) > 1e-9:
            problems.append(f"C_UNIT {value:g} {unit}, nominal {nominal[1]:g} {nominal[2]} "
                            f"times {scale:g}")
        if body != nominal[3]:
            problems.append("values differ from the nominal extraction")
        rows.append((corner, f"C_UNIT {value:g} {unit}", "; ".join(problems) or "pass"))

    print(f"SPEF of {args.design} against the nominal extraction {args.nominal}")
    failed = 0
    for corner, figure, result in rows:
        failed += result != "pass"
        print(f"  {corner:<6}{figure:<18}{result}")
    print(f"spef_corners {args.design}: {len(rows) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--handoff", required=True, help="folder of the level's delivered files")
    parser.add_argument("--nominal", required=True, help="SPEF of the layout's extraction")
    parser.add_argument("--corner", nargs="+", required=True, help="CORNER=SCALE")
    args = parser.parse_args()
    lib.main("spef_corners", lambda: check(args))


if __name__ == "__main__":
    main()
