# ===========================================================================
# checks.mk: targets of the project's own checks
# ===========================================================================

PYTHON      ?= python3
CHECK_TOOLS  = PNR='$(PNR)' SIM='$(SIM)' THREADS=$(THREADS)

.PHONY: checks checks-ci check-scan-shift-place check-scan-shift-branch \
        check-scan-shift-top check-reset-rtl check-reset-netlist check-scan-targets \
        check-flat-timing check-flat-timing-115 check-latency check-ir-shift check-antenna-strict check-bench-netlist \
        check-shift-mcp check-shift-mcp-selftest check-spares-branch check-spares-top \
        check-spares-selftest check-clock-leaves-branch check-clock-leaves-top \
        check-clock-leaves-selftest

checks: check-scan-shift-branch check-scan-shift-top check-reset-rtl check-reset-netlist \
        check-scan-targets check-flat-timing check-flat-timing-115 check-latency check-ir-shift check-antenna-strict \
        check-bench-netlist check-shift-mcp check-spares-branch check-spares-top \
        check-clock-leaves-branch check-clock-leaves-top

# The ones that take seconds and need no routed layout
checks-ci: check-scan-shift-place check-reset-rtl check-latency

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

check-scan-shift-place: place-branch
	$(CHECK_TOOLS) $(PYTHON) checks/scan_shift/scan_shift.py dvc_branch \
	    --netlist build/dvc_branch/layout/2_place.v --out build/checks/scan_shift/dvc_branch_place

check-scan-shift-branch: layout-branch
	$(CHECK_TOOLS) $(PYTHON) checks/scan_shift/scan_shift.py dvc_branch

check-scan-shift-top: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/scan_shift/scan_shift.py dvc_top

check-reset-rtl:
	$(CHECK_TOOLS) $(PYTHON) checks/reset_sim/reset_sim.py rtl

check-reset-netlist: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/reset_sim/reset_sim.py netlist

check-latency:
	$(CHECK_TOOLS) $(PYTHON) checks/latency/latency.py

check-bench-netlist: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/bench_netlist/bench_netlist.py

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

check-scan-targets: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/scan_targets/scan_targets.py

check-flat-timing: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/flat_timing/flat_timing.py

# The same layouts at 115 MHz
check-flat-timing-115: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/flat_timing/flat_timing.py --period 8.695

check-ir-shift: layout-branch views-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/ir_shift/ir_shift.py

check-shift-mcp: views-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/shift_mcp/shift_mcp.py

# Runs the check again on a copy of the top netlist with one endpoint
# flip-flop made a plain one, and passes only when that copy fails on it
check-shift-mcp-selftest: views-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/shift_mcp/shift_mcp.py --selftest

# Takes over half an hour on the top's merged GDS
check-antenna-strict: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/antenna_strict/antenna_strict.py

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Largest distance in um from a row to a spare of each kind, and largest
# share of the placed cells in percent. The reach is set first, and the
# islands it takes set the share (doc/spec.rst, section 6.6).
SPARE_REACH_dvc_branch := 500
SPARE_REACH_dvc_top    := 500
SPARE_SHARE_dvc_branch := 2.0
SPARE_SHARE_dvc_top    := 3.0

check-spares-branch: layout-branch
	$(CHECK_TOOLS) $(PYTHON) checks/spares/spares.py dvc_branch --max-reach $(SPARE_REACH_dvc_branch) --max-share $(SPARE_SHARE_dvc_branch)

check-spares-top: layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/spares/spares.py dvc_top --max-reach $(SPARE_REACH_dvc_top) --max-share $(SPARE_SHARE_dvc_top)

# Runs the check again on two copies of the DEF, one with a used spare's
# output left open and one with a used spare's input left open, and passes
# only when each copy fails on that pin alone
check-spares-selftest: layout-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/spares/spares.py dvc_branch --max-reach $(SPARE_REACH_dvc_branch) --max-share $(SPARE_SHARE_dvc_branch) --selftest
	$(CHECK_TOOLS) $(PYTHON) checks/spares/spares.py dvc_top --max-reach $(SPARE_REACH_dvc_top) --max-share $(SPARE_SHARE_dvc_top) --selftest

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

check-clock-leaves-branch: layout-branch
	$(CHECK_TOOLS) $(PYTHON) checks/clock_leaves/clock_leaves.py dvc_branch

check-clock-leaves-top: views-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/clock_leaves/clock_leaves.py dvc_top

# Runs the check again on a copy of each DEF whose fullest leaf with room is
# filled up to the fanout limit with spare flip-flop clock pins, and passes
# only when each copy fails on that leaf alone
check-clock-leaves-selftest: layout-branch views-branch layout-top
	$(CHECK_TOOLS) $(PYTHON) checks/clock_leaves/clock_leaves.py dvc_branch --selftest
	$(CHECK_TOOLS) $(PYTHON) checks/clock_leaves/clock_leaves.py dvc_top --selftest
