# ===========================================================================
# shift.sdc: dvc_top constraints during scan shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Each group's scan clock rises 4 ns after the one before, to spread the
# shift current. Chains cross only from the top group (scan_clk4) into a
# branch group that rose 4 to 16 ns earlier, so no lockup latch is needed.
create_clock -name scan_clk0 -period 40.0 -waveform {0 20}  [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {4 24}  [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {8 28}  [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {12 32} [get_ports scan_clk3]
create_clock -name scan_clk4 -period 40.0 -waveform {16 36} [get_ports scan_clk4]

# In test mode the AXI clock mux passes the top group's clock to the port.
create_generated_clock -name axi_clk_out -master_clock scan_clk4 -divide_by 1 \
    -source [get_ports scan_clk4] [get_ports axi_clk_out]

create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift: the group muxes select the scan clocks. scan_en is left free, so
# that its network to the scan enable of every scan flip-flop and the test
# enable of every clock gate is timed against the scan clocks from its port
# budget. The functional paths that this also times run at the shift period.
set_case_analysis 1 [get_ports test_mode]

# The SRAMs stay on their functional ports in scan.
set_case_analysis 0 [get_pins u_mbist_control.bist_en*/Q]

# Functional ports are timed against the top group, whose registers give
# the reference, and car_ready against the group of its branch. Timed
# against the top group, car_ready would fall under the multicycle below,
# which only the scan enable justifies.
set core_clock    scan_clk4
set core_period   40.0
set axi_period    40.0
set branch_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set scan_share    0.45
set reset_bound   20.0

source [file join [file dirname [info script]] interface.sdc]

# ---------------------------------------------------------------------------
# Paths between groups
# ---------------------------------------------------------------------------

# Chains run only from the top group into the branch groups, so no shifted
# value passes from a branch into the top. The functional paths that do, with
# edges 4 to 16 ns apart, get one more shift cycle for setup.
set branch_groups [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path 2 -setup -from $branch_groups -to [get_clocks scan_clk4]

# Their hold check stays at the launching edge.
set_multicycle_path 1 -hold -from $branch_groups -to [get_clocks scan_clk4]
