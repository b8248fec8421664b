#!/usr/bin/env python3
# ===========================================================================
# ir_shift.py: static IR drop of both levels under the shift load
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
# A random scan pattern changes each flip-flop in half the shift cycles, so
# the shift load of the specification is an activity of 0.5. The worst
# pattern (0101...) doubles it; --toggle 1.0 gives that case for reference.
TOGGLE = 0.5
LIMIT_PCT = {"dvc_branch": 0.5, "dvc_top": 1.1}
REPORT = re.compile(r"^Net\s*:\s*(\S+).*?^Worstcase IR drop\s*:\s*(\S+) V.*?^Percentage drop\s*:\s*(\S+) %",
                    re.M | re.S)
TOTAL = re.compile(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%", re.M)


# ---------------------------------------------------------------------------
# Layout of a level
# ---------------------------------------------------------------------------

def sign_off_lefs(level):
    """The LEF views that sign-off reads a level's final DEF with."""
    flow_home = os.environ.get("FLOW_HOME", "").strip()
    if not flow_home:
        lib.fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    if level == "dvc_branch":
        lefs.append(platform / f"{lib.SRAM}.lef")
    else:
        lefs.append(lib.VIEWS["dvc_branch"] / "dvc_branch.lef")
    return [lib.require(lef) for lef in lefs]


# The flow's set_layer_rc writes its wire fits into the layer resistances of
# the database, so 5_final.odb gives other resistors than sign-off's DEF and
# LEFs. The database is read only for a comparison.
def layout_env(level, odb):
    """The layout file that the Tcl side opens, with its LEFs."""
    if odb:
        return {"LAYOUT_FILE": str(lib.require(lib.LAYOUT[level] / "5_final.odb"))}
    return {"LAYOUT_FILE": str(lib.require(lib.LAYOUT[level] / "final.def")),
            "CHECK_LEFS": " ".join(str(lef) for lef in sign_off_lefs(level))}


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def branch_feeds(out, odb):
    log = out / "branch_feeds.log"
    output = lib.run(lib.tool("PNR") + [HERE / "branch_feeds.tcl"], log, timeout=1800,
                     env=layout_env("dvc_top", odb))
    feeds = [line for line in output.splitlines() if line.startswith("FEED ")]
    if "RESULT done" not in output or not feeds:
        lib.fail(f"{log} is incomplete")
    path = out / "branch_feeds.txt"
    path.write_text("\n".join(feeds) + "\n")
    return path


def run_level(level, out, args, branch_power=None, feeds=None):
    env = {"LEVEL": level, "TOGGLE": str(args.toggle), "OUT": str(out), "LAYOUT_DIR": str(lib.LAYOUT[level]),
           "NETWORK": "1" if args.network else "0",
           "RC_SCRIPT": str(lib.require(args.rc_script.resolve())) if args.rc_script else "none"}
    env.update(layout_env(level, args.odb))
    if branch_power is not None:
        env["BRANCH_POWER"] = f"{branch_power:.6e}"
    if feeds is not None:
        env["FEEDS"] = str(feeds)
    log = out / f"{level}.log"
    output = lib.run(lib.tool("PNR") + [HERE / "ir_shift.tcl"], log, timeout=3600, env=env)
    if "RESULT done" not in output:
        lib.fail(f"{log} is incomplete")
    power = TOTAL.search(output)
    drops = {net: (float(volts), float(percent)) for net, volts, percent in REPORT.findall(output)}
    if not power or set(drops) != {"VDD", "VSS"}:
        lib.fail(f"{log}: no power or drop report for both rails")
    return float(power[1]), drops


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-only", action="store_true", help="leave the top out")
    parser.add_argument("--toggle", type=float, default=TOGGLE, help="toggles per shift cycle")
    parser.add_argument("--odb", action="store_true",
                        help="read the flow's 5_final.odb instead of final.def, into ir_shift_odb")
    parser.add_argument("--network", action="store_true",
                        help="also write each solved network as a SPICE deck")
    parser.add_argument("--rc-script", type=Path,
                        help="source this RC script after the Liberty files, into ir_shift_rc")
    args = parser.parse_args()

    name = "ir_shift_odb" if args.odb else "ir_shift_rc" if args.rc_script else "ir_shift"
    out = lib.BUILD / "checks" / name
    out.mkdir(parents=True, exist_ok=True)

    results = []
    feeds = branch_feeds(out, args.odb)
    branch_power, branch_drops = run_level("dvc_branch", out, args, feeds=feeds)
    results.append(("dvc_branch", branch_power, branch_drops))
    if not args.branch_only:
        top_power, top_drops = run_level("dvc_top", out, args, branch_power)
        results.append(("dvc_top", top_power, top_drops))

    source = "5_final.odb" if args.odb else "final.def"
    if args.rc_script:
        source += f" with {args.rc_script.name}"
    print(f"IR drop in shift from each level's {source}, typical corner,")
    print(f"every scan flip-flop toggling at {args.toggle} per 40 ns cycle")
    print(f"  {'level':<12}{'rail':<6}{'power mW':>10}{'drop mV':>9}{'drop %':>8}{'limit %':>9}  result")
    failed = 0
    count = 0
    for level, power, drops in results:
        for net, (volts, percent) in sorted(drops.items()):
            passed = percent <= LIMIT_PCT[level]
            failed += not passed
            count += 1
            print(f"  {level:<12}{net:<6}{1000 * power:>10.2f}{1000 * volts:>9.2f}{percent:>8.2f}"
                  f"{LIMIT_PCT[level]:>9.1f}  {'pass' if passed else 'FAIL'}")
    print("  The top's figure is its own logic. Each branch instance draws the branch figure.")
    print(f"ir_shift: {count - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    lib.main("ir_shift", check)
