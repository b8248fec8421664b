# ===========================================================================
# functional_eco.tcl: dvc_top logic patch on the routed database
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints $sdc_file 1
read_test_modes
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [dict create]

source scan/scan_lib.tcl

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------

extract_for_timing 5_eco_start
foreach {name kind} {setup_before max hold_before min} {
  dict set figures $name [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
puts "Start database: setup [dict get $figures setup_before] ns, hold [dict get $figures hold_before] ns"

# Every cell with its master and place, and the cells that drive nothing
# already, which the sweep leaves alone
set before [dict create]
set unloaded_before [dict create]
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {![$master isBlock] && [drives_nothing $inst]} {
    dict set unloaded_before [$inst getName] 1
  }
}

# Nets whose pins change lose their wires before the incremental route.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}
proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Bus bits are escaped in the database's names, and not in the netlists'.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Removed registers
# ---------------------------------------------------------------------------

# The scan chain closes over each removed flip-flop: the scan input of its
# successor, which its Q reaches directly or through buffers, moves to the
# net on its own scan input. The pin itself moves, because a buffer on the
# way may also serve functional loads.
proc scan_successor {net exclude depth} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $exclude || ![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
      return $load
    }
    set master [[$inst getMaster] getName]
    if {$depth < 8 && ([string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master])} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        set found [scan_successor $next $exclude [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set removed_names {}
foreach name $eco_removed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the start database"
  }
  set scan_input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$scan_input eq "NULL" || $output eq "NULL"} {
    error "removed register $name is not on a scan chain"
  }
  set successor [scan_successor $output $inst 0]
  if {$successor eq ""} {
    error "removed register $name leads to no scan input"
  }
  reconnect $successor $scan_input
  lappend removed_names $name
  remove_inst $inst
}

# ---------------------------------------------------------------------------
# New cones
# ---------------------------------------------------------------------------

set cone_nets [dict create]
set new_nets 0
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::cone_nets $name]} {
        dict set ::cone_nets $name [odb::dbNet_create $block "eco_net_[incr ::new_nets]"]
      }
      return [dict get $::cone_nets $name]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "cone input $name is not in the start database"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_net_[incr ::new_nets]"]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cone input port $name is not in the start database"
      }
      return [$bterm getNet]
    }
    default {
      error "cone input $reference cannot be joined"
    }
  }
}

# Added registers are scan flip-flops from the start, under their RTL names.
# Their clock, reset and scan enable are joined once they are placed.
set new_cells {}
set added_regs {}
set like_pins [dict create]
foreach entry $eco_added {
  lassign $entry name master connections
  if {![dict exists $::scan_replacement $master]} {
    error "added register $name is a $master, which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster [dict get $::scan_replacement $master]]
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "like"} {
      dict set like_pins [$inst getName] $pin [lindex $reference 1]
      continue
    }
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added_regs $inst
  lappend new_cells $inst
}

set cell_index 0
foreach cell $eco_cells {
  lassign $cell source master connections
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "no LEF master $master"
  }
  set inst [odb::dbInst_create $block $master_object "eco_cell_[incr cell_index]"]
  foreach {pin reference} $connections {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

foreach change $eco_changed {
  lassign $change name pin reference
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the start database"
  }
  reconnect [$inst findITerm $pin] [patch_net $reference]
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

# Old cone gates, and buffers and clock buffers behind them, that drive
# nothing now are removed until none is left.
proc sweep {} {
  set block [ord::get_db_block]
  set count 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [$master isBlock] || [dict exists $::unloaded_before [$inst getName]]} {
        continue
      }
      if {[drives_nothing $inst]} {
        remove_inst $inst
        incr count
        set again 1
      }
    }
  }
  return $count
}
set swept [sweep]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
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
  if {$drivers == 0 && $loads == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } elseif {$drivers != 1} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    error "net [$net getName] has $drivers drivers and $loads loads after the patch: $pins"
  }
}
puts "Patch: [llength $new_cells] cells added, $swept swept, [llength $removed_names] registers removed,\
  [llength $added_regs] added"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells around it, a
# few rounds so that cells inside a cone follow their neighbours.
proc neighbour_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Clock, reset and scan of the added registers
# ---------------------------------------------------------------------------

proc dict_get_default {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The nearest register that shares the pin's net in the new netlist. A
# clock leaf takes a new sink only below the cluster size of the tree, which
# Liberty's fanout limit sets.
proc nearest_like {inst pin names} {
  set best ""
  foreach name $names {
    set other [find_inst $name]
    if {$other eq "NULL" || ![$other isPlaced]} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$pin eq "CLK" && [llength [$net getITerms]] > $::cluster_size} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {$best eq ""} {
    error "no placed register beside [$inst getName]"
  }
  return $best
}

# Each added flip-flop joins the chain behind the nearest scan flip-flop on
# its own clock leaf, and takes over that flip-flop's successor.
set inserted_after [dict create]
foreach inst $added_regs {
  set name [$inst getName]
  set clock_sibling ""
  dict for {pin names} [dict get $like_pins $name] {
    set sibling [nearest_like $inst $pin $names]
    reconnect [$inst findITerm $pin] [[$sibling findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      set clock_sibling $sibling
    }
  }
  if {$clock_sibling eq "" || [lsearch -exact $::scan_masters [[$clock_sibling getMaster] getName]] < 0} {
    error "added register $name has no scan flip-flop beside it on its clock"
  }
  reconnect [$inst findITerm SCE] [[$clock_sibling findITerm SCE] getNet]
  set chain_net [[$clock_sibling findITerm Q] getNet]
  set successor [scan_successor $chain_net $clock_sibling 0]
  if {$successor eq ""} {
    error "[$clock_sibling getName] ends its chain, so $name cannot follow it"
  }
  reconnect [$inst findITerm SCD] $chain_net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_net_[incr ::new_nets]"]
    [$inst findITerm Q] connect $output
  }
  reconnect $successor $output
  # A later flip-flop behind the same one comes first in the chain.
  set key [string map {\\ {}} [$clock_sibling getName]]
  dict set inserted_after $key [linsert [dict_get_default $inserted_after $key] 0 [$inst getName]]
  puts "Added register $name follows [$clock_sibling getName] on its clock leaf and chain"
}
incr swept [sweep]
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Timing of the touched paths
# ---------------------------------------------------------------------------

# Only the new cells may be sized or buffered, so that every other cell
# keeps its master and place.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $held_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ---------------------------------------------------------------------------
# Wires of the touched nets
# ---------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set figures nets_rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $report_dir/5_eco.congestion.rpt

filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/5_final.drc.rpt -droute_end_iter $route_end_iter -verbose 1
check_antennas -report_file $report_dir/5_final.antenna.rpt
check_placement -verbose

save_stage 5_final

# ---------------------------------------------------------------------------
# Scan chain description
# ---------------------------------------------------------------------------

# The chains of the start database, less the removed flip-flops, whose
# neighbours are joined above
set removed_set [dict create]
foreach name $removed_names {
  dict set removed_set [string map {\\ {}} $name] 1
}
set chains {}
set stream [open $::env(ECO_START_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) in (\S+) out (\S+)} $line -> index in_port out_port]} {
    lappend chains [list $index $in_port $out_port {}]
  } elseif {[regexp {^\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> group edge name]} {
    if {![dict exists $removed_set [string map {\\ {}} $name]]} {
      lset chains end 3 [concat [lindex $chains end 3] [list [list $group $edge $name]]]
    }
    foreach added [dict_get_default $inserted_after [string map {\\ {}} $name]] {
      lset chains end 3 [concat [lindex $chains end 3] [list [list $group $edge $added]]]
    }
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unread line in $::env(ECO_START_CHAINS): $line"
  }
}
close $stream
set stream [open $layout_dir/scan_chains.txt w]
puts $stream "# Scan chains of $design in shift order, from scan/stitch.tcl and, for the"
puts $stream "# registers that the logic patch removed, flow/dvc_top/functional_eco.tcl"
puts $stream "# chain INDEX in PORT out PORT length FLOPS"
puts $stream "#   POSITION GROUP EDGE INSTANCE"
set lengths {}
foreach chain $chains {
  lassign $chain index in_port out_port lines
  puts $stream [format "chain %d in %s out %s length %d" $index $in_port $out_port [llength $lines]]
  set position 0
  foreach line $lines {
    puts $stream [format "  %5d %-10s %-4s %s" [incr position] {*}$line]
  }
  lappend lengths [llength $lines]
}
close $stream
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
dict set figures chain_lengths "$shortest to $longest"
dict set figures chain_spread_pct [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set after [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_master ne [$master getName]} {
    incr resized
  }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
set removed_list {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
    lappend removed_list $name
  }
}
dict set figures cells_added $added
dict set figures cells_removed $removed
dict set figures cells_resized $resized
dict set figures cells_moved $moved
dict set figures registers_removed [llength $removed_names]
dict set figures registers_added [llength $added_regs]
dict set figures cone_cells [llength $new_cells]

extract_for_timing 5_final
foreach {name kind} {setup_after max hold_after min} {
  dict set figures $name [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
report_stage 5_final

set file [open $report_dir/5_eco.figures w]
dict for {name value} $figures {
  puts $file [format "%-20s %s" $name $value]
}
close $file
set file [open $report_dir/5_eco.removed w]
puts $file [join [lsort $removed_list] \n]
close $file
