# ===========================================================================
# mode_timing.tcl: delivered SDC of one mode on the delivered layout
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]
set_thread_count [check_env THREADS 1]

set level   [check_env LEVEL]
set mode    [check_env MODE]
set corner  [check_env CORNER]
set handoff [check_env HANDOFF_DIR build/handoff]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The top takes the branches from their delivered Liberty, as its sign-off
# does.
foreach lib $::check_liberty($corner) {
  read_liberty [check_file $lib]
}
if {$level eq "dvc_top"} {
  read_liberty [check_file $handoff/dvc_branch/dvc_branch_$corner.lib]
}
read_verilog [check_file $handoff/$level/$level.v]
link_design $level

# The written SDC stands alone: it sets its own propagated clocks.
sta::redirect_string_begin
set failed [catch {read_sdc [check_file $handoff/$level/${level}_$mode.sdc]} message]
set text [sta::redirect_string_end]
puts $text
if {$failed} {
  error "SDC of $mode: $message"
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  error "SDC of $mode read with a message: $line"
}
read_spef [check_file $handoff/$level/${level}_$corner.spef]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
if {[regexp {unconstrained} $text]
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  error "unconstrained endpoints reported in a form not understood:\n$text"
}
puts $text
foreach line [split $text "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    puts "UNCONSTRAINED $name"
  }
}

set propagated 0
foreach clock [all_clocks] {
  incr propagated [get_property $clock is_propagated]
}
puts "RESULT clocks [llength [all_clocks]]"
puts "RESULT propagated $propagated"
puts "RESULT unconstrained $unconstrained"
puts [format "RESULT setup_wns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "RESULT hold_wns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "RESULT done"
