#!/usr/bin/env python3
# ===========================================================================
# antenna_strict.py: kit antenna deck, drivers counted by layer
# ===========================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
KIT_DECKS = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
             / "tech" / "drc" / "rule_decks")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_TAG = {f"Ant.b_{metal}": tag for metal, tag in zip(METALS, METAL_TAGS)}
RATIO_TAG.update({f"Ant.d_{via}": tag for via, tag in zip(VIAS, VIA_TAGS)})
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# Cumulative metal ratio of the kit's rule Ant.b, and the margin above it
# that may stand for this deck. The deck adds every layer below the one that
# joins a driver, which overstates a net that is joined part of the way.
METAL_LIMIT = 200.0
METAL_MARGIN = 220.0

# Edits of the kit's deck, each with the number of places it must change.
# The diode flag is cleared, and each layer's ratio is taken as zero only
# where a diffusion of more than 0.16 um2 is joined at that layer or below,
# so a driver that only a higher metal reaches protects nothing.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    (r"^ *script_dir = .*$", f"script_dir = '{KIT_DECKS}'", 1),
]

VALUE_SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path): \((.*)\)$")
VALUE_TAG = re.compile(r"^\[#(\w+)\] float: (\S+)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")


# ---------------------------------------------------------------------------
# Deck
# ---------------------------------------------------------------------------

def write_deck(out):
    text = lib.require(KIT_DECKS / "antenna.drc").read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text, flags=re.M)
        if made != count:
            lib.fail(f"the kit's antenna.drc changed: '{pattern}' matched {made} times, not {count}")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, report, threads, out):
    report.unlink(missing_ok=True)
    start = time.time()
    lib.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}", "-rd", f"threads={threads}"],
            out / "klayout.log", timeout=4 * 3600)
    return time.time() - start


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def centre(kind, points):
    numbers = [float(number) for number in NUMBER.findall(points)]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report, top):
    """Returns the categories and the items of a report as dictionaries."""
    try:
        root = ElementTree.parse(lib.require(report)).getroot()
    except ElementTree.ParseError as error:
        lib.fail(f"{report} is not a report database: {error}")
    if root.tag != "report-database":
        lib.fail(f"{report} is not a report database")
    if root.findtext("top-cell") != top:
        lib.fail(f"{report} is for cell {root.findtext('top-cell')}, not {top}")

    categories = {category.findtext("name") for category in root.iterfind("categories/category")}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        lib.fail(f"{report} lacks {len(missing)} of {len(CATEGORIES)} rules: {', '.join(missing[:6])}")

    items = []
    for number, element in enumerate(root.iterfind("items/item"), 1):
        category = (element.findtext("category") or "").strip("'")
        if category not in categories:
            lib.fail(f"{report}: item {number} has the unknown rule '{category}'")
        item = {"rule": category, "cell": element.findtext("cell") or "",
                "count": int(element.findtext("multiplicity") or 1), "tags": {}}
        for value in element.iterfind("values/value"):
            text = (value.text or "").strip()
            shape = VALUE_SHAPE.match(text)
            tag = VALUE_TAG.match(text)
            if shape and "at" not in item:
                item["at"] = centre(*shape.groups())
                item["shape"] = text
            elif tag:
                item["tags"][tag[1]] = float(tag[2])
            elif not shape:
                lib.fail(f"{report}: item {number} ({category}) holds a value not understood: {text}")
        if item.get("at") is None:
            lib.fail(f"{report}: item {number} ({category}) has no shape")
        if item["tags"].get("has_diode", 0) != 0:
            lib.fail(f"{report}: item {number} counts a diode, so the deck's edit did not take")
        if category in RATIO_TAG:
            if RATIO_TAG[category] not in item["tags"]:
                lib.fail(f"{report}: item {number} ({category}) has no {RATIO_TAG[category]}")
            item["ratio"] = item["tags"][RATIO_TAG[category]]
        items.append(item)
    return items


def group_by_gate(items):
    """One violation for each gate shape, with its rules and worst ratios.
    A metal ratio within the margin is listed but fails nothing."""
    gates = {}
    for item in items:
        item["failed"] = not item["rule"].startswith("Ant.b_") or item["ratio"] > METAL_MARGIN
        key = (item["cell"], item["shape"])
        gate = gates.setdefault(key, {"cell": item["cell"], "at": item["at"], "count": item["count"],
                                      "rules": [], "failed_rules": set(), "metal": 0.0, "via": 0.0})
        gate["rules"].append(item["rule"])
        if item["failed"]:
            gate["failed_rules"].add(item["rule"])
        if item["rule"].startswith("Ant.b_"):
            gate["metal"] = max(gate["metal"], item["ratio"])
        elif item["rule"].startswith("Ant.d_"):
            gate["via"] = max(gate["via"], item["ratio"])
    for gate in gates.values():
        gate["first"] = min(gate["rules"], key=CATEGORIES.index)
        gate["failed"] = bool(gate["failed_rules"])
    return sorted(gates.values(), key=lambda gate: (not gate["failed"], -gate["metal"], gate["at"]))


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, default=lib.LAYOUT["dvc_top"] / "final.gds",
                        help="merged GDS (default: the top's)")
    parser.add_argument("--top", default="dvc_top", help="top cell of the GDS")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="DEF that names the nets (default: final.def beside the GDS, if any)")
    parser.add_argument("--report", type=Path, help="read this report and run no deck")
    parser.add_argument("--out", type=Path, default=lib.BUILD / "checks" / "antenna_strict")
    args = parser.parse_args()

    # klayout reads relative paths from the GDS's folder
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.report:
        report, seconds = args.report, None
    else:
        gds = lib.require(args.gds).resolve()
        deck = write_deck(out)
        report = out / f"{args.top}.lyrdb"
        seconds = run_deck(deck, gds, args.top, report, os.environ.get("THREADS", "4"), out)
    items = read_report(report, args.top)
    gates = group_by_gate(items)

    def_file = args.def_file or args.gds.with_suffix(".def")
    names = {}
    if gates and def_file.is_file():
        import layout_names
        names = layout_names.name_gates(def_file, args.top, gates)

    # The n and p gates of one cell pin are merged once they are named.
    rows = {}
    for gate in gates:
        name = names.get(id(gate), "")
        row = rows.setdefault(name or id(gate), dict(gate, name=name, gates=0))
        row["gates"] += gate["count"]
        row["metal"] = max(row["metal"], gate["metal"])
        row["via"] = max(row["via"], gate["via"])
        row["failed"] = row["failed"] or gate["failed"]

    source = f"deck run {seconds / 60:.1f} min" if seconds is not None else f"report {report}"
    print(f"strict antenna check of {args.top} ({source}), metal ratio limit {METAL_LIMIT:.0f}, "
          f"margin {METAL_MARGIN:.0f}")
    if rows:
        print(f"  {'x um':>10}{'y um':>10}  {'cell':<14}{'gates':>5}  {'first rule':<16}"
              f"{'metal':>8}{'via':>7}  result  net")
    for row in rows.values():
        x, y = row["at"]
        print(f"  {x:>10.2f}{y:>10.2f}  {row['cell']:<14}{row['gates']:>5}  {row['first']:<16}"
              f"{row['metal']:>8.1f}{row['via']:>7.1f}  {'FAIL  ' if row['failed'] else 'margin'}  "
              f"{row['name']}")

    failed_rules = set().union(*(gate["failed_rules"] for gate in gates))
    failed = len(failed_rules)
    print(f"  {len(gates)} gates flagged, {sum(gate['failed'] for gate in gates)} of them failed; "
          f"rules failed: {', '.join(sorted(failed_rules, key=CATEGORIES.index)) or 'none'}")
    print(f"antenna_strict: {len(CATEGORIES) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    lib.main("antenna_strict", check)
