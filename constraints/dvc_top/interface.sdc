# ===========================================================================
# interface.sdc: dvc_top design rules, port budgets and crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which the
# sign-off's helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
array unset ::port_arrival

proc port_budget {direction clock delay ports} {
    if {![info exists ::port_arrival($clock)]} {
        set ::port_arrival($clock) [at_mean_arrival $clock]
    }
    set_${direction}_delay {*}$::port_arrival($clock) -max $delay $ports
    set_${direction}_delay {*}$::port_arrival($clock) -min 0.0    $ports
}

# carrier and soft-bit ports, each car_ready on the clock of the branch that
# drives it
set data_delay [expr {0.40 * $core_period}]
port_budget input  $core_clock $data_delay [get_ports {car* soft_*} -filter "direction == input"]
port_budget output $core_clock $data_delay [get_ports soft_* -filter "direction == output"]
foreach branch {0 1 2 3} {
    port_budget output [lindex $branch_clocks $branch] $data_delay [get_ports car${branch}_ready]
}

# AXI4-Lite, against the forwarded clock
set axi_inputs [get_ports {s_axi_aw* s_axi_w* s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid
                            s_axi_rready} -filter "direction == input"]
set axi_delay [expr {0.50 * $axi_period}]
port_budget input  axi_clk_out $axi_delay $axi_inputs
port_budget output axi_clk_out $axi_delay [get_ports {s_axi_* irq} -filter "direction == output"]

# JTAG, in every mode
port_budget input  tck 18.0 [get_ports {tdi tms trst_n}]
port_budget output tck 18.0 [get_ports tdo]

# scan, each chain output on the clock of the branch segment that ends it
port_budget input  $core_clock [expr {$scan_share * $core_period}] [get_ports {scan_in* scan_en}]
foreach branch {0 1 2 3} {
    set clock [lindex $branch_clocks $branch]
    set bits  [lmap bit {0 1 2 3} { format {scan_out[%d]} [expr {4 * $branch + $bit}] }]
    port_budget output $clock [expr {$scan_share * $core_period}] [get_ports $bits]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n and s_axi_aresetn are asynchronous. In operation they reach only the
# reset synchronizers. In test mode the synchronizers are bypassed and the
# pins reach every register, within half a scan period.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports

# An asynchronous reset has no removal relation to the clocks.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings between tck and the core clock
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grade.tcl]

# The TAP's BIST start request and the status request of the BIST controller,
# and the acknowledge of each, cross through two-stage synchronizers. The
# first stage must be reached within one core period of the grade, in every
# mode.
set synchronizer_inputs [get_pins {u_mbist_control.u_jtag_start_sync.stage1_q*/D
                                   u_mbist_control.u_status_acknowledge_sync.stage1_q*/D
                                   u_jtag_tap.u_start_acknowledge_sync.stage1_q*/D
                                   u_jtag_tap.u_status_request_sync.stage1_q*/D}]
set_max_delay $grade_period -ignore_clock_latency -to $synchronizer_inputs

# The ten status bits are not synchronized. The controller holds them from
# its status request until the acknowledge returns, and the TAP loads them
# only after two tck edges of the synchronized request. They get the bound of
# the request, so they settle with it, long before they are loaded.
set status_sources [get_cells u_mbist_control.jtag_status*]
set status_inputs  [get_pins u_jtag_tap.status_q*/D]
set_max_delay $grade_period -ignore_clock_latency -from $status_sources -to $status_inputs

# The crossing signals have no hold relation to the launching clock.
set_false_path -hold -to $synchronizer_inputs
set_false_path -hold -from $status_sources -to $status_inputs

# The BIST start request and the synchronizer of its acknowledge are reset
# only by trst_n and the core reset together. A release by the core reset
# reaches them from clk with no relation to tck, while trst_n still holds the
# TAP in Test-Logic-Reset and the acknowledge is low, so every one of them
# keeps its reset value through the release. The release gets the bound of a
# crossing.
set core_reset_source [get_cells u_clock_reset.u_core_reset_sync.stage2_q*]
set request_resets    [get_pins {u_jtag_tap.mbist_start_q*/RESET_B
                                 u_jtag_tap.u_start_acknowledge_sync.stage*_q*/RESET_B}]
set_max_delay $grade_period -ignore_clock_latency -from $core_reset_source -to $request_resets
set_false_path -hold -from $core_reset_source -to $request_resets

# trst_n also reaches the BIST controller, through that OR with the core
# reset, as the asynchronous reset of a two-stage synchronizer in clk, which
# resets the controller's record of the TAP's request. In test mode the
# synchronizer is bypassed and the OR reaches the record directly. The
# release has no relation to clk and is synchronized there, so it gets the
# bound of an asynchronous reset, counted after the 18 ns that the port's
# budget leaves to tck, and no removal check.
set request_record_resets [get_pins {u_mbist_control.u_request_reset_sync.stage*_q*/RESET_B
                                     u_mbist_control.u_jtag_start_sync.stage*_q*/RESET_B
                                     u_mbist_control.jtag_taken_q*/RESET_B}]
set_max_delay [expr {18.0 + $reset_bound}] -ignore_clock_latency -from [get_ports trst_n] -to $request_record_resets
set_false_path -hold -from [get_ports trst_n] -to $request_record_resets
