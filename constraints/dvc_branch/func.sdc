# ===========================================================================
# func.sdc: dvc_branch constraints in operation
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set clock  clk
source [file join [file dirname [info script]] .. grade.tcl]
set period $grade_period

create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold  0.05 [get_clocks $clock]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Operation: scan is off and the SRAMs take their functional ports.
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]

# Scan ports carry data only in shift. Here they are given a tenth of the
# cycle, which keeps them timed without binding the layout.
set scan_share 0.10

source [file join [file dirname [info script]] interface.sdc]
