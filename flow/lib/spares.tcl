# ===========================================================================
# spares.tcl: spare-cell islands on the placed design
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/spare_plan.tcl

load_stage 2_place 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]

# ---------------------------------------------------------------------------
# Island shape
# ---------------------------------------------------------------------------

# Widest cells first, each into the shorter of the island's rows
proc island_rows {kind} {
  set cells {}
  set index 0
  foreach master_name [dict get $::spare_island_kinds $kind] {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    lappend cells [list $index $master_name [$master getWidth]]
    incr index
  }
  set rows [lrepeat $::spare_island_rows {}]
  set widths [lrepeat $::spare_island_rows 0]
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set shortest 0
    for {set r 1} {$r < $::spare_island_rows} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $shortest]} {
        set shortest $r
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

set island_width 0
foreach kind [dict keys $spare_island_kinds] {
  lassign [island_rows $kind] rows width
  dict set island_layout $kind $rows
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {$spare_island_rows * $row_dbu}]

# ---------------------------------------------------------------------------
# Free area
# ---------------------------------------------------------------------------

# Islands keep clear of macros by the clearance, which covers the halos and,
# at the top, the channels between the branches.
set clearance [expr {round($spare_clearance * $dbu)}]
set clearance_y $clearance
if {[info exists spare_clearance_y]} {
  set clearance_y [expr {round($spare_clearance_y * $dbu)}]
}
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance_y}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance_y}]]
  }
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

proc row_at {x0 x1 y} {
  foreach row $::row_boxes {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $row
    }
  }
  return ""
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Lower left corner of an island centred near (x, y), on sites and rows, or
# an empty list where the island does not fit
set core [$block getCoreArea]
proc island_origin {x y} {
  set core $::core
  set y0 [expr {[$core yMin] + round(double($y - [$core yMin] - $::island_height / 2) / $::row_dbu) * $::row_dbu}]
  set x0 [expr {[$core xMin] + round(double($x - [$core xMin] - $::island_width / 2) / $::site_dbu) * $::site_dbu}]
  set x1 [expr {$x0 + $::island_width}]
  set y1 [expr {$y0 + $::island_height}]
  for {set r 0} {$r < $::spare_island_rows} {incr r} {
    if {[row_at $x0 $x1 [expr {$y0 + $r * $::row_dbu}]] eq ""} {
      return {}
    }
  }
  foreach box $::keep_out {
    if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
      return {}
    }
  }
  return [list $x0 $y0]
}

# ---------------------------------------------------------------------------
# Islands for reach
# ---------------------------------------------------------------------------

# Every row must lie within spare_reach of a spare of each kind, measured
# along x plus y. The sites are every island origin on the rows, a few sites
# apart, and the cover picks them kind by kind (spare_cover.py).
proc cover_islands {} {
  set sites {}
  set step [expr {round($::spare_site_step * $::dbu / $::site_dbu) * $::site_dbu}]
  set row_ys [lsort -integer -unique [lmap row $::row_boxes {lindex $row 1}]]
  for {set r 0} {$r < [llength $row_ys]} {incr r $::spare_island_rows} {
    set y [lindex $row_ys $r]
    foreach row $::row_boxes {
      lassign $row rx0 ry0 rx1
      if {$ry0 != $y} {
        continue
      }
      for {set x $rx0} {$x + $::island_width <= $rx1} {incr x $step} {
        set origin [island_origin [expr {$x + $::island_width / 2}] [expr {$y + $::island_height / 2}]]
        if {$origin ne ""} {
          lappend sites "\[[join $origin ,]\]"
        }
      }
    }
  }
  set rows [lmap row $::row_boxes {
    lassign $row x0 y0 x1 y1
    format {[%d,%d,%d,%d]} $x0 $y0 $x1 $y1
  }]
  set plan_file $::layout_dir/2_spares.plan.json
  set stream [open $plan_file w]
  puts $stream [format {{"dbu": %d, "island_width": %d, "island_height": %d, "gap": %d,
"reach_um": %s, "margin_um": %s, "sample_um": %s, "row_stride": %d,
"kinds": ["%s"], "rows": [%s], "candidates": [%s]}} \
    $::dbu $::island_width $::island_height [expr {2 * $::site_dbu}] $::spare_reach \
    $::spare_reach_margin $::spare_sample_step $::spare_sample_rows \
    [join [dict keys $::spare_island_kinds] {", "}] [join $rows ,] [join $sites ,]]
  close $stream
  set out_file $::layout_dir/2_spares.cover.txt
  puts [exec python3 [file join $::env(FLOW_LIB) spare_cover.py] $plan_file $out_file]
  set islands {}
  foreach line [split [string trim [read [set stream [open $out_file]]]] \n] {
    lassign $line kind x0 y0
    lappend islands [list $kind $x0 $y0 reach]
  }
  close $stream
  return $islands
}

set islands [cover_islands]
puts [format "Spare cover: %d islands for a reach of %.0f um" [llength $islands] $spare_reach]

# ---------------------------------------------------------------------------
# Islands at the control units
# ---------------------------------------------------------------------------

# Each unit gets its islands at the centres of clusters of its cells, found
# by a few rounds of k-means from points spread along x.
proc unit_points {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc cluster_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
      }
    }
  }
  return $centres
}

# The free origin nearest a point, clear of every island so far
proc free_origin {x y} {
  set gap [expr {2 * $::site_dbu}]
  for {set radius 0} {$radius <= 200 * $::dbu} {incr radius [expr {5 * $::dbu}]} {
    foreach dx [list 0 $radius [expr {-$radius}]] {
      foreach dy [list 0 $radius [expr {-$radius}]] {
        set origin [island_origin [expr {$x + $dx}] [expr {$y + $dy}]]
        if {$origin eq ""} {
          continue
        }
        lassign $origin x0 y0
        set box [list [expr {$x0 - $gap}] $y0 [expr {$x0 + $::island_width + $gap}] [expr {$y0 + $::island_height}]]
        set clear 1
        foreach island $::islands {
          lassign $island - ix0 iy0
          if {[overlaps $box [list $ix0 $iy0 [expr {$ix0 + $::island_width}] [expr {$iy0 + $::island_height}]]]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return $origin
        }
      }
    }
  }
  error "no free place for a spare island near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

set reach_count [llength $islands]
set dense_kind A
foreach {pattern count} $spare_dense {
  set points [unit_points $pattern]
  if {[llength $points] < $count} {
    error "control unit $pattern has [llength $points] cells for $count islands"
  }
  foreach centre [cluster_centres $points $count] {
    lassign $centre x y
    lassign [free_origin $x $y] x0 y0
    lappend islands [list $dense_kind $x0 $y0 $pattern]
    set dense_kind [expr {$dense_kind eq "A" ? "B" : "A"}]
  }
}

# ---------------------------------------------------------------------------
# Cells, ties and nets
# ---------------------------------------------------------------------------

# A tie net of the caller's island with a load to spare
proc take_tie {high} {
  upvar tie_nets tie_nets
  for {set t 0} {$t < [llength $tie_nets]} {incr t} {
    lassign [lindex $tie_nets $t] net is_high used
    if {$is_high == $high && $used < $::spare_tie_fanout} {
      lset tie_nets $t 2 [expr {$used + 1}]
      return $net
    }
  }
  return ""
}

# Inputs go to the island's low ties, eight to a tie, and then to its high
# tie. The flip-flop's reset goes high.
proc make_island {number kind x0 y0} {
  set prefix [format "%s_%02d" $::spare_prefix $number]
  set made {}
  set ties_low {}
  set ties_high {}
  set counts [dict create]
  set r 0
  foreach row [dict get $::island_layout $kind] {
    set y [expr {$y0 + $r * $::row_dbu}]
    set orient [lindex [row_at $x0 [expr {$x0 + $::island_width}] $y] 4]
    set x $x0
    foreach cell $row {
      lassign $cell index master_name width
      set kind_name [string map {sg13g2_ ""} $master_name]
      dict incr counts $kind_name
      set name [format "%s_%s_%d" $prefix $kind_name [dict get $counts $kind_name]]
      set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend made $inst
      if {$master_name eq $::spare_tie_low} {
        lappend ties_low $inst
      } elseif {$master_name eq $::spare_tie_high} {
        lappend ties_high $inst
      }
      incr x $width
    }
    incr r
  }

  # Tie nets
  set tie_nets {}
  foreach tie [concat $ties_low $ties_high] {
    set net [odb::dbNet_create $::block [$tie getName]_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_nets [list $net [expr {$tie in $ties_high}] 0]
  }

  foreach inst $made {
    set master [$inst getMaster]
    if {[[$inst getMaster] getName] in [list $::spare_tie_low $::spare_tie_high]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set high [expr {[$master isSequential] && $pin in $::spare_flop_high_pins}]
      set net [take_tie $high]
      if {$net eq "" && !$high && ![$master isSequential]} {
        set net [take_tie 1]
      }
      if {$net eq ""} {
        error "island $prefix has too few ties for [$inst getName]/$pin"
      }
      $iterm connect $net
    }
  }

  # Held from here on, nets and cells alike
  foreach tie $tie_nets {
    [lindex $tie 0] setDoNotTouch 1
  }
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  return [list $prefix $made]
}

set report [open $report_dir/2_spares.rpt w]
puts $report [format "%-18s %.1f um, margin %.1f um" reach $spare_reach $spare_reach_margin]
puts $report [format "%-18s %.2f x %.2f um" island [expr {double($island_width) / $dbu}] \
  [expr {double($island_height) / $dbu}]]
puts $report [format "%-18s %.1f um" clearance $spare_clearance]
puts $report [format "%-18s %d (%d for reach)" islands [llength $islands] $reach_count]
puts $report ""
puts $report [format "%-10s %-5s %10s %10s  %s" island kind x_um y_um place]

set number 0
set all_spares {}
foreach island [lsort -integer -index 2 [lsort -integer -index 1 $islands]] {
  lassign $island kind x0 y0 place
  lassign [make_island $number $kind $x0 $y0] prefix made
  set all_spares [concat $all_spares $made]
  puts $report [format "%-10s %-5s %10.2f %10.2f  %s" $prefix $kind \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $place]
  incr number
}

set kinds [dict create]
set spare_area 0.0
foreach inst $all_spares {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report ""
puts $report [format "%-18s %s" kind count]
dict for {name count} $kinds {
  puts $report [format "%-18s %d" $name $count]
}
puts $report [format "%-18s %d cells, %.0f um2" total [llength $all_spares] $spare_area]
close $report
puts [exec cat $report_dir/2_spares.rpt]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# The islands are FIRM, so the placer moves the design's cells off them.
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_spares
save_stage 2_spares
write_verilog $layout_dir/2_spares.v
