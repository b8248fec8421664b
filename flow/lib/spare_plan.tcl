# ===========================================================================
# spare_plan.tcl: spare-cell island kinds for both levels
# ===========================================================================

# Two island kinds alternate on the grid like the squares of a chess board,
# so that each kind of gate lies as close to any row, measured along x plus
# y, as it would if every island held it. Each tie cell drives at most eight
# inputs, the library's fanout limit.
set spare_island_kinds {
  A {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1
     sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1}
  B {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1
     sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
}
set spare_tie_high     sg13g2_tiehi
set spare_tie_low      sg13g2_tielo
set spare_tie_fanout   8

# A spare flip-flop holds still: clock, scan enable and both data inputs low,
# reset released.
set spare_flop_high_pins {RESET_B}

# An island is two rows of cells, centred on its grid point.
set spare_island_rows  2
set spare_prefix       spare

# Area that the islands take, for the floorplan's core size
proc spare_area {islands} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set total 0.0
  set kinds [dict keys $::spare_island_kinds]
  foreach kind $kinds {
    foreach master_name [dict get $::spare_island_kinds $kind] {
      set master [$db findMaster $master_name]
      set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {$total / [llength $kinds] * $islands}]
}
