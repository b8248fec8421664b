#!/usr/bin/env python3
# ===========================================================================
# bench_netlist.py: the BIST runs of the bench on the final netlists
# ===========================================================================

"""Runs the bench's memory BIST over the eight SRAMs on the final netlists of
dvc_top and dvc_branch, once on fault-free SRAMs and once with a stuck bit
in one SRAM of each branch, planted by the bench's own SRAM model. The
bench checks that the fault-free run passes and that each faulty run
reports the failure in its own branch and SRAM alone. The other runs of the
bench on the final netlists are the sign-off's gate simulation."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

# The runs: the name of each, then its plusargs. The fault sites, one in each
# branch, cover both SRAMs, the first and the last word, and the first and
# the last bit of a word. They are those of the bench runs on RTL (Makefile,
# BENCH_RUNS).
RUNS = [
    ("mbist", ["+test=mbist"]),
    ("mbist_fault_b0_prev", ["+test=mbist_fault", "+sram_fault=0:prev:37:5"]),
    ("mbist_fault_b1_soft", ["+test=mbist_fault", "+sram_fault=1:soft:200:63"]),
    ("mbist_fault_b2_prev", ["+test=mbist_fault", "+sram_fault=2:prev:511:0"]),
    ("mbist_fault_b3_soft", ["+test=mbist_fault", "+sram_fault=3:soft:0:33"]),
]


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=lib.LAYOUT["dvc_top"] / "final.v")
    parser.add_argument("--branch-netlist", type=Path,
                        default=lib.LAYOUT["dvc_branch"] / "final.v")
    parser.add_argument("--out", type=Path, default=lib.BUILD / "checks" / "bench_netlist")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # The cell models are those of the scan shift check (README.rst, section
    # 3.1). The bench's SRAM model stands for the macro, so the kit's model
    # is left out.
    files = lib.cell_models(lib.BUILD / "checks" / "cells") + [lib.ROOT / "tb" / "dvc_sram_model.sv",
                            lib.require(args.branch_netlist), lib.require(args.netlist),
                            lib.ROOT / "tb" / "dvc_tb.sv"]
    file_list = args.out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    simulate = os.environ.get("SIMULATE", str(lib.ROOT / "tools" / "simulate.sh"))

    print(f"bench runs on the final netlists {args.netlist} and {args.branch_netlist}")
    print(f"  {'run':<22}{'plusargs':<44}result")
    failed = 0
    for name, plusargs in RUNS:
        log = args.out / f"{name}.log"
        try:
            output = lib.run([simulate, "dvc_tb", 1, file_list] + plusargs, log, timeout=1800)
        except lib.CheckError as error:
            # A simulation that ends with an error is a failed run, and the
            # other runs still go.
            output = str(error)
        lines = output.splitlines()
        passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        if "fault" in name and not any("stuck at" in line for line in lines):
            passed = False  # the fault was not planted, so the run proves nothing
        failed += not passed
        print(f"  {name:<22}{' '.join(plusargs):<44}{'pass' if passed else 'FAIL (log ' + str(log) + ')'}")
    print(f"bench_netlist: {len(RUNS) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    lib.main("bench_netlist", check)
