#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py: timing across the hierarchy, both levels flat
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow", "fast"]

# Capture again with the branch group ports, then the top group port, 1 ns
# late, since the capture protocol asks for no alignment between groups
SKEWS = [("capture", "0 1 2 3", 1.0), ("capture", "4", 1.0)]
FIGURES = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"]


def read_results(output, log):
    figures = dict(re.findall(r"^RESULT (\w+) (\S+)$", output, re.M))
    if "RESULT done" not in output.splitlines() or set(figures) != set(FIGURES):
        lib.fail(f"the timing run reported {sorted(figures)} (log {log})")
    return {name: float(value) for name, value in figures.items()}


def check(period):
    # The constraints take the grade's period from PERIOD (constraints/grade.tcl).
    out = lib.BUILD / "checks" / ("flat_timing" if period is None else f"flat_timing_{period:g}")
    out.mkdir(parents=True, exist_ok=True)
    grade = {} if period is None else {"PERIOD": f"{period:g}"}

    runs = [(mode, corner, f"{mode}_{corner}", {}) for mode in MODES for corner in CORNERS]
    for mode, late, skew in SKEWS:
        for corner in CORNERS:
            name = f"{mode}_late{late.replace(' ', '')}_{corner}"
            runs.append((f"{mode}+{late.replace(' ', '')}", corner, name,
                         {"SKEW_NS": str(skew), "GROUP_LATE": late}))

    rows = []
    for mode, corner, name, extra in runs:
        log = out / f"{name}.log"
        output = lib.run(lib.tool("PNR") + [HERE / "flat_timing.tcl"], log, timeout=3600,
                         env={"MODE": mode.split("+")[0], "CORNER": corner, **grade, **extra})
        rows.append((mode, corner, read_results(output, log)))

    print("flat timing of dvc_top with four dvc_branch copies, final netlists and parasitics, "
          + ("the grade's core period" if period is None else f"core period {period:g} ns"))
    print(f"  {'mode':<14}{'corner':<7}{'setup WNS':>10}{'TNS':>10}{'failing':>9}"
          f"{'hold WNS':>10}{'TNS':>10}{'failing':>9}  result")
    failed = 0
    for mode, corner, figures in rows:
        passed = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0
        failed += not passed
        print(f"  {mode:<14}{corner:<7}{figures['setup_wns']:>10.3f}{figures['setup_tns']:>10.3f}"
              f"{int(figures['setup_failing']):>9}{figures['hold_wns']:>10.3f}"
              f"{figures['hold_tns']:>10.3f}{int(figures['hold_failing']):>9}  "
              f"{'pass' if passed else 'FAIL'}")
    print(f"flat_timing: {len(rows) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, metavar="NS",
                        help="core clock period in place of the grade's")
    args = parser.parse_args()
    lib.main("flat_timing", lambda: check(args.period))
