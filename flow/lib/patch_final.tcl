# ===========================================================================
# patch_final.tcl: checks and database of a metal patch
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_def $layout_dir/5_spliced.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wiring of the whole design
set opens [check_wiring -verbose]
detailed_route -check_only -output_drc $report_dir/5_final.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_final.antenna.rpt

# New wires
set report [open $report_dir/5_final.wires.rpt w]
puts $report [format "%-44s %10s %s" net length_um layers]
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
puts $report [format "longest new wire %.1f um" $longest]
puts $report "wiring faults $opens"
close $report
puts [exec cat $report_dir/5_final.wires.rpt]

if {$opens > 0} {
  error "The patched wiring has $opens faults"
}

save_stage 5_final
