#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py: changed registers and their new fan-in cones
# ===========================================================================
"""Compare two synthesized netlists of one level and write the patch that
carries the new logic into a routed database.

A register is changed when its inputs differ between the netlists over a
set of random states of the registers, macro outputs and ports. The patch
holds the new netlist's fan-in cones of the changed registers, with their
inputs named by register, macro pin or port, so that they can be joined to
the routed database, whose gate and net names differ.
"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)


# ---------------------------------------------------------------------------
# Liberty and LEF
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
        elif cell is not None and re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text):
            cell.sequential = True
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
        if cell is not None and pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                if match.group(1) == "input":
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cell.outputs[pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    return cells


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, text, "eval")


# ---------------------------------------------------------------------------
# Gate-level Verilog
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.widths = {}
        self.read(path, top)

    def read(self, path, top):
        tokens = tokens_of(Path(path).read_text())
        position = 0
        inside = False
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                inside = tokens[position + 1] == top
                position = tokens.index(";", position) + 1
                continue
            if not inside:
                position += 1
                continue
            if token == "endmodule":
                inside = False
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                low, high = 0, 0
                if words and words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    words = words[5:]
                for name in (w for w in words if w != ","):
                    name = self.name(name)
                    self.widths[name] = (high, low)
                    if token != "wire":
                        self.ports[name] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.signal(tokens[position + 1:equal])
                right = self.signal(tokens[equal + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
            else:
                master = token
                name = self.name(tokens[position + 1])
                end = tokens.index(";", position)
                pins = {}
                cursor = position + 3
                while cursor < end - 1:
                    if tokens[cursor] == ".":
                        pin = tokens[cursor + 1]
                        close = cursor + 3
                        level = 1
                        while level:
                            level += {"(": 1, ")": -1}.get(tokens[close], 0)
                            close += 1
                        bits = self.signal(tokens[cursor + 3:close - 1])
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                        cursor = close
                    else:
                        cursor += 1
                self.instances[name] = (master, pins)
                position = end + 1

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def signal(self, words):
        words = [w for w in words if w not in ("{", "}")]
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if re.match(r"\d+'b", word):
                bits.extend(f"const:{c}" for c in word.split("'b")[1].replace("_", ""))
                index += 1
                continue
            name = self.name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == "]":
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
                else:
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{b}]" for b in range(high, low + step, step))
                    index += 6
                continue
            if name in self.widths and self.widths[name] != (0, 0):
                high, low = self.widths[name]
                bits.extend(f"{name}[{b}]" for b in range(high, low - 1, -1))
            else:
                bits.append(name)
            index += 1
        return bits


# ---------------------------------------------------------------------------
# Drivers and random evaluation
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells, macros, width, seed_values):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = seed_values
        self.width = width
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            if master in cells:
                cell = cells[master]
                if cell.sequential:
                    self.registers[name] = master
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        self.driver[self.resolve(net)] = (name, pin)
            elif master in macros:
                for pin, net in pins.items():
                    direction = macros[master].get(pin, macros[master].get(pin.split("[")[0]))
                    if direction == "output":
                        self.driver[self.resolve(net)] = (name, pin)
            else:
                raise SystemExit(f"eco_cones: no Liberty or LEF view of {master}")
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def boundary(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.width)
        return self.values[key]

    def source_of(self, net):
        """What a net starts from: ('cell', inst, pin) for logic, else a boundary key."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net not in self.driver:
            if net.split("[")[0] in self.netlist.ports:
                return ("port", net)
            return ("undriven", net)
        inst, pin = self.driver[net]
        master = self.netlist.instances[inst][0]
        if master in self.cells and not self.cells[master].sequential \
                and self.cells[master].outputs.get(pin) is not None:
            return ("cell", inst, pin)
        return ("register", inst, pin)

    def value(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        source = self.source_of(net)
        if source[0] == "const":
            result = self.mask if source[1] == "1" else 0
        elif source[0] in ("port", "undriven"):
            result = self.boundary(f"{source[0]}:{source[1]}")
        elif source[0] == "register":
            inst, pin = source[1], source[2]
            state = self.boundary(f"register:{inst}")
            result = (~state & self.mask) if pin.endswith("N") else state
            if self.netlist.instances[inst][0] not in self.cells:
                result = self.boundary(f"macro:{inst}/{pin}")
        else:
            inst, pin = source[1], source[2]
            master, pins = self.netlist.instances[inst]
            function = self.cells[master].outputs[pin]
            env = {"MASK": self.mask}
            for name in self.cells[master].inputs:
                env[name] = self.value(pins[name]) if name in pins else 0
            result = eval(python_function(function), {}, env) & self.mask
        self.memo[net] = result
        return result

    def register_inputs(self, inst):
        master, pins = self.netlist.instances[inst]
        return {pin: self.value(net) for pin, net in pins.items()
                if pin in self.cells[master].inputs}


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the start database's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views of the macros")
    parser.add_argument("--out", required=True, help="patch, a Tcl file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=262144)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.liberty)
    macros = read_lef_directions(args.lef)
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    shared = {}
    old_design = Design(old, cells, macros, args.vectors, shared)
    new_design = Design(new, cells, macros, args.vectors, shared)

    old_registers = set(old_design.registers)
    new_registers = set(new_design.registers)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)

    # Registers whose inputs differ
    changed = []
    for name in sorted(old_registers & new_registers):
        if old_design.registers[name] != new_design.registers[name]:
            changed.append(name)
            continue
        before = old_design.register_inputs(name)
        after = new_design.register_inputs(name)
        differing = [pin for pin in after if before.get(pin) != after[pin]]
        if differing:
            if any(pin not in ("D",) for pin in differing):
                raise SystemExit(f"eco_cones: {name} changes on {differing}, only D is patched")
            changed.append(name)

    # Registers whose old cone reads a removed register are patched too,
    # since that cone loses its input with the register.
    removed_set = set(removed)
    reads_removed = {}

    def reads(net):
        net = old_design.resolve(net)
        if net in reads_removed:
            return reads_removed[net]
        reads_removed[net] = False
        source = old_design.source_of(net)
        result = False
        if source[0] == "register":
            result = source[1] in removed_set
        elif source[0] == "cell":
            master, pins = old.instances[source[1]]
            result = any(reads(pins[pin]) for pin in cells[master].inputs if pin in pins)
        reads_removed[net] = result
        return result

    structural = []
    for name in sorted(old_registers & new_registers):
        if name not in changed and reads(old.instances[name][1]["D"]):
            structural.append(name)
    changed = sorted(changed + structural)

    # Fan-in cones in the new netlist
    cone = {}
    boundary = {}

    def walk(net):
        source = new_design.source_of(net)
        if source[0] == "cell":
            inst = source[1]
            if inst in cone:
                return
            master, pins = new.instances[inst]
            cone[inst] = master
            for pin in cells[master].inputs:
                if pin in pins:
                    walk(pins[pin])
        elif source[0] == "register":
            boundary[new_design.resolve(net)] = source
        elif source[0] == "undriven":
            raise SystemExit(f"eco_cones: {source[1]} has no driver")
        else:
            boundary[new_design.resolve(net)] = source

    for name in changed + added:
        walk(new.instances[name][1]["D"])

    def reference(net):
        net = new_design.resolve(net)
        if net in boundary:
            source = boundary[net]
            if source[0] == "register":
                return f"pin {tcl_word(source[1])} {source[2]}"
            if source[0] == "port":
                return f"port {tcl_word(source[1])}"
            return f"const {source[1]}"
        return f"new {tcl_word(net)}"

    lines = ["# Patch written by flow/lib/eco_cones.py", ""]
    lines.append("set eco_removed {")
    lines.extend(f"  {tcl_word(name)}" for name in removed)
    lines.append("}")
    # An added register takes D from its cone. Its clock and reset come from
    # the nets of a register beside it on the same net in the new netlist,
    # so that it hangs on a leaf of the built clock and reset trees.
    added_set = set(added)
    on_net = {}
    for name in new_registers - added_set:
        for pin, net in new.instances[name][1].items():
            on_net.setdefault((pin, new_design.resolve(net)), []).append(name)

    def prefix_length(first, second):
        length = 0
        while length < min(len(first), len(second)) and first[length] == second[length]:
            length += 1
        return length

    lines.append("set eco_added {")
    for name in added:
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin not in cells[master].inputs:
                continue
            if pin == "D":
                connections.append(f"{pin} {{{reference(net)}}}")
                continue
            siblings = on_net.get((pin, new_design.resolve(net)), [])
            if not siblings:
                raise SystemExit(f"eco_cones: no register beside {name} shares its {pin} net")
            siblings = sorted(siblings, key=lambda other: (-prefix_length(other, name), other))[:400]
            connections.append(f"{pin} {{like {{{' '.join(tcl_word(other) for other in siblings)}}}}}")
        lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed:
        master, pins = new.instances[name]
        lines.append(f"  {{{tcl_word(name)} D {{{reference(pins['D'])}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for inst in sorted(cone):
        master, pins = new.instances[inst]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(inst)} {master} {{{connections}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [
        f"old netlist       {args.old}",
        f"new netlist       {args.new}",
        f"random states     {args.vectors}",
        f"registers         {len(old_registers)} before, {len(new_registers)} after",
        f"changed           {len(changed)}, {len(structural)} of them for a removed input",
        f"removed           {len(removed)}",
        f"added             {len(added)}",
        f"cone cells        {len(cone)}",
        f"cone inputs       {len(boundary)}",
        "",
    ]
    report += [f"changed  {name}" + ("  (reads a removed register)" if name in structural else "")
               for name in changed]
    report += [f"removed  {name}" for name in removed]
    report += [f"added    {name}" for name in added]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:9]))


if __name__ == "__main__":
    main()
