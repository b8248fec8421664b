# ===========================================================================
# patch_final.tcl: checks and database of a metal patch
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_def $layout_dir/5_spliced.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wiring of the whole design
# A branch that led to a pin that left its net is cut back to the held
# layers and no further, so it can end open there. Any other fault fails.
check_wiring -verbose
detailed_route -check_only -output_drc $report_dir/5_final.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_final.antenna.rpt
set dead_ends 0
set faults 0
foreach line [split [exec cat $report_dir/5_final.drc.rpt] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    if {$type eq "DeadEnd"} {
      incr dead_ends
    } else {
      incr faults
    }
  }
}

# New wires
set report [open $report_dir/5_final.wires.rpt w]
puts $report [format "%-44s %10s %s" net net_um layers]
set longest 0.0
foreach name [split [string trim [exec cat $layout_dir/5_patch.nets]] "\n"] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {double([$wire getLength]) / $dbu}]
  set longest [expr {max($longest, $length)}]
  set layers [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  puts $report [format "%-44s %10.1f %s" $name $length [lsort [dict keys $layers]]]
}
puts $report ""
puts $report [format "longest changed net %.1f um" $longest]
puts $report "dead ends of held wiring $dead_ends"
puts $report "other wiring faults $faults"
close $report
puts [exec cat $report_dir/5_final.wires.rpt]

if {$faults > 0} {
  error "The patched wiring has $faults faults besides dead ends"
}

save_stage 5_final
