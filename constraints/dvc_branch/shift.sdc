# ===========================================================================
# shift.sdc: dvc_branch constraints during scan shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

# The top's clock mux puts the group's scan clock on port clk.
set clock  scan_clk
set period 40.0

create_clock -name $clock -period $period -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold  0.05 [get_clocks $clock]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift: scan_en is left free, so that its network to the scan enable of
# every scan flip-flop and the test enable of every clock gate is timed
# against the scan clock from its port budget. The functional paths that
# this also times run at the shift period.
set_case_analysis 1 [get_ports test_mode]

# The SRAMs stay on their functional ports in scan.
set_case_analysis 0 [get_ports bist_en]

set scan_share 0.45

source [file join [file dirname [info script]] interface.sdc]
