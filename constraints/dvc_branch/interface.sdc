# ===========================================================================
# interface.sdc: dvc_branch design rules and port budgets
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

# The timing views are written without drivers, so that the top's own cells
# drive the branch pins there.
if {![info exists sdc_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every functional port is given half of the cycle outside the branch. The
# binding cases are the read port, whose request leaves the register at the
# die centre and whose data returns to the combiner there over up to 2.8 mm of
# top wiring, and the status ports of u_branch3, up to 5.3 mm from the west
# column. The carrier pins stand just above the branch, so the top adds a port
# buffer and under 0.1 mm of wire to the 40% that the top port is given.
# Minimum delays are zero, so that the branch alone holds the SRAM hold times.
# Budgets count from the mean clock arrival at the registers, which the
# sign-off's helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival $clock]
set port_delay [expr {0.50 * $period}]
set scan_delay [expr {$scan_share * $period}]

proc port_budget {direction delay ports} {
    upvar outside outside
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0.0    $ports
}

# carrier port
port_budget input  $port_delay [get_ports {car_valid car_i* car_q* car_index* car_start car_null}]
port_budget output $port_delay [get_ports car_ready]

# read port and slot release
port_budget input  $port_delay [get_ports {rd_req rd_addr* rd_release rd_release_slot}]
port_budget output $port_delay [get_ports rd_data*]

# symbol reports
port_budget output $port_delay [get_ports sym_*]

# configuration and status
port_budget input  $port_delay [get_ports cfg_*]
port_budget output $port_delay [get_ports stat_*]

# memory BIST
port_budget input  $port_delay [get_ports bist_* -filter "direction == input"]
port_budget output $port_delay [get_ports bist_fail*]

# core reset, released by the top's synchronizer
port_budget input  $port_delay [get_ports rst_n]

# scan
port_budget input  $scan_delay [get_ports {scan_in* scan_en}]
port_budget output $scan_delay [get_ports scan_out*]
