# ===========================================================================
# clock.tcl: dvc_branch clock tree with the SRAM clock pins
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder gives macro sinks a tree of their own, whose lead over the
# registers it does not control. The SRAM clock pins are taken off the clock
# net here and joined to the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [master_insts $sram_master] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# IHP's fanout limit of 8 holds on clock nets as well, so no cluster may
# exceed it.
set clock_tree_options {}
run_hook clock_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  {*}$clock_tree_options

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# A leaf is traced back through the tree's buffers to the net that the tree
# was built on, so that a pin never moves behind a clock gate.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Each SRAM is clocked ahead of the registers by sram_clock_advance, for its
# read path. A pin joins the tree net of its own clock, with room under the
# cluster size, whose arrival at the pin comes nearest that target. Each
# candidate is joined and timed in turn.
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$mean_arrival - $sram_clock_advance}]
puts [format "Register clock pins: %d, mean arrival %.3f ns; SRAM target %.3f ns" \
  [llength $arrivals] $mean_arrival $sram_target]

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
    continue
  }
  lappend tree_nets $net
}

set reach [expr {$sram_clock_reach * $dbu}]
foreach {iterm root} $sram_clock_pins {
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set best ""
  set best_error 1e12
  set best_arrival ""
  foreach net $tree_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $cluster_size || [clock_root $net] ne $root} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    set driver_arrival [pin_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$driver_arrival eq "" || $driver_arrival > $sram_target + 0.05 ||
        $driver_arrival < $sram_target - 0.40} {
      continue
    }
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival [get_pins $pin_name]]
    $iterm disconnect
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival - $sram_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no tree net within reach has room for $pin_name"
  }
  $iterm connect $best
  estimate_parasitics -placement
  puts [format "%s joins %s, arrival %.3f ns, %.3f ns ahead of the mean" $pin_name \
    [$best getName] $best_arrival [expr {$mean_arrival - $best_arrival}]]
}
