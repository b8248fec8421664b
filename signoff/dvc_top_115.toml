# ===========================================================================
# dvc_top_115.toml: sign-off of the top level at 115 MHz
# ===========================================================================

# The final databases of the 135 MHz grade, signed off again with the
# statement of work's constraints at 115 MHz.
name    = "dvc_top_115"
include = ["signoff/dvc_top.limits.toml", "signoff/dvc_top.sources.toml", "signoff/dvc_top.common.toml"]

# ---------------------------------------------------------------------------
# Branch
# ---------------------------------------------------------------------------

# Each branch counts with the power of the branch's own run at this grade.
[[macro]]
name = "dvc_branch"
lef  = "build/dvc_branch/views/dvc_branch.lef"
gds  = "build/dvc_branch/views/dvc_branch.gds"
lib  = { slow = "build/dvc_branch/views/dvc_branch_slow.lib", typical = "build/dvc_branch/views/dvc_branch_typ.lib", fast = "build/dvc_branch/views/dvc_branch_fast.lib" }
report = "build/signoff/dvc_branch_115/report.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dvc_top/func.sdc"]
vars = { PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc  = ["constraints/dvc_top/shift.sdc"]
vars = { PERIOD = "8.695" }

[[mode]]
name = "capture"
sdc  = ["constraints/dvc_top/capture.sdc"]
vars = { PERIOD = "8.695" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dvc_top/mbist.sdc"]
vars = { PERIOD = "8.695" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload runs the bench's clock at its own default, 8.695 ns.
[power]
mode     = "func"
workload = "test=workload"
