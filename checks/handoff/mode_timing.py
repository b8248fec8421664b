#!/usr/bin/env python3
# ===========================================================================
# mode_timing.py: delivered SDC of each mode against sign-off slack
# ===========================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
RESULTS = ["clocks", "propagated", "unconstrained", "setup_wns", "hold_wns"]


def sha256(path):
    return hashlib.sha256(lib.require(path).read_bytes()).hexdigest()


def signoff_figures(design, handoff):
    """Slack of the sign-off run of the same layout, by mode and corner."""
    report = lib.BUILD / "signoff" / design / "report.json"
    if not report.is_file():
        lib.fail(f"{report} is missing: run the sign-off of {design} on this layout first")
    data = json.loads(report.read_text())
    layout = lib.LAYOUT[design]
    def_key = f"build/{design}/layout/final.def"
    if data.get("inputs", {}).get(def_key) != sha256(layout / "final.def"):
        lib.fail(f"{report} signed off another {def_key} than the present one")
    if sha256(Path(handoff) / design / f"{design}.v") != sha256(layout / "final.v"):
        lib.fail(f"the delivered netlist of {design} is not {layout / 'final.v'}")
    return data["figures"]


def run_mode(design, mode, corner, handoff, out):
    log = out / f"mode_timing_{design}_{mode}_{corner}.log"
    output = lib.run(lib.tool("PNR") + [HERE / "mode_timing.tcl"], log, timeout=3600,
                     env={"LEVEL": design, "MODE": mode, "CORNER": corner,
                          "HANDOFF_DIR": str(handoff)})
    figures = dict(re.findall(r"^RESULT (\w+) (\S+)$", output, re.M))
    if "RESULT done" not in output.splitlines() or set(figures) != set(RESULTS):
        lib.fail(f"the timing run reported {sorted(figures)} (log {log})")
    names = set(re.findall(r"^UNCONSTRAINED (\S+)$", output, re.M))
    if len(names) != int(figures["unconstrained"]):
        lib.fail(f"{figures['unconstrained']} unconstrained endpoints, {len(names)} named (log {log})")
    return {name: float(value) for name, value in figures.items()}, names


def signoff_unconstrained(design, mode):
    """Endpoints that the sign-off's own audit of the mode found unconstrained.
    The audit runs at the slow corner, and stands for both."""
    audit = lib.BUILD / "signoff" / design / "timing" / mode / CORNERS["slow"] / "audit.tsv"
    names = set()
    for line in lib.require(audit).read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["unconstrained", "endpoints"] and len(fields) == 3:
            names.add(fields[2])
    return names


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    signoff = signoff_figures(args.design, args.handoff)

    print(f"delivered SDC of {args.design} on its delivered netlist and parasitics")
    print(f"  {'mode':<9}{'corner':<7}{'clocks':>7}{'unconstr':>9}{'setup WNS':>10}{'sign-off':>9}"
          f"{'hold WNS':>10}{'sign-off':>9}  result")
    failed = 0
    runs = 0
    for mode in args.modes:
        for corner, corner_name in CORNERS.items():
            figures, unconstrained = run_mode(args.design, mode, corner, args.handoff, out)
            beyond = sorted(unconstrained - signoff_unconstrained(args.design, mode))
            setup_key = f"setup_slack_{mode}_{corner_name}_ns"
            hold_key = f"hold_slack_{mode}_{corner_name}_ns"
            if setup_key not in signoff or hold_key not in signoff:
                lib.fail(f"the sign-off report has no {setup_key} or {hold_key}")
            setup_bound = min(0.0, signoff[setup_key])
            hold_bound = min(0.0, signoff[hold_key])
            problems = []
            if figures["clocks"] == 0 or figures["propagated"] != figures["clocks"]:
                problems.append(f"{figures['propagated']:.0f} of {figures['clocks']:.0f} "
                                f"clocks propagated")
            if beyond:
                problems.append(f"{len(beyond)} unconstrained endpoints beyond sign-off's "
                                f"({', '.join(beyond[:3])})")
            if figures["setup_wns"] < setup_bound:
                problems.append("setup below sign-off")
            if figures["hold_wns"] < hold_bound:
                problems.append("hold below sign-off")
            runs += 1
            failed += bool(problems)
            print(f"  {mode:<9}{corner:<7}{figures['clocks']:>7.0f}{figures['unconstrained']:>9.0f}"
                  f"{figures['setup_wns']:>10.3f}{signoff[setup_key]:>9.3f}"
                  f"{figures['hold_wns']:>10.3f}{signoff[hold_key]:>9.3f}  "
                  f"{'; '.join(problems) or 'pass'}")
    print(f"mode_timing {args.design}: {runs - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--handoff", default=str(lib.BUILD / "handoff"))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--out", default=str(lib.BUILD / "checks" / "handoff"))
    args = parser.parse_args()
    lib.main("mode_timing", lambda: check(args))


if __name__ == "__main__":
    main()
