# ===========================================================================
# dvc_branch.toml: sign-off of the branch partition at the 135 MHz grade
# ===========================================================================

include = ["signoff/dvc_branch.limits.toml", "signoff/dvc_branch.common.toml"]

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------

# The 135 MHz grade tightens the specification's core clock; every other
# bar is the specification's. constraints/grade.tcl derives the budgets
# from PERIOD.
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 7.407              # 135 MHz
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dvc_branch/func.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/dvc_branch/shift.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "capture"
sdc  = ["constraints/dvc_branch/capture.sdc"]
vars = { PERIOD = "7.407" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dvc_branch/mbist.sdc"]
vars = { PERIOD = "7.407" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload runs the bench's clock at the grade's period.
[power]
mode     = "func"
workload = "test=workload +period_ns=7.407"
