# ===========================================================================
# dvc_top.toml: sign-off of the top level at the 135 MHz grade
# ===========================================================================

include = ["signoff/dvc_top.limits.toml", "signoff/dvc_top.sources.toml", "signoff/dvc_top.common.toml"]

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------

# The 135 MHz grade tightens the specification's core clock and the AXI
# clock divided from it; every other bar is the specification's.
# constraints/grade.tcl derives the budgets from PERIOD.
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 7.407              # 135 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["aclk", "axi_clk_out"]
modes          = ["func", "mbist"]
period_ns      = 14.814             # core clock divided by 2
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Branch
# ---------------------------------------------------------------------------

# Each branch counts with the power of the branch's own run at this grade.
# Named here, since without it sign-off took the newest run of the branch's
# design, which was the one at 115 MHz.
[[macro]]
name = "dvc_branch"
lef  = "build/dvc_branch/views/dvc_branch.lef"
gds  = "build/dvc_branch/views/dvc_branch.gds"
lib  = { slow = "build/dvc_branch/views/dvc_branch_slow.lib", typical = "build/dvc_branch/views/dvc_branch_typ.lib", fast = "build/dvc_branch/views/dvc_branch_fast.lib" }
report = "build/signoff/dvc_branch/report.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dvc_top/func.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/dvc_top/shift.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "capture"
sdc  = ["constraints/dvc_top/capture.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dvc_top/mbist.sdc"]
vars = { PERIOD = "7.407" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload runs the bench's clock at the grade's period.
[power]
mode     = "func"
workload = "test=workload +period_ns=7.407"
