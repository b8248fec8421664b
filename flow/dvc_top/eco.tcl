# ===========================================================================
# eco.tcl: dvc_top repair of the routed database
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 4_route 1
read_test_modes
extract_for_timing 4_route
report_stage 5_eco_in

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed database: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

# Sign-off reads the slow corner with 12% more capacitance than this
# extraction, so slews are held to the same margin as at global route.
repair_design -slew_margin $slew_margin

# A weak driver that spans a long way is sized up, to strength 16 beyond
# strongest_net_span. Sign-off read 1.15 ns on a 1.3 mm net behind an
# inverter of strength 2, and 1.19 ns on the 2.2 mm test_mode net behind one
# of strength 8 (0.63 ns in this extraction), which neither this extraction
# nor the resizer's estimate showed.
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
set stronger {sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8
              sg13g2_inv_8 sg13g2_inv_8
              sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
              sg13g2_buf_8 sg13g2_buf_8}
set strongest {sg13g2_inv_1 sg13g2_inv_16 sg13g2_inv_2 sg13g2_inv_16 sg13g2_inv_4 sg13g2_inv_16
               sg13g2_inv_8 sg13g2_inv_16
               sg13g2_buf_1 sg13g2_buf_16 sg13g2_buf_2 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_16
               sg13g2_buf_8 sg13g2_buf_16}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![dict exists $stronger [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$span > $long_net_span * $dbu} {
    set inst [$driver getInst]
    set master [dict get $stronger [[$inst getMaster] getName]]
    if {$span > $strongest_net_span * $dbu} {
      set master [dict get $strongest [[$inst getMaster] getName]]
    }
    if {$span > $strongest_net_span * $dbu} {
      lappend split_nets $net
    }
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    puts [format "Long net %s: %s from %s to %s over %.0f um" [$net getName] [$inst getName] \
      [[$inst getMaster] getName] $master [expr {double($span) / $dbu}]]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
set resized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && (![dict exists $before [$inst getName]] ||
      [dict get $before [$inst getName]] ne [[$inst getMaster] getName])} {
    incr resized
  }
}
puts "Slew repair on the routed database: $resized cells new or resized"

# Setup repair may take out a port's buffer, as it did on s_axi_aresetn into
# the AXI reset synchronizer and the test-mode bypass mux. Sign-off wants a
# buffer between every port and its logic, so such a port gets one again
# beside its pin.
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [string match {sg13g2_antenna*} [$master getName]]} {
      continue
    }
    lappend loads $iterm
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    lappend bare_ports [list $bterm $loads]
  }
}

if {$resized == 0 && [llength $split_nets] == 0 && [llength $bare_ports] == 0
    && $setup_slack >= $setup_margin && $hold_slack >= 0} {
  puts "Nothing to repair"
  save_stage 5_final
  report_stage 5_final
  exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The loads of a net beyond strongest_net_span move behind a buffer at their
# centre, so that the long wire drives one input. The test_mode net runs
# down a channel between two branches from the tree along the north edge.
foreach net $split_nets {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] split_buffer_[$net getName]]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block split_[$net getName]]
  $load_net setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  puts [format "Split net %s: %d loads behind %s" [$net getName] [llength $loads] [$buffer getName]]
}

foreach port $bare_ports {
  lassign $port bterm loads
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -location $location \
    -load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
    -buffer_name port_${name} -net_name port_${name}
  puts [format "Port %s: %d loads behind a new %s" [$bterm getName] [llength $loads] $port_buffer]
}

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Cells that were there before stay where they are, so only the new and
# resized ones are legalized and the routed wires of the rest remain valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of the touched nets
# ---------------------------------------------------------------------------

# A net is rerouted when a cell on it is new or resized, or was removed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    dict unset before $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  dict unset before $name
}
puts "Cells removed by the repair: [dict size $before]"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $touched [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets rerouted: [dict size $touched]"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/5_final.drc.rpt -droute_end_iter $route_end_iter -verbose 1
check_antennas -report_file $report_dir/5_final.antenna.rpt

save_stage 5_final

extract_for_timing 5_final
report_stage 5_final
