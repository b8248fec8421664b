# ===========================================================================
# splice_def.py: take changed nets' wiring into a patched DEF
# ===========================================================================

import argparse
import re
import sys


def net_entries(path):
    """Lines before NETS, the NETS entries by name in order, lines after."""
    head, entries, order, tail = [], {}, [], []
    section = "head"
    current = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section == "head":
                head.append(line)
                if stripped.startswith("NETS "):
                    section = "nets"
                continue
            if section == "nets":
                if stripped == "END NETS":
                    if current is not None:
                        sys.exit(f"{path}: net {current} has no closing semicolon")
                    tail.append(line)
                    section = "tail"
                    continue
                if current is None:
                    if not stripped.startswith("- "):
                        sys.exit(f"{path}: unexpected line in NETS: {stripped[:60]}")
                    current = stripped.split()[1]
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            tail.append(line)
    if section != "tail":
        sys.exit(f"{path}: no complete NETS section")
    return head, entries, order, tail


def routing(lines):
    """Routing elements of a net entry."""
    text = "".join(lines)
    if "+ ROUTED" not in text:
        return []
    wiring = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return [element.strip() for element in re.split(r"\s+NEW\s+", wiring) if element.strip()]


def element_layers(element):
    """The layer of a routing element and the via it ends on, if any."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    found = {words[0]}
    if words[-1] != ")" and "RECT" not in words:
        found.add(words[-1].split("_")[0])
    return found


def segment(element):
    """Layer and end points of a plain wire element, or None."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    if words[-1] != ")" or "RECT" in words:
        return None
    points = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        else:
            index += 1
    return (words[0], points[0], points[-1]) if len(points) >= 2 else None


def covered(new, old_segments):
    """A new wire that lies wholly on an old wire of its layer adds nothing."""
    if new is None:
        return False
    layer, a, b = new
    for old in old_segments:
        if old is None or old[0] != layer:
            continue
        _, c, d = old
        inside = lambda p: min(c[0], d[0]) <= p[0] <= max(c[0], d[0]) and \
            min(c[1], d[1]) <= p[1] <= max(c[1], d[1])
        if inside(a) and inside(b):
            return True
    return False


def wire_length(elements):
    """Centre-line length of the plain wires among routing elements."""
    total = 0
    for element in elements:
        found = segment(element)
        if found is not None:
            _, a, b = found
            total += abs(a[0] - b[0]) + abs(a[1] - b[1])
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="DEF of the held route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="new wire of each net")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units a micron")
    parser.add_argument("--held", default="Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2",
                        help="layers and vias whose wiring a net keeps")
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    head, base, order, tail = net_entries(args.base)
    _, routed, _, _ = net_entries(args.routed)
    held = set(args.held.split())

    grafted = 0
    lengths = {}
    for name in changed:
        if name not in base:
            sys.exit(f"changed net {name} is not in {args.base}")
        if name not in routed:
            sys.exit(f"changed net {name} is not in {args.routed}")
        old_wiring = routing(base[name])
        new_wiring = routing(routed[name])
        entry_head = "".join(base[name]).split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()

        # A net with wiring on the held layers kept all of it, and its new
        # pins were wired to it, so both go in. Any other net was routed
        # again whole, and its pins must agree.
        added = new_wiring
        if any(element_layers(element) & held for element in old_wiring):
            old_segments = [segment(element) for element in old_wiring]
            added = [element for element in new_wiring if not covered(segment(element), old_segments)]
            elements = old_wiring + added
            grafted += 1
            lengths[name] = ("graft", wire_length(added) / args.units)
        else:
            pins = lambda lines: "".join(lines).split("+")[0].split()
            if pins(base[name]) != pins(routed[name]):
                sys.exit(f"changed net {name} has other pins in {args.routed}")
            if not new_wiring:
                sys.exit(f"changed net {name} has no wiring in {args.routed}")
            elements = new_wiring
            lengths[name] = ("whole", wire_length(added) / args.units)
        base[name] = [entry_head + "\n      + ROUTED " + "\n      NEW ".join(elements) + " ;\n"]

    with open(args.out, "w") as file:
        file.writelines(head)
        for name in order:
            file.writelines(base[name])
        file.writelines(tail)
    print(f"spliced {len(changed)} nets into {args.out}, {grafted} of them onto their held wiring")
    if args.report:
        with open(args.report, "w") as file:
            file.write(f"{'net':<44} {'route':<6} {'new wire um':>11}\n")
            for name in sorted(lengths):
                route, length = lengths[name]
                file.write(f"{name:<44} {route:<6} {length:11.1f}\n")
            longest = max(lengths, key=lambda name: lengths[name][1])
            file.write(f"\nnew wire {sum(length for _, length in lengths.values()):.1f} um, longest "
                       f"{lengths[longest][1]:.1f} um on {longest}\n")


if __name__ == "__main__":
    main()
