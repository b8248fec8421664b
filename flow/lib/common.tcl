# ===========================================================================
# common.tcl: libraries, stage databases, hooks and reports
# ===========================================================================

source $::env(LEVEL_SETUP)
set_thread_count $::env(THREADS)

# Settings that a level may leave out
if {![info exists slew_margin]} {
  set slew_margin 0
}

file mkdir $::layout_dir $::report_dir

# ---------------------------------------------------------------------------
# Libraries and constraints
# ---------------------------------------------------------------------------

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::liberty($corners) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# The SDC reads ::clock_tree_built to count port budgets from the tree.
proc read_constraints {sdc tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  set_dont_use $::dont_use
}

# A level may list further modes with their SDC files in test_modes. They
# are timed beside the flow SDC at the slow and fast corners, so that every
# repair keeps their hold as well.
proc read_test_modes {} {
  if {![info exists ::test_modes]} {
    return
  }

  # The first mode named takes over the default one and drops its
  # constraints, so the flow SDC is read again under a name of its own.
  set_mode flow
  read_constraints $::sdc_file 1
  foreach {mode sdc} $::test_modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::liberty($corner)
    }
    read_constraints $sdc 1
  }
  set_mode flow
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------

proc load_stage {stage tree_built {corners {slow fast}}} {
  read_libraries $corners
  read_db $::layout_dir/$stage.odb
  read_constraints $::sdc_file $tree_built
}

# Extracted parasitics reach the timer through a SPEF file.
# The kit has one set of extraction rules. Sign-off takes the slow and fast
# corners as that extraction with its capacitance scaled, so the parasitics
# and timing views of a corner are scaled alike.
array set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_for_timing {name {corner ""}} {
  extract_parasitics -ext_model_file $::rcx_rules
  if {$corner eq ""} {
    write_spef $::layout_dir/$name.spef
  } else {
    write_spef $::layout_dir/$name.nominal.spef
    exec python3 [file join $::env(FLOW_LIB) scale_spef.py] $::layout_dir/$name.nominal.spef \
      $::layout_dir/$name.spef --corner $corner --scale $::corner_cap_scale($corner)
    file delete $::layout_dir/$name.nominal.spef
  }
  read_spef $::layout_dir/$name.spef
}

# A corner's parasitics are the level's final extraction with the corner's
# scale, so that every view of the level rests on the same extraction. Two
# extractions of one database in different sessions were seen to differ on
# one net.
proc read_final_corner {corner} {
  exec python3 [file join $::env(FLOW_LIB) scale_spef.py] $::layout_dir/final.spef \
    $::layout_dir/final_$corner.spef --corner $corner --scale $::corner_cap_scale($corner)
  read_spef $::layout_dir/final_$corner.spef
}

proc save_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_insts {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}

# ---------------------------------------------------------------------------
# Tie sharing
# ---------------------------------------------------------------------------

# After repair_tie_fanout every tie drives one load. Neighbouring ties of a
# master are merged, in bands of rows swept in a serpentine, into groups of
# at most max_loads loads that span at most max_span um, so that the tie
# cells cost little area while no tie net reaches the fanout at which the
# placer would buffer it.
proc share_ties {tie_pin max_loads max_span} {
  lassign [split $tie_pin /] master_name pin_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($max_span * $dbu)}]
  set entries {}
  foreach inst [master_insts $master_name] {
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    set key_x [expr {$row_band % 2 ? -$x : $x}]
    lappend entries [list $row_band $key_x [$inst getName] $inst $net [lindex $loads 0] $x $y]
  }
  set entries [lsort -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]

  set merged 0
  set keeper ""
  foreach entry $entries {
    lassign $entry row_band key_x name inst net load x y
    if {$keeper ne ""} {
      set xl [expr {min($box_xl, $x)}]
      set xh [expr {max($box_xh, $x)}]
      set yl [expr {min($box_yl, $y)}]
      set yh [expr {max($box_yh, $y)}]
      if {$count < $max_loads && $row_band == $keeper_band && \
          [expr {($xh - $xl) + ($yh - $yl)}] <= $band} {
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set box_xl $xl
        set box_xh $xh
        set box_yl $yl
        set box_yh $yh
        incr count
        incr merged
        continue
      }
    }
    set keeper $inst
    set keeper_net $net
    set keeper_band $row_band
    set count 1
    set box_xl $x
    set box_xh $x
    set box_yl $y
    set box_yh $y
  }
  puts "share_ties: $tie_pin, [llength $entries] ties of one load, $merged merged"
}

# ---------------------------------------------------------------------------
# Hooks
# ---------------------------------------------------------------------------

# Tool-specific commands live outside the flow, in the folder that
# TOOL_HOOKS names, one file per hook point.
proc run_hook {name} {
  if {![info exists ::env(TOOL_HOOKS)]} {
    return
  }
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "Hook $name: $hook"
    uplevel #0 [list source $hook]
  }
}

proc source_if_present {script} {
  if {[file exists $script]} {
    puts "Sourcing $script"
    uplevel #0 [list source $script]
  } else {
    puts "Not present, skipped: $script"
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Standard-cell area without fillers, over core area less macro area, and
# the share of that cell area taken by hold buffers.
proc plan_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cell_area [expr {$cell_area / ($core_area - $macro_area)}] \
    [expr {$hold_area / $cell_area}]]
}

# One line of figures per stage, read by the run records.
proc write_metrics {stage} {
  lassign [plan_utilization] cell_area util hold_share
  set file [open $::report_dir/$stage.metrics w]
  puts $file [format "%-16s %s" stage $stage]
  foreach {name value} [list \
      setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
      hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
    puts $file [format "%-16s %.3f" $name [sta::time_sta_ui $value]]
  }
  puts $file [format "%-16s %.0f" cell_area $cell_area]
  puts $file [format "%-16s %.4f" utilization $util]
  puts $file [format "%-16s %.4f" hold_share $hold_share]
  puts $file [format "%-16s %d" instances [llength [[ord::get_db_block] getInsts]]]
  close $file
  puts "Metrics of $stage:"
  puts [exec cat $::report_dir/$stage.metrics]
}

proc report_stage {stage} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::report_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $::report_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/$stage.limits.rpt
  write_metrics $stage
}
