# ===========================================================================
# port_timing.tcl: port constraints and clock-to-output by flat timing
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]
set_thread_count [check_env THREADS 1]

set level   [check_env LEVEL]
set corner  [check_env CORNER]
set handoff [check_env HANDOFF_DIR build/handoff]
set load    [check_env PORT_LOAD 0.010]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The delivered netlists and parasitics, the top with the branch netlist
# under each of its four instances
foreach lib $::check_liberty($corner) {
  read_liberty [check_file $lib]
}
if {$level eq "dvc_top"} {
  read_verilog [check_file $handoff/dvc_branch/dvc_branch.v]
}
read_verilog [check_file $handoff/$level/$level.v]
link_design -hier $level

set ::clock_tree_built 1
read_sdc [check_file constraints/$level/views.sdc]
set_propagated_clock [all_clocks]

read_spef [check_file $handoff/$level/${level}_$corner.spef]
if {$level eq "dvc_top"} {
  for {set branch 0} {$branch < 4} {incr branch} {
    read_spef -path u_branch$branch [check_file $handoff/dvc_branch/dvc_branch_$corner.spef]
  }
}

# The timing model leaves out clock uncertainty, and is read at zero input
# slew and at one output load.
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Clocks defined on a port. A generated clock is followed to its port through
# the clock path of each check, which starts there.
set port_clocks {}
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  if {[llength $source] == 1 && [get_property $source is_port]
      && [get_property $source direction] eq "input"} {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}
if {![dict size $port_clocks]} {
  error "no clock is defined on an input port"
}
puts "port clocks: $port_clocks"

# The edge of a port clock at a time, every clock rising at zero with a
# duty cycle of one half, as the views SDC creates them
proc port_edge {port time} {
  set period [get_property [get_clocks [dict get $::port_clocks $port]] period]
  set phase [expr {fmod($time * 1e9, $period) / $period}]
  if {$phase < 1e-4 || $phase > 1 - 1e-4} {
    return rise
  }
  if {abs($phase - 0.5) < 1e-4} {
    return fall
  }
  error "edge at $time s is not an edge of $port"
}

# The input port at the start of a clock path
proc clock_start {path} {
  set start [get_full_name [lindex [$path pins] end]]
  if {![dict exists $::port_clocks $start]} {
    error "clock path from $start, which is not a clock port"
  }
  return $start
}

proc keep {figures key value larger} {
  if {![dict exists $figures $key]
      || ($larger && $value > [dict get $figures $key])
      || (!$larger && $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
  return $figures
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Each input is given an arrival of zero at each port clock in turn, and is
# judged at the registers clocked from that port. At an endpoint, setup is
# the data delay from the port less the capture clock delay plus the library
# check, and hold the reverse, as the model counts them. The clock delay is
# read from the clock path, which counts from the start of the clock's
# period, because a path delay exception that ignores clock latency leaves
# it out of the check and moves the capture time. The port takes the largest figure over its endpoints,
# for each clock edge.
set nanoseconds 1e9
set pattern [check_env PORTS *]
foreach port [lsort [lmap pin [get_ports $pattern -filter "direction == input"] { get_full_name $pin }]] {
  if {[dict exists $port_clocks $port]} {
    continue
  }
  set figures {}
  dict for {clock_port clock} $port_clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach data {rise fall} {
      foreach {check min_max} {setup max hold min} {
        set ends [find_timing_paths -${data}_from [get_ports $port] -path_delay $min_max \
                    -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end target_clk] eq "NULL" || !([$end is_check] || [$end is_path_delay])} {
            continue
          }
          set related [clock_start [$end target_clk_path]]
          if {$related ne $clock_port} {
            continue
          }
          set points [$end points]
          set delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
          set capture [[$end target_clk_edge] time]
          set latency [expr {[[$end target_clk_path] arrival] - $capture}]
          if {$check eq "setup"} {
            set value [expr {$delay - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $delay + [$end margin]}]
          }
          set key [list $check $data $related [port_edge $related $capture]]
          set figures [keep $figures $key [expr {$value * $nanoseconds}] 1]
        }
      }
    }
  }
  dict for {key value} $figures {
    puts [format "PORT input %s %s %.5f" $port $key $value]
  }
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# Clock-to-output is the data arrival at the port less the time of the
# launching clock edge, which may belong to a generated clock. Each clock is
# taken to rise at zero with a duty cycle of one half. The model
# keeps the derates of the views SDC in its checks but not in its delays,
# which the timing that reads it derates, so they are timed without.
unset_timing_derate

foreach port [lsort [lmap pin [get_ports $pattern -filter "direction == output"] { get_full_name $pin }]] {
  set figures {}
  foreach data {rise fall} {
    foreach min_max {max min} {
      set ends [find_timing_paths -${data}_to [get_ports $port] -path_delay $min_max \
                  -group_path_count 200 -endpoint_path_count 200 -unconstrained]
      foreach end $ends {
        set path [$end path]
        set related [get_full_name [lindex [$path pins] end]]
        if {![dict exists $port_clocks $related]} {
          continue
        }

        # The path's tag names the launching clock and its edge.
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
          error "tag of a path to $port not understood: [$path tag]"
        }
        set period [get_property [get_clocks $clock] period]
        set time [expr {$edge eq "^" ? 0.0 : $period / 2 * 1e-9}]
        set value [expr {([$end data_arrival_time] - $time) * $nanoseconds}]
        set key [list $min_max $data $related [port_edge $related $time]]
        set figures [keep $figures $key $value [expr {$min_max eq "max"}]]
      }
    }
  }
  dict for {key value} $figures {
    puts [format "PORT output %s %s %.5f" $port $key $value]
  }
}
puts "PORT finished"
