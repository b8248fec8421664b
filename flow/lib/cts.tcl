# ===========================================================================
# cts.tcl: clock tree, port budgets and timing repair
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 2_spares 0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree builder stops on a dont_touch flip-flop, even one whose clock is
# tied, so the spare flip-flops are freed while it runs.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

estimate_parasitics -placement
source $level_dir/clock.tcl

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "Spare flip-flops held again after the tree: [llength $spare_flops]"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The SDC counts port delays from the mean clock arrival once the tree is
# built, so it is read again now.
read_constraints $sdc_file 1
estimate_parasitics -placement
report_clock_skew > $report_dir/3_cts.skew.rpt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
