# ===========================================================================
# grade.tcl: the core clock period of the speed grade
# ===========================================================================

# The layout is built for the 135 MHz grade, so the flow and the hand-off
# views take 7.407 ns. The same final databases are signed off at 115 MHz as
# well: the second configuration of each level, and the project's checks at
# that grade, set PERIOD to 8.695 ns. Every bound that follows from the core
# period (port budgets, the reset bound, the TCK synchronizer's maximum
# delay and the divided AXI clock) is derived from grade_period.
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
    set grade_period $::env(PERIOD)
} else {
    set grade_period 7.407
}
