# ===========================================================================
# floorplan.tcl: dvc_top die, branch row, pins and fences
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_libraries {slow fast}
read_verilog $netlist
link_design $design
read_constraints $sdc_file 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc box_um {box} {
  set dbu $::dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

set branches [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} [master_insts $branch_master]]
if {[llength $branches] != 4} {
  error "expected four $branch_master instances, found [llength $branches]"
}
set branch_width  [expr {double([[[lindex $branches 0] getMaster] getWidth]) / $dbu}]
set branch_height [expr {double([[[lindex $branches 0] getMaster] getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------

set die_width   [expr {$west_column + 4 * $branch_width + 3 * $branch_channel + $east_margin}]
set die_width   [expr {ceil($die_width / $site_width) * $site_width}]
set die_height  [expr {ceil($die_width / $die_aspect / $row_height) * $row_height}]
set south_strip [expr {$die_height - $branch_height - $north_margin}]

puts [format "Branch %.2f x %.2f um, die %.2f x %.2f um, south strip %.2f um" \
  $branch_width $branch_height $die_width $die_height $south_strip]
if {$south_strip < $south_strip_min} {
  error [format "south strip of %.1f um is under %.1f um" $south_strip $south_strip_min]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Branch row
# ---------------------------------------------------------------------------

# The pitch is rounded down to whole sites, so no channel grows past its
# setting and every branch pin stays on a track.
set branch_y     [snap_down [expr {$die_height - $north_margin - $branch_height}] $track_pitch_y]
set branch_pitch [snap_down [expr {$branch_width + $branch_channel}] $site_width]
set branch_x     [snap_down $west_column $site_width]
set index 0
foreach inst $branches {
  set x [expr {$branch_x + $index * $branch_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $branch_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  incr index
}

# Rows stop a halo short of the branches, and the channels lose theirs, so
# they carry supply straps only.
cut_rows -halo_width_x $branch_channel -halo_width_y $branch_halo_y

# ---------------------------------------------------------------------------
# North pins
# ---------------------------------------------------------------------------

proc branch_iterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Each carrier port stands right above the branch pin that it feeds, on the
# same layer, so its wire drops straight through the north margin.
set north_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![matches_any $name $north_ports]} {
    continue
  }
  set iterm [branch_iterm $bterm]
  if {$iterm eq ""} {
    error "north port $name reaches no branch pin"
  }
  lassign [box_um [$iterm getBBox]] x0 - x1
  set pin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$pin getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] $die_height] \
    -force_to_die_boundary
  incr north_count
}
puts "North pins above their branches: $north_count"

# ---------------------------------------------------------------------------
# South and west pins
# ---------------------------------------------------------------------------

set centre_x [expr {$die_width / 2}]
set south_names {}
set west_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[matches_any $name $north_ports]} {
    continue
  }
  if {[matches_any $name $south_ports]} {
    lappend south_names $name
  } else {
    lappend west_names $name
  }
}
set south_lx [expr {$centre_x - $south_pin_span / 2}]
set south_ux [expr {$centre_x + $south_pin_span / 2}]
set_io_pin_constraint -pin_names $south_names -region bottom:$south_lx-$south_ux
set_io_pin_constraint -pin_names $west_names -region left:*
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -corner_avoidance $pin_corner_gap -exclude right:*

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Scan replacement rebuilds each flop, so it comes before the fences take
# their cells.
source_if_present scan/insert.tcl

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------

# Synthesis keeps unit names on registers only. A gate joins a fence when
# every load of its output already belongs to that fence. Otherwise the
# placer keeps a unit's gates outside its fence, and they crowd its edges.
set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[matches_any [$inst getName] $foot_units]} {
    dict set member [$inst getName] west_foot
  } elseif {[matches_any [$inst getName] $west_units]} {
    dict set member [$inst getName] west_column
  } elseif {[matches_any [$inst getName] $fifo_units]} {
    dict set member [$inst getName] output_fifo
  } elseif {[matches_any [$inst getName] $centre_units]} {
    dict set member [$inst getName] centre_strip
  }
}
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member $name] || [$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set target ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set target NONE
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name eq $name || ![$load isInputSignal]} {
          continue
        }
        if {![dict exists $member $load_name]} {
          set target NONE
        } elseif {$target eq ""} {
          set target [dict get $member $load_name]
        } elseif {$target ne [dict get $member $load_name]} {
          set target NONE
        }
      }
    }
    if {$target ne "" && $target ne "NONE"} {
      dict set member $name $target
      incr joined
    }
  }
}

set fence_area [dict create west_column 0.0 west_foot 0.0 centre_strip 0.0 output_fifo 0.0]
dict for {name fence} $member {
  set master [[$block findInst $name] getMaster]
  dict set fence_area $fence [expr {[dict get $fence_area $fence] \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The centre fence spans the strip below the branches, and its width gives
# its cells the fence utilization.
set core_top      [expr {$die_height - $core_margin}]
set centre_top    [expr {$branch_y - $fence_gap}]
set centre_area   [expr {[dict get $fence_area centre_strip] + [dict get $fence_area output_fifo]}]
set centre_width  [expr {$centre_area / $fence_util / ($centre_top - $core_margin)}]
set centre_width  [expr {ceil($centre_width / $site_width) * $site_width}]

# The output FIFO's pop logic and data registers stand in a slice of the
# centre fence right above the soft_* pins, so that soft_ready reaches them
# over a short read enable.
set fifo_width    [expr {[dict get $fence_area output_fifo] / $fence_util / ($centre_top - $core_margin)}]
set fifo_width    [expr {ceil($fifo_width / $site_width) * $site_width}]

# The units that the branches' control, status and BIST buses serve stand
# in the strip at the foot of the column, so those buses end there and do
# not turn up the column. The column keeps the units at the west pins.
set foot_width    [expr {[dict get $fence_area west_foot] / $fence_util / ($centre_top - $core_margin)}]
set foot_width    [expr {ceil($foot_width / $site_width) * $site_width}]
set fence_boxes [dict create \
  west_column  [list $core_margin $branch_y [expr {$branch_x - $fence_gap}] $core_top] \
  west_foot    [list $core_margin $core_margin [expr {$core_margin + $foot_width}] $centre_top] \
  centre_strip [list [expr {$centre_x - $centre_width / 2}] $core_margin \
                     [expr {$centre_x - $fifo_width / 2}] $centre_top \
                     [expr {$centre_x + $fifo_width / 2}] $core_margin \
                     [expr {$centre_x + $centre_width / 2}] $centre_top] \
  output_fifo  [list [expr {$centre_x - $fifo_width / 2}] $core_margin \
                     [expr {$centre_x + $fifo_width / 2}] $centre_top]]

# The centre fence flanks the FIFO's slice, since the legalizer cannot
# serve two fences over one place.
foreach name {west_column west_foot centre_strip output_fifo} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach {x0 y0 x1 y1} [dict get $fence_boxes $name] {
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set count 0
  dict for {inst_name fence} $member {
    if {$fence eq $name} {
      $region addInst [$block findInst $inst_name]
      incr count
    }
  }
  if {$count == 0} {
    error "fence $name matches no cell"
  }
  puts [format "Fence %s: %d cells, %.0f um2 of %.0f um2 (%.0f%%) in %s" \
    $name $count [dict get $fence_area $name] $area \
    [expr {100 * [dict get $fence_area $name] / $area}] \
    [join [lmap value [dict get $fence_boxes $name] {format %.0f $value}]]]
}

# ---------------------------------------------------------------------------
# Branch clock muxes
# ---------------------------------------------------------------------------

# Highest row that holds a cell at x under the given height
proc row_below {x top} {
  set best {0 R0}
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] row_lx row_ly row_ux row_uy
    if {$row_uy <= $top && $row_ly > [lindex $best 0] && $row_lx <= $x && $x + 10 <= $row_ux} {
      set best [list $row_ly [$row getOrient]]
    }
  }
  return $best
}

# The cell that drives a branch clock pin stands just below that pin, so
# the group clock reaches the branch with no top wire behind the mux.
set branch_clock_drivers {}
foreach inst $branches {
  set clock_iterm [$inst findITerm $branch_clock_pin]
  set driver ""
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver on [$inst getName]/$branch_clock_pin"
  }
  lassign [box_um [$clock_iterm getBBox]] x0 - x1
  set x [snap_down [expr {($x0 + $x1) / 2}] $site_width]
  lassign [row_below $x $branch_y] y orientation
  place_inst -name [$driver getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts "Clock driver [$driver getName] at $x $y"
  lappend branch_clock_drivers $driver
}

# The other cell on the clk port net drives the top's own tree. Its flops
# reach from the west column to the centre strip, so the root stands midway
# and neither end waits for a long trunk.
set top_clock_driver ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch $branch_clock_drivers $inst] < 0} {
    set top_clock_driver $inst
  }
}
if {$top_clock_driver eq ""} {
  error "no top clock driver on the clk port net"
}
set x [snap_down [expr {($core_margin + $centre_x + $centre_width / 2) / 2}] $site_width]
lassign [row_below $x [expr {($branch_y + $core_margin) / 2}]] y orientation
place_inst -name [$top_clock_driver getName] -location [list $x $y] -orientation $orientation -status FIRM
puts "Clock driver [$top_clock_driver getName] at $x $y"

# ---------------------------------------------------------------------------
# Scan clock lines
# ---------------------------------------------------------------------------

# A scan clock runs from the west edge to its group mux, over 5 mm for
# branch 3. Each gets a line of fixed repeaters on a row of its own. Left to
# the repairs it became a chain of small inverters with over 4 ns of delay,
# which ate into the 2 ns spacing between shift groups 3 and 4.
set line_index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![matches_any $name $scan_clock_ports]} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "scan clock $name has [llength $loads] loads, not one mux"
  }
  set load [lindex $loads 0]
  lassign [box_um [[$load getInst] getBBox]] load_x load_y
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] - port_y

  # Repeaters from the mux back to the port, then one at the port
  set line_y [expr {$load_y - ($line_index + 2) * $row_height}]
  set stops [expr {int(ceil(($load_x - $core_margin) / $scan_clock_step))}]
  set sink [list [$load getInst] [[$load getMTerm] getName]]
  set line_cells {}
  for {set stop $stops} {$stop >= 0} {incr stop -1} {
    if {$stop > 0} {
      set x [expr {$core_margin + 2 + ($load_x - $core_margin) * $stop / ($stops + 1)}]
      lassign [row_below $x [expr {$line_y + $row_height}]] y orientation
    } else {
      set x [expr {$core_margin + 2 + 10 * $line_index}]
      lassign [row_below $x [expr {$port_y + $row_height / 2}]] y orientation
    }
    set x [snap_down $x $site_width]
    set pin [get_pins [[lindex $sink 0] getName]/[lindex $sink 1]]
    set buffer [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $pin \
      -buffer_name ${name}_line -net_name ${name}_line]
    set inst [$block findInst [get_full_name $buffer]]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    lappend line_cells $inst
    set sink [list $inst A]
  }
  foreach inst $line_cells {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  puts "Scan clock $name: [llength $line_cells] repeaters to [[$load getInst] getName]"
  incr line_index
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source $level_dir/pdn.tcl

# ---------------------------------------------------------------------------
# Fixed cells beside the TopMetal1 straps
# ---------------------------------------------------------------------------

# A TopMetal1 strap reaches the Metal1 rails of every row through a via
# stack in its middle (pdn.tcl). The cells that the floorplan fixed in the
# strip (clock multiplexers at the branch clock pins and scan clock
# repeaters) gather clock wires, so each that stands under a strap pair, the
# gap between its straps or the margin beside it moves sideways to the
# nearest free place beside it, clear of the other fixed cells.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"
          || [$wire getDY] <= [$wire getDX] || [$wire yMin] >= round($branch_y * $dbu)} {
        continue
      }
      set x0 [expr {double([$wire xMin]) / $dbu}]
      set x1 [expr {double([$wire xMax]) / $dbu}]
      if {$x0 >= $core_margin && $x1 <= $die_width - $core_margin} {
        lappend strap_spans [list $x0 $x1]
      }
    }
  }
}
set strap_keep {}
foreach span [lsort -real -index 0 $strap_spans] {
  lassign $span x0 x1
  set x0 [expr {$x0 - $strap_cell_gap}]
  set x1 [expr {$x1 + $strap_cell_gap}]
  if {[llength $strap_keep] > 0 && $x0 <= [lindex $strap_keep end 1]} {
    lset strap_keep end 1 [expr {max($x1, [lindex $strap_keep end 1])}]
  } else {
    lappend strap_keep [list $x0 $x1]
  }
}

# A fixed cell clear of the others, with a site between them
proc fixed_clear {skip x0 y0 x1 y1} {
  set pad [expr {$::site_width - 0.001}]
  foreach other [$::block getInsts] {
    if {$other eq $skip || [$other getPlacementStatus] ni {FIRM LOCKED}} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 - $pad < $x1 && $x0 < $ox1 + $pad && $oy0 < $y1 && $y0 < $oy1} {
      return 0
    }
  }
  return 1
}

set moved_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
  if {$iy0 >= $branch_y} {
    continue
  }
  set width [expr {$ix1 - $ix0}]
  foreach span $strap_keep {
    lassign $span x0 x1
    if {$ix1 <= $x0 || $ix0 >= $x1} {
      continue
    }
    set best ""
    set left  [expr {floor(($x0 - $width) / $site_width) * $site_width}]
    set right [expr {ceil($x1 / $site_width) * $site_width}]
    for {set step 0} {$step < 100 && $best eq ""} {incr step} {
      set candidates [list [expr {$left - $step * $site_width}] [expr {$right + $step * $site_width}]]
      if {abs([lindex $candidates 1] - $ix0) < abs([lindex $candidates 0] - $ix0)} {
        set candidates [lreverse $candidates]
      }
      foreach x $candidates {
        if {$x >= $core_margin && $x + $width <= $die_width - $core_margin
            && [fixed_clear $inst $x $iy0 [expr {$x + $width}] $iy1]} {
          set best $x
          break
        }
      }
    }
    if {$best eq ""} {
      error "no place beside the straps for fixed cell [$inst getName]"
    }
    $inst setPlacementStatus PLACED
    place_inst -name [$inst getName] -location [list $best $iy0] -orientation [$inst getOrient] \
      -status FIRM
    puts [format "Fixed cell %s moved from x %.2f to %.2f um, beside the straps" \
      [$inst getName] $ix0 $best]
    incr moved_cells
    break
  }
}
puts "Fixed cells moved from under TopMetal1 strap pairs: $moved_cells"

save_stage 1_floorplan
write_metrics 1_floorplan
