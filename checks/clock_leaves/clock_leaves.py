#!/usr/bin/env python3
# ===========================================================================
# clock_leaves.py: a free load on every clock-tree leaf
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

LEVELS      = ["dvc_branch", "dvc_top"]
CELL_TIMING = lib.CELL_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_TIMING = lib.KIT / "sg13g2_sram" / "lib" / f"{lib.SRAM}_typ_1p20V_25C.lib"
SPARE_NAME  = re.compile(r"^spare_\d{2}_")
LISTED      = 12

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
LIBERTY_VALUE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*$')


# ---------------------------------------------------------------------------
# Inputs of a level
# ---------------------------------------------------------------------------

def level_inputs(level):
    """Macro LEFs and typical Liberty files of the masters that a level
    places. The technology LEF holds no macro and is not read."""
    flow_home = os.environ.get("FLOW_HOME", "").strip()
    if not flow_home:
        lib.fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    if level == "dvc_branch":
        return ([platform / "sg13g2_stdcell.lef", platform / f"{lib.SRAM}.lef"],
                [CELL_TIMING, SRAM_TIMING])
    views = lib.VIEWS["dvc_branch"]
    return ([platform / "sg13g2_stdcell.lef", views / "dvc_branch.lef"],
            [CELL_TIMING, views / "dvc_branch_typ.lib"])


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lefs(paths):
    """Direction of every pin of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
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
                macro, pin = words[1], None
                masters[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro][pin] = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[macro][pin] = words[1]
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                macro = None
    if not masters:
        lib.fail(f"no LEF macro read from {', '.join(map(str, paths))}")
    return masters


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    """Clock pins, output functions and clock gate pins of every cell, and
    the default fanout limit of the first library."""
    cells = {}
    limit = None
    for path in paths:
        stack = []
        comment = False
        header = ""
        for line in lib.require(path).open():
            text, comment = strip_comments(line, comment)
            for part in re.split(r"([{}])", text):
                if part == "{":
                    group = LIBERTY_GROUP.match(header.split(";")[-1])
                    stack.append((group[1], group[2]) if group else ("", ""))
                    header = ""
                elif part == "}":
                    if not stack:
                        lib.fail(f"{path}: unbalanced braces")
                    stack.pop()
                    header = ""
                else:
                    header += part
                    for statement in part.split(";"):
                        found = LIBERTY_VALUE.match(statement)
                        if found:
                            limit = take_value(cells, stack, found[1], found[2], limit)
        if stack:
            lib.fail(f"{path}: unbalanced braces")
    if limit is None:
        lib.fail(f"{paths[0]}: no default_max_fanout")
    return cells, limit


def strip_comments(line, comment):
    text = ""
    while True:
        if comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line, comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text, line, comment = text + line[:start], line[start + 2:], True


def take_value(cells, stack, name, value, limit):
    kinds = [kind for kind, _ in stack]
    if kinds == ["library"] and name == "default_max_fanout" and limit is None:
        return int(float(value))
    if "cell" not in kinds or kinds[-1] != "pin":
        return limit
    cell = cells.setdefault(stack[kinds.index("cell")][1],
                            {"clock_pins": set(), "functions": {}, "inputs": set(),
                             "gate_in": None, "gate_out": None})
    pin = stack[-1][1]
    flag = value.lower() == "true"
    if name == "clock" and flag:
        cell["clock_pins"].add(pin)
    elif name == "clock_gate_clock_pin" and flag:
        cell["gate_in"] = pin
    elif name == "clock_gate_out_pin" and flag:
        cell["gate_out"] = pin
    elif name == "function":
        cell["functions"][pin] = value.replace(" ", "")
    elif name == "direction" and value == "input":
        cell["inputs"].add(pin)
    return limit


def passing_pins(cell):
    """Input and output of a buffer or inverter, or clock input and output
    of a clock gate; None for every other cell."""
    if cell is None:
        return None
    if cell["gate_in"] and cell["gate_out"]:
        return cell["gate_in"], cell["gate_out"]
    if len(cell["inputs"]) == 1 and len(cell["functions"]) == 1:
        source = next(iter(cell["inputs"]))
        output, function = next(iter(cell["functions"].items()))
        if re.sub(r"[()]", "", function) in (source, f"!{source}", f"{source}'"):
            return source, output
    return None


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Design:
    """Components, ports and net connections of one level's DEF, with the
    use of each net. Wiring is skipped."""

    def __init__(self, def_file):
        self.path = lib.require(def_file)
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.use = {}
        declared = {}
        section = None
        statement = []
        net = None
        heading = False
        for number, line in enumerate(self.path.open(), 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement or net:
                    lib.fail(f"{self.path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Nets
            if section == "NETS":
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        lib.fail(f"{self.path}:{number}: net not understood: {line.strip()}")
                    net, heading = words[1], True
                    self.nets[net] = []
                    words = words[2:]
                if heading:
                    heading = self.connections(net, words, number)
                for index in range(len(words) - 2):
                    if words[index] == "+" and words[index + 1] == "USE":
                        self.use[net] = words[index + 2]
                if words and words[-1] == ";":
                    net = None
                continue

            # Components and ports
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                lib.fail(f"{self.path}:{number}: {section} statement not understood: "
                         f"{' '.join(statement[:6])}")
            if section == "COMPONENTS":
                self.cells[statement[1]] = statement[2]
            elif "DIRECTION" in statement[:-1]:
                self.ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
            else:
                lib.fail(f"{self.path}:{number}: pin {statement[1]} has no direction")
            statement = []

        for section, found in (("COMPONENTS", self.cells), ("PINS", self.ports),
                               ("NETS", self.nets)):
            if section not in declared:
                lib.fail(f"{self.path}: no {section} section")
            if len(found) != declared[section]:
                lib.fail(f"{self.path}: {len(found)} {section} read, {declared[section]} declared")
        self.pin_net = {pair: net for net, pairs in self.nets.items() for pair in pairs}

    def connections(self, net, words, number):
        """Adds the ( instance pin ) pairs of a net's head; returns whether
        the head goes on to the next line."""
        index = 0
        while index < len(words):
            if words[index] in ("+", ";"):
                return False
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                self.nets[net].append((words[index + 1], words[index + 2]))
                index += 4
            else:
                lib.fail(f"{self.path}:{number}: connection of {net} not understood: "
                         f"{' '.join(words[index:index + 5])}")
        return True


# ---------------------------------------------------------------------------
# Clock trees and leaves
# ---------------------------------------------------------------------------

class Trees:
    """Clock tree nets of a design, their roots and leaves, and the clock
    pins on tie nets."""

    def __init__(self, design, masters, cells, limit):
        self.design = design
        self.masters = masters
        self.cells = cells
        self.split = {}
        missing = sorted({master for master in design.cells.values() if master not in masters})
        if missing:
            lib.fail(f"{design.path}: masters not in the LEF files: {', '.join(missing[:5])}")
        missing = sorted({design.cells[inst] for pairs in design.nets.values()
                          for inst, _ in pairs if inst != "PIN"} - set(cells))
        if missing:
            lib.fail(f"{design.path}: connected masters not in the Liberty files: "
                     f"{', '.join(missing[:5])}")

        # Marked nets, and port nets that reach a clock pin
        self.marked = {net for net, use in design.use.items() if use == "CLOCK"}
        touched = {net for net, pairs in design.nets.items()
                   if any(self.is_clock_pin(*pair) for pair in pairs)}
        self.nets = set(self.marked)
        for net in touched:
            if any(inst == "PIN" for inst, _ in self.roles(net)[0]):
                self.nets.add(net)

        # Nets behind buffers, inverters and clock gates
        queue = sorted(self.nets)
        while queue:
            for inst, pin in self.roles(queue.pop())[1]:
                passing = self.passing(inst)
                following = design.pin_net.get((inst, passing[1])) if passing and \
                    passing[0] == pin else None
                if following and following not in self.nets:
                    self.nets.add(following)
                    queue.append(following)

        # Roots are the tree nets that no buffer or gate of the tree drives
        self.roots = []
        for net in sorted(self.nets):
            fed = False
            for inst, pin in self.roles(net)[0]:
                passing = self.passing(inst)
                if passing and passing[1] == pin:
                    fed = design.pin_net.get((inst, passing[0])) in self.nets
            if not fed:
                self.roots.append(net)

        # Leaves, nets off the trees and tied clock pins
        self.leaves = {}
        self.off_tree = set()
        self.tied = {}
        for net in sorted(touched | self.nets):
            drivers, loads = self.roles(net)
            clock_loads = sum(self.is_clock_pin(*pair) for pair in loads)
            if not clock_loads:
                continue
            if len(drivers) != 1:
                lib.fail(f"{design.path}: clock net {net} has {len(drivers)} drivers")
            inst, pin = drivers[0]
            master = "port" if inst == "PIN" else design.cells[inst]
            if net not in self.nets:
                if cells.get(master, {}).get("functions", {}).get(pin) in ("0", "1"):
                    self.tied[net] = clock_loads
                    continue
                self.off_tree.add(net)
            self.leaves[net] = {
                "driver": f"port {pin}" if inst == "PIN" else f"{inst}/{pin}",
                "master": master, "loads": len(loads), "clock_loads": clock_loads,
                "free": limit - len(loads),
                "kinds": Counter("port" if load == "PIN" else design.cells[load]
                                 for load, _ in loads)}

    def is_clock_pin(self, inst, pin):
        return inst != "PIN" and pin in self.cells.get(self.design.cells[inst], {}).get(
            "clock_pins", ())

    def passing(self, inst):
        return None if inst == "PIN" else passing_pins(self.cells.get(self.design.cells[inst]))

    def roles(self, net):
        """Drivers and loads of a net, from the port and LEF pin directions."""
        if net not in self.split:
            drivers, loads = [], []
            for inst, pin in self.design.nets[net]:
                if inst == "PIN":
                    direction = self.design.ports.get(pin)
                    driving = direction == "INPUT"
                else:
                    direction = self.masters[self.design.cells[inst]].get(pin)
                    driving = direction == "OUTPUT"
                if direction is None:
                    lib.fail(f"{self.design.path}: no direction for {inst} {pin} on {net}")
                (drivers if driving else loads).append((inst, pin))
            self.split[net] = (drivers, loads)
        return self.split[net]


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check_level(level, def_file, out, label=""):
    out.mkdir(parents=True, exist_ok=True)
    lefs, timing = level_inputs(level)
    cells, limit = read_liberty(timing)
    design = Design(def_file)
    trees = Trees(design, read_lefs(lefs), cells, limit)
    leaves = trees.leaves
    if not leaves:
        lib.fail(f"{def_file}: no clock leaf found")
    full = {net for net, leaf in leaves.items() if leaf["free"] < 1}
    fullest = sorted(leaves, key=lambda net: (-leaves[net]["loads"], net))

    # Work report
    report = out / f"{level}.txt"
    with report.open("w") as stream:
        stream.write(f"# Clock leaves of {level}, {def_file}, fanout limit {limit}\n")
        stream.write(f"{'leaf':<44}{'driver':<52}{'master':<18}{'loads':>6}{'clock':>6}"
                     f"{'free':>5}  tree\n")
        for net in fullest:
            leaf = leaves[net]
            stream.write(f"{net:<44}{leaf['driver']:<52}{leaf['master']:<18}{leaf['loads']:>6}"
                         f"{leaf['clock_loads']:>6}{leaf['free']:>5}  "
                         f"{'off' if net in trees.off_tree else 'on'}\n")
        for net, count in sorted(trees.tied.items()):
            stream.write(f"tied clock pins: {net} {count}\n")

    # Console
    roots = ", ".join(trees.roots[:LISTED])
    if len(trees.roots) > LISTED:
        roots += f" and {len(trees.roots) - LISTED} more"
    print(f"clock leaves of {level}{label}, {def_file}")
    print(f"  fanout limit: {limit}, default_max_fanout of {CELL_TIMING.name}")
    print(f"  clock tree nets: {len(trees.nets):,}, {len(trees.marked):,} of them marked USE CLOCK")
    print(f"  roots: {roots}")
    print(f"  leaves: {len(leaves):,}, with {sum(leaf['clock_loads'] for leaf in leaves.values()):,} "
          f"clock pins among {sum(leaf['loads'] for leaf in leaves.values()):,} loads")
    if trees.off_tree:
        print(f"  leaves off the traced trees: {len(trees.off_tree)} "
              f"({', '.join(sorted(trees.off_tree)[:LISTED])})")
    print(f"  clock pins on tie nets, not judged: {sum(trees.tied.values())} "
          f"on {len(trees.tied)} nets")
    histogram = Counter(leaf["loads"] for leaf in leaves.values())
    print(f"  {'loads':>5}{'free':>6}{'leaves':>8}")
    for loads in sorted(histogram):
        print(f"  {loads:>5}{limit - loads:>6}{histogram[loads]:>8}"
              + ("  FAIL" if limit - loads < 1 else ""))
    print(f"  {'fullest leaves':<40}{'driver':<18}{'loads':>6}{'free':>5}  loads by master")
    for net in fullest[:max(LISTED, len(full))]:
        leaf = leaves[net]
        kinds = ", ".join(f"{master} {count}" for master, count in sorted(leaf["kinds"].items()))
        print(f"  {net:<40}{leaf['master']:<18}{leaf['loads']:>6}{leaf['free']:>5}  {kinds}")
    print(f"  every leaf in {report}")
    print(f"clock_leaves{label}: {len(leaves) - len(full)} passed, {len(full)} failed")
    return leaves, full, design, trees, limit


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def moved_def(source, bad, moves):
    """Writes a copy of the DEF with pins moved from one net to another.
    moves maps (instance, pin) to (old net, new net)."""
    removals, additions = {}, {}
    for pair, (old, new) in moves.items():
        removals.setdefault(old, []).append(pair)
        additions.setdefault(new, []).append(pair)
    done = Counter()
    net = None
    heading = False
    section = None
    with lib.require(source).open() as given, bad.open("w") as stream:
        for line in given:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and words:
                if net is None and words[0] == "-":
                    net, heading = words[1], True
                    for cell, pin in additions.get(net, []):
                        line, count = re.subn(r"^(\s*-\s+\S+)", lambda head: f"{head[1]} ( {cell} {pin} )",
                                              line, count=1)
                        done["added"] += count
                if heading:
                    for cell, pin in removals.get(net, []):
                        pattern = rf"\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)[ \t]*"
                        line, count = re.subn(pattern, "", line)
                        done["removed"] += count
                    if "+" in words or any(word.startswith(";") for word in words):
                        heading = False
                if line.rstrip().endswith(";"):
                    net = None
            stream.write(line)
    if done != Counter({"added": len(moves), "removed": len(moves)}):
        lib.fail(f"{source}: copy not edited as planned ({dict(done)} of {len(moves)} moves)")


def selftest(level, def_file, out):
    print("self-test, part 1: the layout as given")
    leaves, full, design, trees, limit = check_level(level, def_file, out / "given", " (as given)")

    # The fullest leaf with room is filled from tied spare flip-flop clock pins
    open_leaves = [net for net in leaves if leaves[net]["free"] >= 1]
    if not open_leaves:
        lib.fail(f"{def_file}: no leaf with a free load to fill")
    target = min(open_leaves, key=lambda net: (-leaves[net]["loads"], net))
    needed = leaves[target]["free"]
    spares = sorted((inst, pin) for net in trees.tied for inst, pin in design.nets[net]
                    if SPARE_NAME.match(inst) and trees.is_clock_pin(inst, pin))
    if len(spares) < needed:
        lib.fail(f"{def_file}: {len(spares)} tied spare clock pins for {needed} free loads")
    moves = {pair: (design.pin_net[pair], target) for pair in spares[:needed]}

    copy = out / "bad" / f"{level}_final.def"
    copy.parent.mkdir(parents=True, exist_ok=True)
    moved_def(def_file, copy, moves)
    print(f"\nself-test, part 2: {target} ({leaves[target]['loads']} loads) filled with "
          + ", ".join(f"{inst}/{pin}" for inst, pin in moves))
    bad_leaves, bad_full, _, _, _ = check_level(level, copy, out / "bad", " (self-test copy)")

    # Only the filled leaf may change
    changed = {net for net in set(leaves) | set(bad_leaves)
               if leaves.get(net, {}).get("loads") != bad_leaves.get(net, {}).get("loads")}
    rejected = bad_full == full | {target} and changed == {target} \
        and bad_leaves[target]["loads"] == limit
    print(f"\nlayout as given: {len(full)} of {len(leaves)} leaves full, "
          f"so the check {'fails' if full else 'passes'} on it")
    print(f"self-test copy: {len(bad_full)} of {len(bad_leaves)} leaves full, "
          f"{len(changed)} leaf changed")
    print(f"clock_leaves {level} self-test: the copy was "
          f"{'rejected' if rejected else 'NOT rejected'} on {target} alone")
    print(f"clock_leaves self-test: {int(rejected)} passed, {int(not rejected)} failed")
    return rejected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="DEF to check (default: final.def of the level's layout)")
    parser.add_argument("--out", type=Path, default=lib.BUILD / "checks" / "clock_leaves")
    parser.add_argument("--selftest", action="store_true",
                        help="also run on a copy with the fullest open leaf filled "
                             "by spare clock pins, which must fail on that leaf alone")
    args = parser.parse_args()
    def_file = args.def_file or lib.LAYOUT[args.level] / "final.def"
    if args.selftest:
        lib.main("clock_leaves", lambda: selftest(args.level, def_file,
                                                  args.out / "selftest" / args.level))
    else:
        lib.main("clock_leaves", lambda: not check_level(args.level, def_file, args.out)[1])


if __name__ == "__main__":
    main()
