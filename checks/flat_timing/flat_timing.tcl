# ===========================================================================
# flat_timing.tcl: setup and hold of both levels timed as one
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

set corner [check_env CORNER]
set mode [check_env MODE]
check_load_flat $corner $mode

# Capture with the scan clock ports out of line: GROUP_LATE names the
# groups whose port arrives SKEW_NS after the others.
if {[info exists ::env(SKEW_NS)]} {
    set late_groups {}
    foreach group [check_env GROUP_LATE] {
        lappend late_groups scan_clk$group
    }
    set_clock_latency -source $::env(SKEW_NS) [get_clocks $late_groups]

    # Ports count from the top group's port, as the plain capture run times
    # them. Here only paths between registers are judged.
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3

puts [format "RESULT setup_wns %.3f" [worst_slack -max]]
puts [format "RESULT setup_tns %.3f" [total_negative_slack -max]]
puts [format "RESULT setup_failing %d" [sta::endpoint_violation_count max]]
puts [format "RESULT hold_wns %.3f" [worst_slack -min]]
puts [format "RESULT hold_tns %.3f" [total_negative_slack -min]]
puts [format "RESULT hold_failing %d" [sta::endpoint_violation_count min]]
puts "RESULT done"
