# ===========================================================================
# pdn.tcl: dvc_top power grid on TopMetal1 and TopMetal2
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------

set branches [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} [master_insts $branch_master]]
lassign [box_um [[lindex $branches 0] getBBox]] first_lx - first_ux
lassign [box_um [[lindex $branches 1] getBBox]] second_lx
set branch_pitch [expr {$second_lx - $first_lx}]
set channel      [expr {$second_lx - $first_ux}]
set core_lx_um   [lindex [box_um [$block getCoreArea]] 0]

# TopMetal1 may not cross a branch. Its pitch divides the branch pitch, so
# that one VDD and VSS pair lands in the middle of every channel.
set tm1_pitch [expr {$branch_pitch / $tm1_per_branch}]
set tm1_pair  [expr {2 * $tm1_width + $tm1_spacing}]
if {$tm1_pair > $channel - 4.0} {
  error "a TopMetal1 pair of $tm1_pair um does not fit a $channel um channel"
}
set tm1_first  [expr {$first_ux + ($channel - $tm1_pair + $tm1_width) / 2 - $core_lx_um}]
set tm1_offset [expr {$tm1_first - floor($tm1_first / $tm1_pitch) * $tm1_pitch}]
puts [format "TopMetal1 pairs every %.3f um from %.3f um" $tm1_pitch $tm1_offset]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset [expr {$tm2_pitch / 4}] -extend_to_core_ring

# The Metal1 rails reach a TopMetal1 strap through a via stack at each
# crossing. A stack as wide as the strap closed Metal2 to Metal5 along the
# rails under it, so the vertical layers had almost no track across the
# rows under 43% of the strip, and global route overflowed there. The stack
# keeps to a few cuts side by side in the middle of the strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Branch grid
# ---------------------------------------------------------------------------

# The branch supply pins lie on TopMetal1, and the TopMetal2 straps that
# pass over a branch drop onto them.
define_pdn_grid -name branch -macro -cells $branch_master -grid_over_boundary -voltage_domains CORE \
  -halo $branch_halo_y
add_pdn_connect -grid branch -layers {TopMetal1 TopMetal2}

pdngen

# ---------------------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------------------

# Each rail is fed at three points of its ring on each long edge. They are
# the supply pins of the block and the sources of the sign-off's static
# drop analysis.
proc ring_sides {net_name} {
  set sides {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$wire getDX] > [$wire getDY]} {
        lappend sides [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set sides [lsort -integer -index 0 $sides]
  return [list [lindex $sides 0] [lindex $sides end]]
}

set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set die_width_um [lindex [box_um [$block getDieArea]] 2]
set tap_file [open $report_dir/supply_taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side [ring_sides $net_name] edge {south north} {
    lassign $side y_min y_max
    set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
    for {set k 0} {$k < $taps_per_edge} {incr k} {
      set x [expr {$die_width_um * (2 * $k + 1) / (2.0 * $taps_per_edge)}]
      set x_min [expr {round(($x - $ring_width / 2) * $dbu)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer $x_min $y_min [expr {$x_min + round($ring_width * $dbu)}] $y_max
      $pin setPlacementStatus FIRM
      puts $tap_file [format "%-4s %-6s TopMetal2 %9.2f %8.2f" $net_name $edge $x $y]
    }
  }
}
close $tap_file
puts [exec cat $report_dir/supply_taps.txt]
