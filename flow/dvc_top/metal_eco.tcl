# ===========================================================================
# metal_eco.tcl: dvc_top patch through spare cells, netlist edits
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_def $::env(ECO_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]
set moved_pins {}
set cut_pins {}
set added_pins {}

# Bus bits are escaped in the database's names, and not in the netlists'.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "Patch names instance $name, which the start database lacks"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "New net $name"
  }
  return $net
}

# Moves one pin onto a net. Both nets lose their wires and are routed again.
proc patch_pin {inst_name pin_name net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "Instance $inst_name has no pin $pin_name"
  }
  set net [find_or_create_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "Pin $inst_name/$pin_name is on supply net [$old getName]"
    }
    dict set ::changed [$old getName] 1
    set box [$iterm getBBox]
    lappend ::cut_pins [list [$old getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  lappend ::added_pins [list [$net getName] [[$iterm getInst] getName] $pin_name]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::moved_pins [list $inst_name $pin_name $old_name $net_name]
}

# Declares that a flip-flop now holds its register bit true or inverted, for
# the scan chain description.
set polarities {}
proc patch_polarity {inst_name polarity} {
  if {$polarity ni {true inverted}} {
    error "Polarity of $inst_name must be true or inverted"
  }
  lappend ::polarities [list [[find_inst $inst_name] getName] $polarity]
}

source $::env(ECO_PATCH)

# ---------------------------------------------------------------------------
# Checks of the edits
# ---------------------------------------------------------------------------

# Every changed net keeps exactly one driver and at least one load, and no
# spare's input is left open.
set faults 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    puts "Fault: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "Fault: spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "The patch leaves $faults faults"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Island kinds from the start layout's spare report
set island_kind [dict create]
foreach line [split [exec cat $::env(ECO_SPARE_REPORT)] "\n"] {
  if {[regexp {^(spare_\d+)\s+([A-Z])\s} $line -> island kind]} {
    dict set island_kind $island $kind
  }
}

set used [dict create]
foreach pin $moved_pins {
  set name [lindex $pin 0]
  if {[regexp {^(spare_\d+)_} $name -> island]} {
    set inst [find_inst $name]
    dict set used $name [list $island [dict get $island_kind $island] [[$inst getMaster] getName]]
  }
}

set report [open $report_dir/5_patch.rpt w]
puts $report "start     $::env(ECO_START)"
puts $report "patch     $::env(ECO_PATCH)"
puts $report ""
puts $report [format "%-28s %-8s %-5s %-18s %10s %10s" spare island kind cell x_um y_um]
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] island kind master
  lassign [[find_inst $name] getLocation] x y
  puts $report [format "%-28s %-8s %-5s %-18s %10.2f %10.2f" $name $island $kind $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report ""
puts $report [format "%-44s %-6s %-28s %s" instance pin "net before" "net after"]
foreach pin $moved_pins {
  puts $report [format "%-44s %-6s %-28s %s" {*}$pin]
}
puts $report ""
puts $report "nets whose pins changed: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $report "  $name"
}
close $report
puts [exec cat $report_dir/5_patch.rpt]

# Changed nets keep their wires. A pin that left a net is cut from it where
# its wiring lands on the pin, and a pin that joined it is wired to it on the
# patch layers, so the wiring above them stays as it was.
set file [open $layout_dir/5_patch.nets w]
foreach name [lsort [dict keys $changed]] {
  puts $file [[$block findNet $name] getName]
}
close $file
set file [open $layout_dir/5_patch.cuts w]
foreach cut $cut_pins {
  puts $file [join $cut " "]
}
close $file
set file [open $layout_dir/5_patch.polarity w]
foreach entry $polarities {
  puts $file [join $entry " "]
}
close $file
set file [open $layout_dir/5_patch.adds w]
foreach add $added_pins {
  puts $file [join $add " "]
}
close $file

write_def $layout_dir/5_patch.def
