# ===========================================================================
# flow.sdc: dvc_branch constraints for synthesis and layout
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

# scan_en and bist_en are left free, so that the layout repairs the shift
# and BIST paths together with the functional ones at the core period.
set_case_analysis 0 [get_ports test_mode]

# Scan ports carry data only in shift. Here they are given a tenth of the
# cycle, which keeps them timed without binding the layout.
set scan_share 0.10

source [file join [file dirname [info script]] interface.sdc]

# Flat timing of shift adds the top's scan_en tree and the offset of the
# group clocks to the branch's own tree, which left 0.13 ns too little when
# the branch's tree took 4.2 ns. The layout repairs scan_en from half the
# cycle, so that the branch's tree stays near 3 ns.
set_input_delay [expr {0.5 * $period}] -clock $clock [get_ports scan_en]
