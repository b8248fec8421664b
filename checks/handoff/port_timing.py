#!/usr/bin/env python3
# ===========================================================================
# port_timing.py: Liberty port arcs against flat timing of the layout
# ===========================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_lib as lib
import liberty

HERE = Path(__file__).resolve().parent
CORNERS = ["slow", "typ", "fast"]

# A Liberty figure passes within 20 ps or 5% of the figure of flat timing,
# whichever is larger.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.05

# The model is read at zero input slew and at this load on every output (pF),
# which the timing run applies too.
LOAD_PF = 0.010

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
          "rising_edge": (None, "rise"), "falling_edge": (None, "fall")}


def liberty_figures(path, design):
    """Figures of the model keyed as the timing run prints them."""
    library = liberty.parse(lib.require(path).read_text())
    cells = library.find("cell", design)
    if len(cells) != 1:
        lib.fail(f"{path}: no cell {design}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    figures = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in CHECKS:
                continue
            check, edge = CHECKS[kind]
            related = timing.attributes["related_pin"]
            if direction == "input" and check:
                for data in ("rise", "fall"):
                    tables = timing.find(f"{data}_constraint")
                    if tables:
                        value = liberty.lookup(library, tables[0], {
                            "related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        figures[("input", name, check, data, related, edge)] = value
            elif direction == "output" and not check:
                # Early delays stand in the groups with an sdf_cond.
                min_max = "min" if "sdf_cond" in timing.attributes else "max"
                for data in ("rise", "fall"):
                    tables = timing.find(f"cell_{data}")
                    if tables:
                        # The table counts the total capacitance of the net,
                        # the pin's own (the wire inside the block) included,
                        # as timing that reads the model does.
                        value = liberty.lookup(library, tables[0], {
                            "input_net_transition": 0.0,
                            "total_output_net_capacitance": LOAD_PF + pin_capacitance(pin, data)})
                        figures[("output", name, min_max, data, related, edge)] = value
    return figures


def pin_capacitance(pin, data):
    """The capacitance of a pin for a rising or falling transition (pF)."""
    for name in (f"{data}_capacitance", "capacitance"):
        if name in pin.attributes:
            return float(pin.attributes[name])
    return 0.0


def timing_figures(design, corner, handoff, out):
    log = out / f"port_timing_{design}_{corner}.log"
    output = lib.run(lib.tool("PNR") + [HERE / "port_timing.tcl"], log, timeout=3600,
                     env={"LEVEL": design, "CORNER": corner, "HANDOFF_DIR": str(handoff),
                          "PORT_LOAD": str(LOAD_PF)})
    lines = [line for line in output.splitlines() if line.startswith("PORT ")]
    if "PORT finished" not in lines:
        lib.fail(f"the timing run did not finish (log {log})")
    figures = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 8:
            lib.fail(f"line not understood in {log}: {line}")
        figures[tuple(words[1:7])] = float(words[7])
    if not figures:
        lib.fail(f"the timing run found no port figure (log {log})")
    return figures


def check(args):
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed_corners = 0
    for corner in args.corners:
        model = liberty_figures(handoff / args.design / f"{args.design}_{corner}.lib", args.design)
        timed = timing_figures(args.design, corner, handoff, out)

        compared = []
        for key in sorted(set(model) | set(timed)):
            compared.append((key, model.get(key), timed.get(key)))
        report = out / f"port_timing_{args.design}_{corner}.txt"
        failures = []
        worst = 0.0
        with open(report, "w") as stream:
            stream.write(f"{'direction':<8}{'port':<22}{'figure':<8}{'data':<6}{'clock':<8}"
                         f"{'edge':<6}{'Liberty':>10}{'timing':>10}{'diff':>9}  result\n")
            for key, value, reference in compared:
                if value is None or reference is None:
                    result = "missing in the Liberty" if value is None else "not found by timing"
                    difference = None
                else:
                    difference = value - reference
                    allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(reference))
                    result = "pass" if abs(difference) <= allowed else "FAIL"
                    worst = max(worst, abs(difference))
                if result != "pass":
                    failures.append((key, value, reference, result))
                stream.write(f"{key[0]:<8}{key[1]:<22}{key[2]:<8}{key[3]:<6}{key[4]:<8}{key[5]:<6}"
                             f"{fmt(value):>10}{fmt(reference):>10}{fmt(difference):>9}  {result}\n")

        passed = not failures
        failed_corners += not passed
        print(f"{args.design} {corner}: {len(compared)} port figures, {len(failures)} off, "
              f"largest difference {worst * 1000:.1f} ps, table {report}")
        kinds = {}
        for key, value, reference, result in failures:
            kinds.setdefault((key[0], result), []).append(key)
        for (direction, result), keys in sorted(kinds.items()):
            ports = sorted({key[1] for key in keys})
            print(f"  {len(keys)} {direction} figures {result}: {', '.join(ports[:6])}"
                  f"{' ...' if len(ports) > 6 else ''}")
        for key, value, reference, result in [item for item in failures if item[3] == "FAIL"][:5]:
            print(f"    {' '.join(key)}: Liberty {fmt(value)}, timing {fmt(reference)} ns")

    print(f"port_timing {args.design}: {len(args.corners) - failed_corners} passed, "
          f"{failed_corners} failed")
    return failed_corners == 0


def fmt(value):
    return "--" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--handoff", default=str(lib.BUILD / "handoff"))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--out", default=str(lib.BUILD / "checks" / "handoff"))
    args = parser.parse_args()
    lib.main("port_timing", lambda: check(args))


if __name__ == "__main__":
    main()
