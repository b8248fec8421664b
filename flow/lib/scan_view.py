#!/usr/bin/env python3
# ===========================================================================
# scan_view.py: scan chain description checked against the netlist
# ===========================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
SCAN_DATA = "SCD"
SCAN_OUTPUT = "Q"

# Cells that the flow may put on a chain between two flip-flops, with their
# input and output pins and whether they invert
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class ScanError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port bit -> direction
        self.port_bits = {}    # port -> its bits, MSB first
        self.ranges = {}       # bus net -> (msb, lsb)
        self.cells = {}        # instance -> cell
        self.pins = {}         # instance -> {pin bit: net}
        self.loads = {}        # net -> [(instance, pin bit)]
        self.outputs = {}      # net -> output port bits on it
        self.alias = {}        # net -> net it is assigned from

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokenize(text):
        if token == ("name", "endmodule"):
            yield [token]
            statement = []
        elif token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def expression_bits(module, tokens):
    """Net bits of a connection, MSB first; None stands for a constant bit."""
    if not tokens:
        return []
    if tokens[0] == ("symbol", "{"):
        bits, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == ("symbol", "{"):
                depth += 1
            elif token == ("symbol", "}"):
                depth -= 1
            if token == ("symbol", ",") and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(module, part)
    if tokens[0][0] == "constant":
        width = int(tokens[0][1].split("'")[0])
        return [None] * width
    name = tokens[0][1]
    values = [token[1] for token in tokens[1:] if token[0] == "number"]
    if len(values) == 1:
        return [f"{name}[{values[0]}]"]
    if len(values) == 2:
        msb, lsb = int(values[0]), int(values[1])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return module.bits(name)


def read_netlist(path, blocks):
    """Modules of a flat netlist by name; block ports widths come from blocks."""
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise ScanError(f"{path}: statement outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            values = [int(token[1]) for token in statement if token[0] == "number"]
            names = [token[1] for token in statement[1:] if token[0] == "name"]
            for name in names:
                if len(values) == 2:
                    module.ranges[name] = tuple(values)
                if keyword != "wire":
                    module.port_bits[name] = module.bits(name)
                    for bit in module.port_bits[name]:
                        module.ports[bit] = keyword
        elif keyword == "assign":
            split = statement.index(("symbol", "="))
            targets = expression_bits(module, statement[1:split])
            sources = expression_bits(module, statement[split + 1:])
            for target, source in zip(targets, sources):
                if source is not None:
                    module.alias[target] = source
        else:
            read_instance(module, statement, blocks)
    return modules


def read_instance(module, statement, blocks):
    cell, name = statement[0][1], statement[1][1]
    if statement[2] != ("symbol", "("):
        raise ScanError(f"instance {name} of {cell} is not understood")
    module.cells[name] = cell
    pins = module.pins.setdefault(name, {})
    tokens = statement[3:-1]
    index = 0
    while index < len(tokens):
        if tokens[index] != ("symbol", "."):
            index += 1
            continue
        pin = tokens[index + 1][1]
        depth, end = 0, index + 2
        while True:
            if tokens[end] == ("symbol", "("):
                depth += 1
            elif tokens[end] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        bits = expression_bits(module, tokens[index + 3:end])
        if cell in blocks:
            pin_bits = blocks[cell].port_bits.get(pin)
            if pin_bits is None or len(pin_bits) != len(bits):
                raise ScanError(f"{name}.{pin} does not match the ports of {cell}")
        elif len(bits) == 1:
            pin_bits = [pin]
        else:
            pin_bits = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
        for pin_bit, net in zip(pin_bits, bits):
            if net is not None:
                pins[pin_bit] = net
        index = end + 1


def index_loads(module):
    for instance, pins in module.pins.items():
        for pin, net in pins.items():
            module.loads.setdefault(module.net(net), []).append((instance, pin))
    for bit, direction in module.ports.items():
        if direction == "output":
            module.outputs.setdefault(module.net(bit), []).append(bit)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def pass_cell(cell):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


def scan_sinks(module, net, blocks):
    """Scan inputs that a net reaches through buffers and inverters."""
    sinks, seen, queue = [], set(), [(module.net(net), 0)]
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.outputs.get(net, []):
            if port.startswith("scan_out"):
                sinks.append(("port", port, None, inversions))
        for instance, pin in module.loads.get(net, []):
            cell = module.cells[instance]
            passing = pass_cell(cell)
            if SCAN_FLOP.match(cell) and pin == SCAN_DATA:
                sinks.append(("flop", instance, None, inversions))
            elif cell in blocks and pin.startswith("scan_in"):
                sinks.append(("block", instance, pin, inversions))
            elif passing and pin == passing[0]:
                output = module.pins[instance].get(passing[1])
                if output is not None:
                    queue.append((module.net(output), inversions + passing[2]))
    return sinks


def trace_chain(module, port, blocks, prefix=""):
    """Flip-flops from a scan input port to the scan output port it reaches."""
    flops, seen, net = [], set(), port
    while True:
        sinks = scan_sinks(module, net, blocks)
        if len(sinks) != 1:
            names = ", ".join(sink[1] for sink in sinks) or "nothing"
            raise ScanError(f"{module.name}: {net} reaches {names}, not one scan input")
        kind, name, pin, inversions = sinks[0]
        if inversions % 2:
            raise ScanError(f"{module.name}: the chain inverts on its way to {name}")
        if kind == "port":
            return flops, name
        if kind == "flop":
            if name in seen:
                raise ScanError(f"{module.name}: the chain from {port} loops at {name}")
            seen.add(name)
            flops.append(prefix + name)
            net = module.pins[name].get(SCAN_OUTPUT)
            if net is None:
                raise ScanError(f"{module.name}: {name} has no {SCAN_OUTPUT} net")
        else:
            block = blocks[module.cells[name]]
            inner, out_port = trace_chain(block, pin, blocks, f"{prefix}{name}/")
            flops += inner
            net = module.pins[name].get(out_port)
            if net is None:
                raise ScanError(f"{module.name}: {name}.{out_port} is not connected")
        net = module.net(net)


# ---------------------------------------------------------------------------
# Chain file
# ---------------------------------------------------------------------------

def read_chain_file(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) in (\S+) out (\S+) length (\d+)$", line)
        member = re.match(r"\s+(\d+) +\S+ +(rise|fall) +(\S+)$", line)
        if header:
            chains.append({"in": header.group(2), "out": header.group(3),
                           "length": int(header.group(4)), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(member.group(3).replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: line not understood")
    if not chains:
        raise ScanError(f"{path} holds no chain")
    return chains


def check(args):
    blocks = {}
    for entry in args.block:
        cell, _, path = entry.partition("=")
        modules = read_netlist(path, {})
        if cell not in modules:
            raise ScanError(f"{path} has no module {cell}")
        blocks[cell] = modules[cell]
        index_loads(blocks[cell])

    modules = read_netlist(args.netlist, blocks)
    if args.design not in modules:
        raise ScanError(f"{args.netlist} has no module {args.design}")
    module = modules[args.design]
    index_loads(module)

    chains = read_chain_file(args.chains)
    problems = []
    chained = set()
    print(f"scan chains of {args.design}: {args.chains} against {args.netlist}")
    print(f"  {'chain':>5}  {'in':<12}  {'out':<13}  {'file':>6}  {'netlist':>7}  result")
    for index, chain in enumerate(chains):
        flops, out_port = trace_chain(module, chain["in"], blocks)
        chained.update(flops)
        if out_port != chain["out"]:
            result = f"ends on {out_port}"
        elif chain["length"] != len(chain["flops"]):
            result = f"lists {len(chain['flops'])} flip-flops"
        elif len(flops) != chain["length"]:
            result = "length differs"
        elif flops != chain["flops"]:
            position = next(i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b)
            result = f"order differs at position {position + 1}"
        else:
            result = "agrees"
        if result != "agrees":
            problems.append(f"chain {index}: {result}")
        print(f"  {index:5d}  {chain['in']:<12}  {chain['out']:<13}  {chain['length']:6d}  "
              f"{len(flops):7d}  {result}")

    # Every scan flip-flop of the level is on a chain, but for the spares,
    # whose clock a tie cell holds.
    tie_nets = {net for name, cell in module.cells.items() if cell.startswith("sg13g2_tie")
                for net in module.pins[name].values()}
    spares = sorted(name for name, cell in module.cells.items()
                    if SCAN_FLOP.match(cell) and module.pins[name].get("CLK") in tie_nets)
    chained_spares = [name for name in spares if name in chained]
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flip-flops on a chain, such as {chained_spares[0]}")
    print(f"  spare flip-flops left out: {len(spares)}")
    unchained = sorted(name for name, cell in module.cells.items()
                       if SCAN_FLOP.match(cell) and name not in chained and name not in spares)
    if unchained:
        problems.append(f"{len(unchained)} scan flip-flops on no chain, such as {unchained[0]}")
    return problems


def inverted_flops(args):
    """Chain members that hold their register bit inverted."""
    declared = {}
    for number, line in enumerate(Path(args.polarity).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in ("true", "inverted"):
            raise ScanError(f"{args.polarity}:{number}: line not understood")
        declared[words[0].replace("\\", "")] = words[1] == "inverted"
    members = [flop for chain in read_chain_file(args.chains) for flop in chain["flops"]]
    unknown = sorted(set(declared) - set(members))
    if unknown:
        raise ScanError(f"{args.polarity} names {unknown[0]}, which is on no chain")
    # A register that resets to 1 carries that value in its cell type's name.
    reset_high = re.compile(r"\$_\w*?_[NP][NP]1[NP]?_$")
    return [flop for flop in members
            if declared.get(flop, bool(reset_high.search(flop)))]


def main():
    parser = argparse.ArgumentParser(description="Scan chain description of a level")
    parser.add_argument("chains", help="chain file of the stitch step")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=NETLIST",
                        help="netlist of a hardened block that the chains pass")
    parser.add_argument("--polarity", help="lines of INSTANCE true|inverted from a patch")
    args = parser.parse_args()

    try:
        problems = check(args)
    except (OSError, ScanError) as error:
        print(f"scan_view: ERROR: {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"scan_view: FAIL: {problem}")
        return 1

    shutil.copyfile(args.chains, args.output)
    if args.polarity:
        try:
            inverted = inverted_flops(args)
        except (OSError, ScanError) as error:
            print(f"scan_view: ERROR: {error}")
            return 1
        with open(args.output, "a") as out:
            out.write("# Flip-flops whose Q holds the complement of their register bit: those that\n"
                      "# reset to 1 on a cell that resets to 0, and those that a patch turned\n"
                      f"# inverted {len(inverted)}\n")
            for name in inverted:
                out.write(f"#   {name}\n")
        print(f"scan_view: {len(inverted)} flip-flops hold their bit inverted")
    print(f"scan_view: the chains agree with the netlist, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
