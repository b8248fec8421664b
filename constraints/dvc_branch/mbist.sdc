# ===========================================================================
# mbist.sdc: dvc_branch constraints during memory BIST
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

# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# bist_en holds both SRAMs on their BIST ports for the whole test. It is
# left free, so that its paths to the BIST registers and the SRAM port
# selects are timed against clk from its port budget. The functional paths
# that this also times are those of func.

# Scan ports carry data only in shift. Here they are given a tenth of the
# cycle, which keeps them timed without binding the layout.
set scan_share 0.10

source [file join [file dirname [info script]] interface.sdc]
