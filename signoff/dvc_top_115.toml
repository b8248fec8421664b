# ===========================================================================
# dvc_top_115.toml: sign-off of the top level at 115 MHz
# ===========================================================================

# The final databases of the 135 MHz grade, signed off again with the
# statement of work's constraints at 115 MHz.
name    = "dvc_top_115"
include = ["signoff/dvc_top.limits.toml", "signoff/dvc_top.sources.toml", "signoff/dvc_top.common.toml"]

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
