# ===========================================================================
# splice_def.py: take changed nets' wiring into a patched DEF
# ===========================================================================

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="patched DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the held route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    head, base, order, tail = net_entries(args.base)
    _, routed, _, _ = net_entries(args.routed)

    for name in changed:
        if name not in base:
            sys.exit(f"changed net {name} is not in {args.base}")
        if name not in routed:
            sys.exit(f"changed net {name} is not in {args.routed}")
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"changed net {name} has no wiring in {args.routed}")
        if any("ROUTED" in line for line in base[name]):
            sys.exit(f"changed net {name} still has wiring in {args.base}")
        # The connections must agree, so only the wiring is taken over.
        pins = lambda lines: "".join(lines).split("+")[0].split()
        if pins(base[name]) != pins(routed[name]):
            sys.exit(f"changed net {name} has other pins in {args.routed}")
        base[name] = routed[name]

    with open(args.out, "w") as file:
        file.writelines(head)
        for name in order:
            file.writelines(base[name])
        file.writelines(tail)
    print(f"spliced {len(changed)} nets into {args.out}")


if __name__ == "__main__":
    main()
