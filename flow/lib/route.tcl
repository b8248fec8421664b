# ===========================================================================
# route.tcl: global route, repair, fill and detailed route
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 3_cts 1
read_test_modes

# ---------------------------------------------------------------------------
# Boundary diodes
# ---------------------------------------------------------------------------

source_if_present $level_dir/antenna.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The router writes a congestion report only where some gcell edge exceeds
# its adjusted capacity, so a report of an earlier run is removed first and
# an empty one says that none did.
proc begin_congestion_report {file} {
  file delete -force $file
}
proc end_congestion_report {file} {
  if {![file exists $file]} {
    set out [open $file w]
    puts $out "# No gcell edge exceeds its adjusted capacity."
    close $out
  }
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
begin_congestion_report $report_dir/4_route.congestion.rpt
global_route -congestion_report_file $report_dir/4_route.congestion.rpt -verbose
end_congestion_report $report_dir/4_route.congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 4_groute

global_route -start_incremental
source_if_present $level_dir/scan_balance.tcl
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
begin_congestion_report $report_dir/4_route.congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/4_route.congestion_repair.rpt
end_congestion_report $report_dir/4_route.congestion_repair.rpt

repair_antennas $antenna_diode -iterations 3
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/4_route.drc.rpt -droute_end_iter $route_end_iter -verbose 1

check_antennas -report_file $report_dir/4_route.antenna.rpt

save_stage 4_route

extract_for_timing 4_route
report_stage 4_route
