# ===========================================================================
# capture.sdc: dvc_top constraints during stuck-at capture
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The five ports need not be aligned, because a capture cycle pulses the
# clock of one group only (see the hold exceptions below).
create_clock -name scan_clk0 -period 40.0 -waveform {0 20} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {0 20} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {0 20} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {0 20} [get_ports scan_clk3]
create_clock -name scan_clk4 -period 40.0 -waveform {0 20} [get_ports scan_clk4]

# In test mode the AXI clock mux passes the top group's clock to the port.
create_generated_clock -name axi_clk_out -master_clock scan_clk4 -divide_by 1 \
    -source [get_ports scan_clk4] [get_ports axi_clk_out]

create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Capture: the group muxes select the scan clocks.
set_case_analysis 1 [get_ports test_mode]

# scan_en is low for the capture cycle.
set_case_analysis 0 [get_ports scan_en]

# The SRAMs stay on their functional ports in scan.
set_case_analysis 0 [get_pins u_mbist_control.bist_en*/Q]

# Functional ports are timed against the top group, whose registers give
# the reference, and car_ready against the group of its branch.
# Scan ports carry data only in shift. Here they are given a
# tenth of the cycle, which keeps them timed without binding the layout.
set core_clock    scan_clk4
set core_period   40.0
set axi_period    40.0
set branch_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set scan_share    0.10
set reset_bound   20.0

source [file join [file dirname [info script]] interface.sdc]

# ---------------------------------------------------------------------------
# Paths between groups
# ---------------------------------------------------------------------------

# A capture cycle pulses one group's clock and holds the other four low, so
# no two groups ever capture on the same edge. The same-edge hold checks
# between registers of different groups therefore describe no event and are
# left out. Ports keep theirs. Setup between groups stays timed over the full
# cycle, for patterns that pulse one group after another.

# branch group 0 into the top group's registers
set_false_path -hold -from [get_clocks scan_clk0] -to [all_registers -clock scan_clk4 -data_pins]

# branch group 1 into the top group's registers
set_false_path -hold -from [get_clocks scan_clk1] -to [all_registers -clock scan_clk4 -data_pins]

# branch group 2 into the top group's registers
set_false_path -hold -from [get_clocks scan_clk2] -to [all_registers -clock scan_clk4 -data_pins]

# branch group 3 into the top group's registers
set_false_path -hold -from [get_clocks scan_clk3] -to [all_registers -clock scan_clk4 -data_pins]

# top group's registers into the branch groups
set_false_path -hold -from [all_registers -clock scan_clk4 -clock_pins] \
    -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
