#!/usr/bin/env python3
# ===========================================================================
# spares.py: spare-cell islands, their reach and their ties
# ===========================================================================

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

LEVELS          = ["dvc_branch", "dvc_top"]
PLAN            = lib.ROOT / "flow" / "lib" / "spare_plan.tcl"
CELL_PREFIX     = "sg13g2_"
TIE_HIGH        = "sg13g2_tiehi"
TIE_LOW         = "sg13g2_tielo"
TIE_LOADS       = 8
FLOP_HIGH_PINS  = {"RESET_B"}
MIN_SHARE       = 0.01
SAMPLE_UM       = 5.0
LISTED          = 10

SPARE_NAME    = re.compile(r"^spare_(\d{2})_(\w+)_(\d+)$")
SETTING       = r"^\s*set\s+{}\s+(\d+)\s*$"
REPORT_COUNT  = re.compile(r"^islands\s+(\d+) \((\d+) for reach\)$", re.M)
DENSE_SETTING = re.compile(r"^\s*set\s+spare_dense\s+\{([^}]*)\}", re.M)
REPORT_ISLAND = re.compile(r"^(spare_\d{2})\s+(\w+)\s+(\S+)\s+(\S+)\s+(\S+)$", re.M)
NET_HEAD      = re.compile(r"^\s*-\s+\S+")

# Items that the self-test refers to
USED_ITEM    = "spares used"
INPUTS_ITEM  = "spare inputs on island ties"
OUTPUTS_ITEM = "spare outputs unloaded"


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lefs(gds_inputs):
    """Class, size and signal pin directions of every master, and site sizes,
    from the LEF files that the level's GDS merge names."""
    masters, sites = {}, {}
    paths = [path for kind, _, path in (line.partition(" ")
             for line in lib.require(gds_inputs).read_text().splitlines()) if kind == "lef"]
    if not paths:
        lib.fail(f"{gds_inputs} names no LEF file")
    for path in paths:
        macro = site = pin = None
        properties = False
        for line in lib.require(path).open():
            words = line.replace(";", " ").split()
            if not words:
                continue

            # Property definitions also start lines with MACRO
            if words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                name, pin = words[1], None
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site:
                    sites[site] = size
            elif macro is None:
                if words == ["END", site]:
                    site = None
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is not None and words == ["END", pin_name]:
                pin = None
            elif words == ["END", name]:
                macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            lib.fail(f"LEF macro {name} has no SIZE")
    return masters, sites


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Layout:
    """Rows, placed components and net connections of one level's DEF."""

    def __init__(self, def_file):
        self.path = def_file
        self.units = None
        self.rows = []
        self.cells = {}
        self.order = []
        self.nets = {}
        self.pin_net = {}
        self.port_direction = {}
        section = None
        port = None
        net = None
        heading = False
        statement = ""
        for line in lib.require(def_file).open():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    self.rows.append(self.row(words))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words[:-1]:
                    self.port_direction[port] = words[words.index("DIRECTION") + 1]
            elif section == "COMPONENTS":
                statement += line
                if line.rstrip().endswith(";"):
                    self.component(statement)
                    statement = ""
            else:
                if net is None:
                    if words[0] != "-":
                        continue
                    net, heading = words[1], True
                    self.nets[net] = []
                    words = words[2:]
                if heading:
                    heading = self.connections(net, words)
                if line.rstrip().endswith(";"):
                    net = None
        if not self.units or not self.rows or not self.cells or not self.nets:
            lib.fail(f"{def_file}: no units, rows, components or nets read")

    @staticmethod
    def row(words):
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            return {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                    "nx": int(words[7]), "ny": int(words[9]),
                    "sx": int(words[11]), "sy": int(words[12])}
        except (IndexError, ValueError):
            lib.fail(f"ROW statement not understood: {' '.join(words)}")

    def component(self, statement):
        words = statement.split()
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        self.cells[name] = (master, place)
        self.order.append(name)

    def connections(self, net, words):
        """Adds the ( instance pin ) pairs of a net's head; returns whether
        the head goes on to the next line."""
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+" or word.startswith(";"):
                return False
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                pair = (words[index + 1], words[index + 2])
                self.nets[net].append(pair)
                self.pin_net[pair] = net
                index += 4
            else:
                index += 1
        return True


def box_of(layout, masters, name):
    master, place = layout.cells[name]
    if place is None:
        lib.fail(f"{layout.path}: {name} is not placed")
    x, y, orient = place
    width, height = (round(value * layout.units) for value in masters[master]["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


# ---------------------------------------------------------------------------
# Settings and reports
# ---------------------------------------------------------------------------

def island_kinds():
    """Master counts of each island kind of the spare plan."""
    text = lib.require(PLAN).read_text()
    body = re.search(r"^set spare_island_kinds \{(.*?)^\}", text, re.M | re.S)
    kinds = {name: Counter(cells.split())
             for name, cells in re.findall(r"(\w+)\s*\{([^}]*)\}", body[1] if body else "")}
    if not kinds:
        lib.fail(f"{PLAN}: no spare_island_kinds read")
    return kinds


def dense_islands(level):
    path = lib.ROOT / "flow" / level / "setup.tcl"
    found = DENSE_SETTING.search(lib.require(path).read_text())
    if not found:
        lib.fail(f"{path}: no spare_dense setting")
    words = found[1].split()
    return sum(int(count) for count in words[1::2])


def stage_report(level):
    path = lib.LAYOUT[level] / "reports" / "2_spares.rpt"
    text = lib.require(path).read_text()
    count = REPORT_COUNT.search(text)
    islands = {name: {"kind": kind, "corner": (float(x), float(y)), "place": place}
               for name, kind, x, y, place in REPORT_ISLAND.findall(text)}
    if not count or not islands:
        lib.fail(f"{path}: no island count or islands read")
    return path, int(count[2]), islands


# ---------------------------------------------------------------------------
# Islands
# ---------------------------------------------------------------------------

def find_islands(layout, masters, kinds, faults):
    islands = defaultdict(lambda: {"cells": [], "box": None})
    for name in layout.order:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        master = layout.cells[name][0]
        if CELL_PREFIX + match[2] != master:
            faults["islands of the planned kinds"].append(f"{name} is a {master}")
        island = islands[f"spare_{match[1]}"]
        island["cells"].append(name)
        x0, y0, x1, y1 = box_of(layout, masters, name)
        box = island["box"] or (x0, y0, x1, y1)
        island["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))

    for name, island in sorted(islands.items()):
        x0, y0, x1, y1 = (value / layout.units for value in island["box"])
        island["corner"] = (x0, y0)
        island["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
        content = Counter(layout.cells[cell][0] for cell in island["cells"])
        island["masters"] = set(content)
        matching = [kind for kind, cells in kinds.items() if cells == content]
        island["kind"] = matching[0] if matching else "?"
        if not matching:
            faults["islands of the planned kinds"].append(
                f"{name} matches no kind: " + ", ".join(f"{count} {master}"
                                                        for master, count in sorted(content.items())))
    return dict(sorted(islands.items()))


def nearest_distances(islands):
    names = list(islands)
    distances = {}
    for name in names:
        x, y = islands[name]["centre"]
        distances[name] = min((math.hypot(x - islands[other]["centre"][0],
                                          y - islands[other]["centre"][1])
                               for other in names if other != name), default=math.inf)
    return distances


def row_points(layout, sites):
    points = []
    for row in layout.rows:
        if row["site"] not in sites:
            lib.fail(f"site {row['site']} of {row['name']} is not in the LEF files")
        width, height = sites[row["site"]]
        for j in range(row["ny"]):
            x0 = row["x"] / layout.units
            y = (row["y"] + j * row["sy"]) / layout.units + height / 2
            length = (row["nx"] - 1) * row["sx"] / layout.units + width
            steps = int(length // SAMPLE_UM)
            points.extend((x0 + k * SAMPLE_UM, y) for k in range(steps + 1))
            points.append((x0 + length, y))
    return points


def reach(points, centres):
    """Largest Manhattan distance from a row point to the nearest centre,
    and that point."""
    worst, where = -1.0, None
    for x, y in points:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, where = nearest, (x, y)
    return worst, where


# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

def pin_direction(layout, masters, pair):
    """Direction of a pin as seen from its net: a port of the level drives
    the net when it is an input."""
    cell, pin = pair
    if cell == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.port_direction.get(pin), "INOUT")
    return masters[layout.cells[cell][0]]["pins"].get(pin, {}).get("direction", "")


def net_loads(layout, masters, net, source):
    return [pair for pair in layout.nets.get(net, [])
            if pair != source and pin_direction(layout, masters, pair) in ("INPUT", "INOUT")]


def net_driven(layout, masters, net):
    return any(pin_direction(layout, masters, pair) in ("OUTPUT", "INOUT")
               for pair in layout.nets.get(net, []))


def input_fault(cell, pin, net):
    return f"{cell}/{pin}: " + ("not connected" if net is None else f"on {net}, which has no driver")


def output_fault(cell, pin, net):
    return f"{cell}/{pin}: " + ("not connected" if net is None else f"{net} has no load")


def check_connections(layout, masters, islands, chain_names, faults):
    spares = {cell: name for name, island in islands.items() for cell in island["cells"]}
    ties = {TIE_HIGH: "high", TIE_LOW: "low"}

    # Nets driven by any tie cell, and by a spare tie
    tie_level, tie_driver = {}, {}
    own_ties = defaultdict(set)
    for cell in layout.order:
        master = layout.cells[cell][0]
        if master not in ties:
            continue
        for pin in signal_pins(masters[master], "OUTPUT"):
            net = layout.pin_net.get((cell, pin))
            if net is None:
                continue
            tie_level[net] = ties[master]
            if cell in spares:
                tie_driver[net] = (cell, pin)
                own_ties[spares[cell]].add(net)
                if net != f"{cell}_net":
                    faults["tie nets"].append(f"{cell} drives {net}, not {cell}_net")
    for net, driver in sorted(tie_driver.items()):
        loads = [pair for pair in layout.nets[net] if pair != driver]
        if len(loads) > TIE_LOADS:
            faults["tie nets"].append(f"{net}: {len(loads)} loads")

    # Use of each spare
    # A tie counts as used only for a load outside the spares, because the
    # spare gates of its island are its loads from the start.
    pins, used = {}, []
    for cell, island in spares.items():
        master = layout.cells[cell][0]
        inputs = {pin: layout.pin_net.get((cell, pin))
                  for pin in signal_pins(masters[master], "INPUT")}
        outputs = {pin: layout.pin_net.get((cell, pin))
                   for pin in signal_pins(masters[master], "OUTPUT")}
        pins[cell] = inputs, outputs
        loaded = [load for pin, net in outputs.items()
                  for load in net_loads(layout, masters, net, (cell, pin))
                  if master not in ties or load[0] not in spares]
        if loaded or any(net is not None and net not in own_ties[island]
                         for net in inputs.values()):
            used.append(cell)

    # Used spares
    notes = []
    for cell in sorted(used):
        inputs, outputs = pins[cell]
        for pin, net in inputs.items():
            if net is None or not net_driven(layout, masters, net):
                faults[USED_ITEM].append(input_fault(cell, pin, net))
        for pin, net in outputs.items():
            if net is None or not net_loads(layout, masters, net, (cell, pin)):
                faults[USED_ITEM].append(output_fault(cell, pin, net))
        if "CLK" in masters[layout.cells[cell][0]]["pins"]:
            listed = "in" if cell in chain_names else "not in"
            notes.append(f"used spare flip-flop {cell}: CLK on {inputs.get('CLK')}, "
                         f"{listed} scan_chains.txt")

    # Unused spares
    counts = Counter()
    for cell, island in spares.items():
        master = layout.cells[cell][0]
        if master in ties or cell in used:
            continue
        flop = "CLK" in masters[master]["pins"]
        counts["flops" if flop else "gates"] += 1
        inputs, outputs = pins[cell]

        # Inputs, on a tie of their own island unless left open
        for pin, net in inputs.items():
            counts["inputs"] += 1
            if net is None:
                faults[INPUTS_ITEM].append(f"{cell}/{pin}: not connected")
            if flop:
                counts["flop inputs"] += 1
                wanted = "high" if pin in FLOP_HIGH_PINS else "low"
                if tie_level.get(net) != wanted:
                    faults["spare flip-flop pin levels"].append(
                        f"{cell}/{pin}: on {net}, not tied {wanted}")

        # Outputs
        for pin, net in outputs.items():
            counts["outputs"] += 1
            others = [pair for pair in layout.nets.get(net, []) if pair != (cell, pin)]
            if others:
                faults[OUTPUTS_ITEM].append(
                    f"{cell}/{pin}: drives {net} with {len(others)} other connections")

        if flop and cell in chain_names:
            faults["spare flip-flops off the chains"].append(f"{cell} is in the scan chain file")

    counts["tie nets"] = len(tie_driver)
    counts["most loads"] = max((len(layout.nets[net]) - 1 for net in tie_driver), default=0)
    return counts, {cell: pins[cell] for cell in sorted(used)}, notes


def connection_text(inputs, outputs):
    return ", ".join(f"{pin} {net or '-'}" for pin, net in list(inputs.items()) + list(outputs.items()))


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check_level(level, def_file, max_reach, max_share, out, label=""):
    out.mkdir(parents=True, exist_ok=True)
    folder = lib.LAYOUT[level]
    masters, sites = read_lefs(folder / "final.gds_inputs")
    layout = Layout(def_file)
    missing = sorted({master for master, _ in layout.cells.values() if master not in masters})
    if missing:
        lib.fail(f"{def_file}: masters not in the LEF files: {', '.join(missing[:5])}")
    kinds = island_kinds()
    report_path, reach_count, reported = stage_report(level)
    planned = reach_count + dense_islands(level)
    chain_names = {flop["name"] for chain in lib.read_chains(folder / "scan_chains.txt")
                   for flop in chain["flops"]}

    rows = []
    faults = defaultdict(list)

    def item(name, passed, figure, target):
        rows.append((name, passed and not faults.get(name), figure, target))

    # Share of the placed cells
    islands = find_islands(layout, masters, kinds, faults)
    if not islands:
        lib.fail(f"{def_file}: no spare island found")
    spare_cells = [cell for island in islands.values() for cell in island["cells"]]
    by_master = Counter(layout.cells[cell][0] for cell in spare_cells)
    by_kind = Counter(island["kind"] for island in islands.values())
    placed = sum(1 for master, _ in layout.cells.values()
                 if not master.startswith("sg13g2_fill") and "decap" not in master
                 and not masters[master]["class"].startswith("BLOCK"))
    share = len(spare_cells) / placed
    item("spare share of placed cells", MIN_SHARE <= share <= max_share / 100,
         f"{len(spare_cells)} of {placed:,}, {100 * share:.2f}%",
         f"{100 * MIN_SHARE:.0f}% to {max_share:g}%")
    item("islands of the planned kinds", True,
         ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())),
         "as spare_plan.tcl")
    item("island count", len(islands) == planned, str(len(islands)),
         f"{planned}, {reach_count} for reach and spare_dense of setup.tcl")

    # Grid
    stage_item = "islands where the stage put them"
    matched = 0
    for name, island in islands.items():
        entry = reported.get(name)
        if entry is None:
            faults[stage_item].append(f"{name} is not in {report_path.name}")
        elif entry["kind"] != island["kind"] or \
                max(abs(a - b) for a, b in zip(entry["corner"], island["corner"])) > 0.005:
            faults[stage_item].append(
                f"{name}: kind {island['kind']} at ({island['corner'][0]:.2f}, "
                f"{island['corner'][1]:.2f}), report kind {entry['kind']} at "
                f"({entry['corner'][0]:.2f}, {entry['corner'][1]:.2f})")
        else:
            matched += 1
    for name in sorted(set(reported) - set(islands)):
        faults[stage_item].append(f"{name} of the report is not in the DEF")
    item(stage_item, True, f"{matched} of {len(reported)}", f"as {report_path.name}")

    nearest = nearest_distances(islands)
    for_reach = sum(1 for name in islands if reported.get(name, {}).get("place") == "reach")
    item("islands for reach", for_reach == reach_count, str(for_reach),
         f"{reach_count}, as {report_path.name}")

    # Use of the spares
    counts, used, notes = check_connections(layout, masters, islands, chain_names, faults)
    island_of = {cell: name for name, island in islands.items() for cell in island["cells"]}
    used_by_kind = Counter(islands[island_of[cell]]["kind"] for cell in used)
    used_by_island = Counter(island_of[cell] for cell in used)
    used_by_master = Counter(layout.cells[cell][0] for cell in used)
    figure = f"{len(used)} of {len(spare_cells)}"
    if used:
        figure += " (" + ", ".join(f"{kind} {count}" for kind, count in sorted(used_by_kind.items())) + ")"
    item(USED_ITEM, True, figure, "inputs driven, output loaded")

    # Reach of the spares left for the next patch
    points = row_points(layout, sites)
    reaches = {}
    for master in sorted(by_master):
        centres = tuple(island["centre"] for island in islands.values()
                        if any(layout.cells[cell][0] == master and cell not in used
                               for cell in island["cells"]))
        if not centres:
            item(f"reach of unused {master}", False, "none left", f"<= {max_reach:g} um")
            continue
        if centres not in reaches:
            reaches[centres] = reach(points, centres)
        distance, where = reaches[centres]
        item(f"reach of unused {master}", distance <= max_reach,
             f"{distance:.1f} um at ({where[0]:.0f}, {where[1]:.0f})",
             f"<= {max_reach:g} um")

    # Ties and connections of the unused spares
    def tally(name, total, noun):
        return f"{total - len(faults.get(name, []))} of {total} unused {noun}"

    item(INPUTS_ITEM, True, tally(INPUTS_ITEM, counts["inputs"], "inputs"), "own island's tie nets")
    item("tie nets", True, f"{counts['tie nets']} nets, at most {counts['most loads']} loads",
         f"<= {TIE_LOADS} loads")
    item(OUTPUTS_ITEM, True, tally(OUTPUTS_ITEM, counts["outputs"], "outputs"), "no load")
    item("spare flip-flops off the chains", True,
         tally("spare flip-flops off the chains", counts["flops"], "flip-flops"),
         "not in scan_chains.txt")
    item("spare flip-flop pin levels", True,
         tally("spare flip-flop pin levels", counts["flop inputs"], "pins"),
         "CLK, D, SCD, SCE low, RESET_B high")
    unknown = set(faults) - {row[0] for row in rows}
    if unknown:
        lib.fail(f"faults of no item: {sorted(unknown)}")

    # Work report
    report = out / f"{level}.txt"
    with report.open("w") as stream:
        stream.write(f"# Spare islands of {level}, {def_file}\n")
        stream.write(f"{'island':<10}{'kind':<6}{'centre_x_um':>12}{'centre_y_um':>12}"
                     f"{'nearest_um':>12}  place\n")
        for name, island in islands.items():
            x, y = island["centre"]
            stream.write(f"{name:<10}{island['kind']:<6}{x:>12.2f}{y:>12.2f}{nearest[name]:>12.2f}  "
                         f"{reported.get(name, {}).get('place', '-')}\n")
        stream.write(f"\n{'master':<20}{'cells':>6}\n")
        for master, count in sorted(by_master.items()):
            stream.write(f"{master:<20}{count:>6}\n")
        if used:
            stream.write(f"\n{'used spare':<24}{'island':<10}{'kind':<6}pins\n")
            for cell, (inputs, outputs) in used.items():
                island = island_of[cell]
                stream.write(f"{cell:<24}{island:<10}{islands[island]['kind']:<6}"
                             f"{connection_text(inputs, outputs)}\n")
        for text in notes:
            stream.write(f"{text}\n")
        for name, _, _, _ in rows:
            for text in faults.get(name, []):
                stream.write(f"{name}: {text}\n")

    # Console
    print(f"spare cells of {level}{label}, {def_file}")
    print(f"  islands: {len(islands)} ({', '.join(f'{count} of kind {kind}' for kind, count in sorted(by_kind.items()))}), "
          f"{len(spare_cells)} cells")
    print(f"  {'master':<20}{'cells':>6}")
    for master, count in sorted(by_master.items()):
        print(f"  {master:<20}{count:>6}")
    print(f"  {'island':<10}{'kind':<6}{'centre (um)':>20}{'nearest (um)':>14}  place")
    for name, island in islands.items():
        x, y = island["centre"]
        print(f"  {name:<10}{island['kind']:<6}{x:>10.2f}{y:>10.2f}{nearest[name]:>14.2f}  "
              f"{reported.get(name, {}).get('place', '-')}")
    spread = sorted(nearest.values())
    print(f"  nearest island: min {spread[0]:.2f}, median {statistics.median(spread):.2f}, "
          f"max {spread[-1]:.2f} um over all islands")
    print(f"  reach sampled at {len(points):,} row points, {SAMPLE_UM:g} um apart, "
          f"over the unused spares")
    if used:
        print(f"  spares used: {len(used)} of {len(spare_cells)}")
        print("    by island: " + ", ".join(f"{name} ({islands[name]['kind']}) {count}"
                                           for name, count in sorted(used_by_island.items())))
        print("    by cell:   " + ", ".join(f"{master} {count}"
                                           for master, count in sorted(used_by_master.items())))
        print(f"  {'spare':<24}{'island':<10}{'kind':<6}pins")
        for cell, (inputs, outputs) in used.items():
            island = island_of[cell]
            print(f"  {cell:<24}{island:<10}{islands[island]['kind']:<6}"
                  f"{connection_text(inputs, outputs)}")
    for text in notes:
        print(f"  {text}")
    for name, _, _, _ in rows:
        listed = faults.get(name, [])
        for text in listed[:LISTED]:
            print(f"  {name}: {text}")
        if len(listed) > LISTED:
            print(f"  {name}: and {len(listed) - LISTED} more in {report}")
    print(f"  {'item':<34}{'result':<7}{'figure':<36}target")
    for name, passed, figure, target in rows:
        print(f"  {name:<34}{'pass' if passed else 'FAIL':<7}{figure:<36}{target}")
    failed = sum(not passed for _, passed, _, _ in rows)
    print(f"spares {level}{label}: {len(rows) - failed} passed, {failed} failed (report {report})")
    return {name: passed for name, passed, _, _ in rows}, faults


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def edited_def(layout, source, bad, removals, additions):
    """Writes a copy of the DEF with pins taken off some nets and put on
    others. A net that the DEF lacks is added at the head of NETS."""
    created = [net for net in additions if net not in layout.nets]
    wanted = {"removed": sum(len(pairs) for pairs in removals.values()),
              "added": sum(len(pairs) for pairs in additions.values())}
    done = Counter()
    net = None
    heading = False
    section = None
    with lib.require(source).open() as given, bad.open("w") as stream:
        for line in given:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(created)} ;\n"
                for name in created:
                    line += f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in additions[name]) \
                        + " + USE SIGNAL ;\n"
                    done["added"] += len(additions[name])
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and words:
                if net is None and words[0] == "-":
                    net, heading = words[1], True
                    for cell, pin in additions.get(net, []):
                        line, count = NET_HEAD.subn(lambda head: f"{head[0]} ( {cell} {pin} )", line, count=1)
                        done["added"] += count
                if heading:
                    for cell, pin in removals.get(net, []):
                        pair = re.compile(rf"\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)[ \t]*")
                        line, count = pair.subn("", line)
                        done["removed"] += count
                if heading and ("+" in words or any(word.startswith(";") for word in words)):
                    heading = False
                if line.rstrip().endswith(";"):
                    net = None
            stream.write(line)
    if done != Counter(wanted):
        lib.fail(f"{source}: copy not edited as planned ({dict(done)} of {wanted} pins)")


def selftest(level, def_file, max_reach, max_share, out):
    print("self-test, part 1: the layout as given")
    given_items, given_faults = check_level(level, def_file, max_reach, max_share, out / "given")
    given_failures = {name for name, passed in given_items.items() if not passed}

    # Spare gates and a functional net
    folder = lib.LAYOUT[level]
    masters, _ = read_lefs(folder / "final.gds_inputs")
    layout = Layout(def_file)
    gates = []
    for cell in sorted(layout.cells):
        match = SPARE_NAME.match(cell)
        master = masters[layout.cells[cell][0]]
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        ties = f"spare_{match[1]}_tie" if match else None
        if match and inputs and outputs and "CLK" not in master["pins"] \
                and all(layout.pin_net.get((cell, pin), "").startswith(ties) for pin in inputs) \
                and all(layout.pin_net.get((cell, pin)) is None for pin in outputs):
            gates.append((cell, inputs, outputs[0]))
    flop = None
    for cell in layout.order:
        master = layout.cells[cell][0]
        if not SPARE_NAME.match(cell) and {"CLK", "D"} <= set(masters[master]["pins"]) \
                and layout.pin_net.get((cell, "D")):
            flop = cell
            break
    # Gates of a master that both island kinds hold come first. Using one of
    # them leaves the other kind's islands in reach, so the copy fails on the
    # planted pin alone, where a master of one kind could also break the reach.
    holders = Counter(layout.cells[cell][0] for cell, _, _ in gates)
    gates.sort(key=lambda gate: (-holders[layout.cells[gate[0]][0]], gate[0]))
    wide = [gate for gate in gates if len(gate[1]) > 1]
    if not gates or not wide or flop is None:
        lib.fail(f"{def_file}: no free spare gate or no functional flip-flop found")
    signal_net = layout.pin_net[(flop, "D")]

    # Input on a signal net, output open
    cell, inputs, output = gates[0]
    tie_net = layout.pin_net[(cell, inputs[0])]
    cases = [(f"{cell}/{inputs[0]} moved from {tie_net} to {signal_net}, {output} left open",
              {tie_net: [(cell, inputs[0])]}, {signal_net: [(cell, inputs[0])]},
              output_fault(cell, output, None))]

    # Output loaded, one input open and the others on ties
    cell, inputs, output = wide[0]
    tie_net = layout.pin_net[(cell, inputs[0])]
    new_net = f"{cell}_{output}"
    cases.append((f"{flop}/D moved from {signal_net} to a new net {new_net} from "
                  f"{cell}/{output}, {cell}/{inputs[0]} taken off {tie_net}",
                  {tie_net: [(cell, inputs[0])], signal_net: [(flop, "D")]},
                  {new_net: [(cell, output), (flop, "D")]},
                  input_fault(cell, inputs[0], None)))

    rejected = []
    for number, (title, removals, additions, expected) in enumerate(cases, 2):
        copy = out / f"bad_{number - 1}"
        bad = copy / f"{level}_final.def"
        bad.parent.mkdir(parents=True, exist_ok=True)
        edited_def(layout, def_file, bad, removals, additions)
        print(f"\nself-test, part {number}: {title}")
        bad_items, bad_faults = check_level(level, bad, max_reach, max_share, copy, " (self-test copy)")
        bad_failures = {name for name, passed in bad_items.items() if not passed}
        new_faults = set(bad_faults[USED_ITEM]) - set(given_faults[USED_ITEM])
        alone = bad_failures == given_failures | {USED_ITEM} and new_faults == {expected} \
            and all(set(bad_faults[name]) == set(given_faults[name])
                    for name in bad_items if name != USED_ITEM)
        print(f"spares {level} self-test {number - 1}: the copy was "
              f"{'rejected' if alone else 'NOT rejected'} on {expected} alone "
              f"({len(bad_failures)} failing items against {len(given_failures)} in the layout as given)")
        rejected.append(alone)
    return all(rejected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--max-reach", type=float, required=True, metavar="UM",
                        help="largest distance from a row point to a spare of each kind")
    parser.add_argument("--max-share", type=float, required=True, metavar="PERCENT",
                        help="largest share of the placed cells that the spares may take")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="DEF to check (default: final.def of the level's layout)")
    parser.add_argument("--out", type=Path, default=lib.BUILD / "checks" / "spares")
    parser.add_argument("--selftest", action="store_true",
                        help="also run on two copies with a half connected spare, "
                             "each of which must fail on that spare alone")
    args = parser.parse_args()
    def_file = args.def_file or lib.LAYOUT[args.level] / "final.def"
    if args.selftest:
        lib.main("spares", lambda: selftest(args.level, def_file, args.max_reach,
                                            args.max_share, args.out / "selftest" / args.level))
    else:
        lib.main("spares", lambda: all(check_level(args.level, def_file, args.max_reach,
                                                   args.max_share, args.out)[0].values()))


if __name__ == "__main__":
    main()
