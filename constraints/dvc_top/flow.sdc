# ===========================================================================
# flow.sdc: dvc_top constraints for synthesis and layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grade.tcl]
create_clock -name clk -period $grade_period [get_ports clk]

# aclk is defined on the buffer after the divider register, because the tree
# builder cannot start a tree on the register's own output.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset.u_aclk_buffer.u_cell/X]

# The AXI master outside times the s_axi_ ports against the forwarded clock.
create_generated_clock -name axi_clk_out -master_clock aclk -divide_by 1 \
    -source [get_pins u_clock_reset.u_aclk_buffer.u_cell/X] [get_ports axi_clk_out]

create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Every group runs on clk. scan_en and the BIST enable are left free, so that
# the layout repairs the shift and BIST paths together with the functional
# ones at the core period.
set_case_analysis 0 [get_ports test_mode]

# Scan ports carry data only in shift. Here they are given a tenth of the
# cycle, which keeps them timed without binding the layout.
set core_clock    clk
set core_period   $grade_period
set axi_period    [expr {2 * $grade_period}]
set branch_clocks {clk clk clk clk}
set scan_share    0.10
set reset_bound   $grade_period

source [file join [file dirname [info script]] interface.sdc]

# Flat timing counts the ports of clk from the mean clock arrival over the
# registers of both levels, which the branches' trees place about 0.25 ns
# after that of the top's own registers. The layout therefore repairs the
# inputs of clk against a start 0.3 ns later than interface.sdc gives.
port_budget input $core_clock [expr {$data_delay + 0.30}] [get_ports {car* soft_*} -filter "direction == input"]
