#!/usr/bin/env python3
# ===========================================================================
# compare_networks.py: supply networks of two solver decks compared
# ===========================================================================

import argparse
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Values within this relative difference count as the same
TOLERANCE = 1e-5


def read_deck(path):
    resistors = {}
    order = []
    sinks = defaultdict(float)
    sources = set()
    for line in Path(path).open():
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        kind = words[0][0]
        if kind == "R":
            pair = tuple(sorted(words[1:3]))
            ohms = float(words[3].split("=", 1)[1])
            if pair in resistors:
                # Parallel pieces between the same two nodes
                ohms = 1.0 / (1.0 / resistors[pair] + 1.0 / ohms)
            else:
                order.append(pair)
            resistors[pair] = ohms
        elif kind == "I":
            sinks[words[1]] += float(words[4])
        elif kind == "V":
            sources.add(words[1])
    if not resistors:
        sys.exit(f"compare_networks: {path} holds no resistor")
    return {"resistors": resistors, "order": order, "sinks": sinks, "sources": sources}


def layer(node):
    return node.split("_")[1]


def place(node):
    parts = node.split("_")
    return int(parts[2]) / 1000, int(parts[3]) / 1000


def layer_pair(pair):
    return "-".join(sorted({layer(pair[0]), layer(pair[1])}, key=pair_key))


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def pair_key(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def span(pair):
    (x0, y0), (x1, y1) = place(pair[0]), place(pair[1])
    return abs(x1 - x0) + abs(y1 - y0)


def describe(pair, ohms):
    (x0, y0), (x1, y1) = place(pair[0]), place(pair[1])
    return (f"{layer(pair[0])} ({x0:.3f}, {y0:.3f}) to {layer(pair[1])} ({x1:.3f}, {y1:.3f}), "
            f"{span(pair):.2f} um, {ohms:.4g} ohm")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(first, second, names, shown, long_link):
    differences = 0
    a, b = first["resistors"], second["resistors"]
    print(f"{'':<34}{names[0]:>16}{names[1]:>16}")

    # Nodes by layer
    nodes = [Counter(layer(n) for pair in deck for n in pair) for deck in (a, b)]
    node_sets = [{n for pair in deck for n in pair} for deck in (a, b)]
    print("Nodes")
    for name in sorted(set(nodes[0]) | set(nodes[1]), key=pair_key):
        print(f"  {name:<32}{nodes[0][name]:>16,}{nodes[1][name]:>16,}")
    only = [sorted(node_sets[0] - node_sets[1]), sorted(node_sets[1] - node_sets[0])]
    print(f"  {'only here':<32}{len(only[0]):>16,}{len(only[1]):>16,}")
    differences += len(only[0]) + len(only[1])

    # Resistors by layer pair
    pairs = [Counter(layer_pair(p) for p in deck) for deck in (a, b)]
    missing = [[p for p in a if p not in b], [p for p in b if p not in a]]
    missing_by = [Counter(layer_pair(p) for p in group) for group in missing]
    changed = defaultdict(list)
    for pair, ohms in a.items():
        if pair in b and abs(b[pair] - ohms) > TOLERANCE * max(abs(ohms), 1e-12):
            changed[layer_pair(pair)].append(b[pair] / ohms)
    print("Resistors (count, only here)")
    for name in sorted(set(pairs[0]) | set(pairs[1]), key=lambda n: [pair_key(p) for p in n.split("-")]):
        print(f"  {name:<32}{pairs[0][name]:>9,} {missing_by[0][name]:>6,}"
              f"{pairs[1][name]:>9,} {missing_by[1][name]:>6,}")
    differences += len(missing[0]) + len(missing[1])

    # Values of the resistors in both
    print(f"Resistors in both whose value differs (ratio {names[1]} / {names[0]})")
    if not changed:
        print("  none")
    for name, ratios in sorted(changed.items()):
        print(f"  {name:<32}{len(ratios):>9,}  median {statistics.median(ratios):.4g}, "
              f"range {min(ratios):.4g} to {max(ratios):.4g}")
        differences += len(ratios)

    # Order of the resistors
    common = set(a) & set(b)
    order = [[p for p in deck["order"] if p in common] for deck in (first, second)]
    moved = sum(x != y for x, y in zip(*order))
    print(f"Resistors in both listed at another position: {moved:,} of {len(common):,}")

    # Links along the TopMetal1 straps
    for index, group in enumerate(missing):
        links = sorted((p for p in group if layer_pair(p) == "TopMetal1"), key=span, reverse=True)
        if links:
            deck = (a, b)[index]
            print(f"TopMetal1 links only in {names[index]}: {len(links):,}, longest first")
            for pair in links[:shown]:
                print(f"  {describe(pair, deck[pair])}")
    for index, deck in enumerate((a, b)):
        links = sorted((p for p in deck if layer_pair(p) == "TopMetal1" and span(p) > long_link),
                       key=span, reverse=True)
        print(f"TopMetal1 links over {long_link:g} um in {names[index]}: {len(links):,}")
        for pair in links[:shown]:
            print(f"  {describe(pair, deck[pair])}")

    # Other resistors present in one deck alone
    for index, group in enumerate(missing):
        rest = [p for p in group if layer_pair(p) != "TopMetal1"]
        if rest:
            deck = (a, b)[index]
            print(f"Other resistors only in {names[index]}: {len(rest):,}, first {min(shown, len(rest))}")
            for pair in sorted(rest)[:shown]:
                print(f"  {describe(pair, deck[pair])}")
    for index, group in enumerate(only):
        if group:
            print(f"Nodes only in {names[index]}, first {min(shown, len(group))}: {', '.join(group[:shown])}")

    # Loads and sources
    sink_nodes = set(first["sinks"]) | set(second["sinks"])
    load_moved = sum(abs(first["sinks"].get(n, 0.0) - second["sinks"].get(n, 0.0))
                     > TOLERANCE * max(first["sinks"].get(n, 0.0), 1e-15) for n in sink_nodes)
    totals = [sum(deck["sinks"].values()) for deck in (first, second)]
    print(f"{'Load current, A':<34}{totals[0]:>16.6g}{totals[1]:>16.6g}")
    print(f"{'Load nodes that differ':<34}{load_moved:>32,}")
    source_moved = len(first["sources"] ^ second["sources"])
    print(f"{'Source nodes':<34}{len(first['sources']):>16,}{len(second['sources']):>16,}")
    print(f"{'Source nodes in one deck alone':<34}{source_moved:>32,}")
    return differences + load_moved + source_moved


def main():
    parser = argparse.ArgumentParser(description="Compares two supply networks written by write_pg_spice.")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--names", nargs=2, default=None, help="column names of the two decks")
    parser.add_argument("--show", type=int, default=8, help="examples listed per group")
    parser.add_argument("--long-link", type=float, default=100.0, help="TopMetal1 link length listed, um")
    args = parser.parse_args()

    names = args.names or [args.first.parent.name, args.second.parent.name]
    decks = [read_deck(path) for path in (args.first, args.second)]
    differences = compare(decks[0], decks[1], names, args.show, args.long_link)
    print(f"compare_networks: {differences:,} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
