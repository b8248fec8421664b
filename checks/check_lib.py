# ===========================================================================
# check_lib.py: procedures shared by the project's own checks
# ===========================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Layout folders, which BRANCH_LAYOUT and TOP_LAYOUT can point elsewhere
LAYOUT = {
    "dvc_branch": Path(os.environ.get("BRANCH_LAYOUT", BUILD / "dvc_branch" / "layout")),
    "dvc_top": Path(os.environ.get("TOP_LAYOUT", BUILD / "dvc_top" / "layout")),
}

# Hardened views of the branch, which BRANCH_VIEWS can point elsewhere
VIEWS = {
    "dvc_branch": Path(os.environ.get("BRANCH_VIEWS", BUILD / "dvc_branch" / "views")),
}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def main(name, function):
    """Runs a check and turns every error into a failing exit."""
    try:
        passed = function()
    except CheckError as error:
        print(f"{name}: ERROR: {error}")
        sys.exit(2)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"{name}: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def tool(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        fail(f"{variable} is not set; run the check through make, which takes it from tools/tools.mk")
    return value.split()


def run(command, log, timeout, cwd=ROOT, env=None):
    """Runs a command with its output in a log; returns the output."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ)
    merged.update(env or {})
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, env=merged,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{Path(command[0]).name} ended with {result.returncode} (log {log}):\n{tail}")
    return result.stdout


# ---------------------------------------------------------------------------
# Scan chain files
# ---------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^chain (\d+) in (\S+) out (\S+) length (\d+)$")
FLOP_LINE = re.compile(r"^\s+(\d+) (\S+)\s+(rise|fall) (\S+)$")


def read_chains(path):
    """Returns the chains of a chain file as dictionaries."""
    chains = []
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_LINE.match(line)
        flop = FLOP_LINE.match(line)
        if header:
            chains.append({"index": int(header[1]), "in": header[2], "out": header[3],
                           "length": int(header[4]), "flops": []})
        elif flop and chains:
            chain = chains[-1]
            if int(flop[1]) != len(chain["flops"]) + 1:
                fail(f"{path}:{number}: position {flop[1]} out of order")
            chain["flops"].append({"group": flop[2], "edge": flop[3], "name": flop[4]})
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flip-flops "
                 f"for a length of {chain['length']}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def shift_cycles(chain):
    """Shift cycles from scan input to scan output: falling-edge flip-flops
    pass their value on within the cycle."""
    return sum(1 for flop in chain["flops"] if flop["edge"] == "rise")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def cell_models(out):
    """Writes simulation models of the standard cells from the typical
    Liberty; the clock gate model is the project's own."""
    out = Path(out)
    models = out / "sg13g2_cells_from_liberty.v"
    liberty = require(CELL_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib")
    if not models.is_file() or models.stat().st_mtime < liberty.stat().st_mtime:
        out.mkdir(parents=True, exist_ok=True)
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
            out / "cells_yosys.log", timeout=600, env={"TMPDIR": "/tmp"})
    return [models, ROOT / "checks" / "cells" / "sg13g2_slgcp_1.v"]


def sram_models():
    verilog = KIT / "sg13g2_sram" / "verilog"
    return [require(verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            require(verilog / f"{SRAM}.v")]
