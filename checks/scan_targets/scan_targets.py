#!/usr/bin/env python3
# ===========================================================================
# scan_targets.py: chain balance and order, shift group skew, hold area
# ===========================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
CHAINS = 16
SEGMENTS = 4
BALANCE = 0.05
GROUP_SKEW_NS = 0.6
EDGE_SPACING_NS = 2.0
SHIFT_PERIOD_NS = 40.0
SHIFT_EDGE_NS = {f"scan_clk{group}": 4.0 * group for group in range(5)}
HOLD_AREA_SHARE = 0.08
CORNERS = ["slow", "fast"]

rows = []


def item(name, passed, figure, target):
    rows.append((name, "info" if passed is None else "pass" if passed else "FAIL", figure, target))


def layout_facts(level, out):
    log = out / f"{level}_layout.log"
    output = lib.run(lib.tool("PNR") + [HERE / "layout_facts.tcl"], log, timeout=1800,
                     env={"LEVEL": level, "CHECK_DB": str(lib.LAYOUT[level] / "5_final.odb")})
    chains, figures = {}, {}
    finished = False
    for line in output.splitlines():
        if not line.startswith("RESULT"):
            continue
        fields = line.split()
        if fields[1] == "chain" and len(fields) == 6:
            chains[int(fields[2])] = {"length": int(fields[3]), "end": fields[4],
                                      "inversions": int(fields[5])}
        elif fields[1] == "done":
            finished = True
        elif len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        else:
            lib.fail(f"{log}: line not understood: {line}")
    if not finished or set(figures) != {"cell_area", "hold_area", "hold_count"}:
        lib.fail(f"{log} is incomplete")
    return chains, figures


def check_chains(branch, top, chain_file):
    faults = []
    for segment in range(SEGMENTS):
        found = branch.get(segment)
        if not found or found["end"] != f"scan_out[{segment}]" or found["inversions"] % 2:
            faults.append(f"branch segment {segment}: {found}")
    lengths = []
    for chain in range(CHAINS):
        found = top.get(chain)
        target = f"u_branch{chain // SEGMENTS}/scan_in[{chain % SEGMENTS}]"
        if not found or found["end"] != target or found["inversions"] % 2:
            faults.append(f"top chain {chain}: {found}")
            continue
        lengths.append(found["length"] + branch[chain % SEGMENTS]["length"])
    for fault in faults:
        print(f"  scan: {fault}")
    item("chains in the netlists", not faults and len(lengths) == CHAINS,
         f"{len(lengths)} traced", f"{CHAINS}")
    if len(lengths) == CHAINS:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        item("chain balance", spread <= BALANCE,
             f"{min(lengths)} to {max(lengths)} ({100 * spread:.2f}%)", f"<= {100 * BALANCE:.0f}%")
        described = [chain["length"] for chain in lib.read_chains(chain_file)]
        item("chain file matches netlists", described == lengths,
             "same" if described == lengths else "differs", str(chain_file))


def check_group_order(chain_file):
    # A flip-flop may only feed one whose group shifts at the same edge or
    # earlier. From an earlier group into a later one, a value would pass
    # two flip-flops in one shift cycle.
    faults = []
    crossings = 0
    for chain in lib.read_chains(chain_file):
        flops = chain["flops"]
        for source, target in zip(flops, flops[1:]):
            if source["group"] not in SHIFT_EDGE_NS or target["group"] not in SHIFT_EDGE_NS:
                faults.append(f"chain {chain['index']}: {source['name']} ({source['group']}) "
                              f"into {target['name']} ({target['group']}), group unknown")
            elif source["group"] != target["group"]:
                crossings += 1
                if SHIFT_EDGE_NS[source["group"]] < SHIFT_EDGE_NS[target["group"]]:
                    faults.append(f"chain {chain['index']}: {source['name']} ({source['group']}) "
                                  f"into {target['name']} ({target['group']})")
    for fault in faults[:10]:
        print(f"  scan order: {fault}")
    item("chain order by shift edge", not faults,
         f"{crossings} crossings, {len(faults)} wrong", "later group into earlier only")


def check_hold(level, figures):
    share = figures["hold_area"] / figures["cell_area"]
    item(f"hold buffers, {level}", share < HOLD_AREA_SHARE,
         f"{100 * share:.2f}% ({int(figures['hold_count'])} cells)", f"< {100 * HOLD_AREA_SHARE:.0f}%")


def read_arrivals(output, log):
    flops = {}
    reported = None
    finished = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["FLOP"] and len(fields) == 5:
            flops[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[:2] == ["RESULT", "flops"] and len(fields) == 3:
            reported = int(fields[2])
        elif fields[:2] == ["RESULT", "spares"] and len(fields) == 3:
            pass
        elif fields == ["RESULT", "done"]:
            finished = True
        elif fields[:1] in (["FLOP"], ["RESULT"]):
            lib.fail(f"{log}: line not understood: {line}")
    if not finished or reported != len(flops) or not flops:
        lib.fail(f"{log} is incomplete")
    return flops


def check_groups(corner, flops, edges, out):
    # Subgroups by clock and active edge, in the order of their edges
    groups = {}
    strays = []
    for name, (clocks, early, late) in flops.items():
        if not re.fullmatch(r"scan_clk[0-4]", clocks) or name not in edges:
            strays.append(f"{name} ({clocks})")
            continue
        groups.setdefault((clocks, edges[name]), []).append((early, late, name))
    for stray in strays[:10]:
        print(f"  {corner}: flip-flop outside the shift groups or the chain file: {stray}")
    item(f"scanned flip-flops in groups, {corner}", not strays,
         f"{len(flops) - len(strays)} of {len(flops)}", "all")

    ordered = sorted(groups.items(), key=lambda entry: min(late for _, late, _ in entry[1]))
    report = out / f"groups_{corner}.txt"
    with report.open("w") as stream:
        stream.write("# clock edge flops earliest_early first_late last_late first_flop last_flop\n")
        for (clock, edge), arrivals in ordered:
            earliest = min(early for early, _, _ in arrivals)
            first = min(arrivals, key=lambda arrival: arrival[1])
            last = max(arrivals, key=lambda arrival: arrival[1])
            skew = last[1] - first[1]
            stream.write(f"{clock} {edge} {len(arrivals)} {earliest:.4f} {first[1]:.4f} {last[1]:.4f} "
                         f"{first[2]} {last[2]}\n")
            item(f"skew {clock} {edge}, {corner}", skew <= GROUP_SKEW_NS,
                 f"{skew:.3f} ns ({len(arrivals)} flops)", f"<= {GROUP_SKEW_NS} ns")

    spacing = None
    for index, ((clock, edge), arrivals) in enumerate(ordered):
        following = ordered[(index + 1) % len(ordered)][1]
        wrap = SHIFT_PERIOD_NS if index + 1 == len(ordered) else 0.0
        gap = min(early for early, _, _ in following) + wrap - max(late for _, late, _ in arrivals)
        spacing = gap if spacing is None else min(spacing, gap)
    item(f"edge spacing, {corner}", spacing is not None and spacing >= EDGE_SPACING_NS,
         f"{spacing:.3f} ns" if spacing is not None else "none", f">= {EDGE_SPACING_NS} ns")


def check():
    out = lib.BUILD / "checks" / "scan_targets"
    out.mkdir(parents=True, exist_ok=True)
    chain_file = lib.LAYOUT["dvc_top"] / "scan_chains.txt"

    branch_chains, branch_figures = layout_facts("dvc_branch", out)
    top_chains, top_figures = layout_facts("dvc_top", out)
    check_chains(branch_chains, top_chains, chain_file)
    check_group_order(chain_file)
    check_hold("dvc_branch", branch_figures)
    check_hold("dvc_top", top_figures)

    edges = {}
    for chain in lib.read_chains(chain_file):
        for flop in chain["flops"]:
            edges[flop["name"]] = flop["edge"]

    for corner in CORNERS:
        log = out / f"arrivals_{corner}.log"
        output = lib.run(lib.tool("PNR") + [HERE / "arrivals.tcl"], log, timeout=3600,
                         env={"CORNER": corner})
        check_groups(corner, read_arrivals(output, log), edges, out)

    print("scan targets of dvc_top with four dvc_branch copies, final layouts")
    print(f"  {'item':<36}{'result':<7}{'figure':<30}target")
    for name, word, figure, target in rows:
        print(f"  {name:<36}{word:<7}{figure:<30}{target}")
    failed = sum(word == "FAIL" for _, word, _, _ in rows)
    passed = sum(word == "pass" for _, word, _, _ in rows)
    print(f"scan_targets: {passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    lib.main("scan_targets", check)
