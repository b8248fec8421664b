# ===========================================================================
# top_timing_view.tcl: Liberty view of the top at one corner
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

# One corner a session, so that the view keeps its own clock-to-output. The
# final stage's SPEF of the corner is read, not extracted again, so that the
# view and the delivered SPEF agree.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $layout_dir/5_final.odb
read_constraints $::env(VIEWS_SDC) 1
read_spef $layout_dir/final_$corner.spef

file mkdir $views_dir
set model  $views_dir/${design}_$corner.model.lib
set checks $views_dir/${design}_${corner}_checks.txt
write_timing_model -library_name ${design}_$corner $model

# ---------------------------------------------------------------------------
# Input checks
# ---------------------------------------------------------------------------

# The model writer drops exceptions with -to or -through, such as the false
# hold path from trst_n to the BIST request record, and keeps their checks.
# Each input is timed here against each port clock with every exception in
# force, and trim_model.py keeps only the checks found.
set port_clocks {}
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  if {[llength $source] == 1 && [get_property $source is_port]
      && [get_property $source direction] eq "input"} {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

set stream [open $checks w]
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} {
    continue
  }
  puts $stream "port $name"
  dict for {clock_port clock} $port_clocks {
    set_input_delay 0 -clock $clock $port
    foreach {check min_max} {setup max hold min} {
      foreach end [find_timing_paths -from $port -path_delay $min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL" || !([$end is_check] || [$end is_path_delay])} {
          continue
        }
        if {[get_full_name [lindex [[$end target_clk_path] pins] end]] eq $clock_port} {
          puts $stream "check $name $clock_port $check"
          break
        }
      }
    }
  }
}
close $stream

puts [exec python3 [file join $::env(FLOW_LIB) trim_model.py] $model $checks \
        $views_dir/${design}_$corner.lib]
