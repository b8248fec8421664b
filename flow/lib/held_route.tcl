# ===========================================================================
# held_route.tcl: route changed nets with every other wire held
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_def $::env(HELD_DEF)

set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [exec cat $::env(HELD_NETS)]] "\n"] {
  dict set changed $name 1
}

# Held nets
# The router moves routed neighbours to make way, and leaves special wiring
# alone, so every net that the patch does not change becomes special with
# its shapes as special wires. Only this session sees them so.
set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "Held nets: [llength $held] with $shapes shapes; nets to route: [dict size $changed]"

# Pins that joined each net
set added [dict create]
foreach line [split [string trim [exec cat $::env(HELD_ADDS)]] "\n"] {
  lassign [split $line " "] name inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Added pin $inst_name/$pin_name is not in the design"
  }
  dict lappend added $name [$inst findITerm $pin_name]
}

# Grafts
# A changed net that has wiring keeps all of it, as fixed shapes of its own.
# Only the pins that joined it are routed, to a terminal placed on its
# nearest wire of the patch layers, so nothing above those layers moves.
lassign $::env(HELD_LAYERS) bottom top
set bottom_level [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set grafts {}
set terminals {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Changed net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # A net wired only on the patch layers is routed again whole.
  set above 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      set above 1
    }
  }
  if {!$above} {
    odb::dbWire_destroy $wire
    continue
  }
  # The net's old pins leave it in this session, and so do its landings on
  # them, which would otherwise short to the pins here. The splice brings
  # them back with the rest of its wiring.
  set special [odb::dbSWire_create $net ROUTED]
  set candidates {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getRoutingLevel] < $bottom_level} {
        continue
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
      continue
    }
    set layer [$shape getTechLayer]
    odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
      lappend candidates [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  lappend grafts $net

  # The pins that were on the net before are wired already.
  set joining [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $joining $iterm] < 0} {
      $iterm disconnect
    }
  }
  if {[llength $joining] == 0} {
    continue
  }
  if {[llength $candidates] == 0} {
    error "Net $name has no wire on $bottom to $top to join"
  }

  # Terminal on the wire nearest the joining pins
  set sum_x 0
  set sum_y 0
  foreach iterm $joining {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {$sum_x / [llength $joining]}]
  set py [expr {$sum_y / [llength $joining]}]
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate layer x0 y0 x1 y1
    set cx [expr {min(max($px, $x0), $x1)}]
    set cy [expr {min(max($py, $y0), $y1)}]
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $layer $x0 $y0 $x1 $y1 $cx $cy]
      set best_distance $distance
    }
  }
  # The terminal is a square of the wire's width on its centre line, so the
  # new wire meets the old one at a point of its centre line.
  lassign $best layer x0 y0 x1 y1 cx cy
  set half [expr {[$layer getWidth] / 2}]
  if {$x1 - $x0 >= $y1 - $y0} {
    set cy [expr {($y0 + $y1) / 2}]
    set cx [expr {min(max($cx, $x0 + $half), $x1 - $half)}]
  } else {
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {min(max($cy, $y0 + $half), $y1 - $half)}]
  }
  set box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  set terminal [odb::dbBTerm_create $net "graft_$name"]
  $terminal setIoType INOUT
  set pin [odb::dbBPin_create $terminal]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
  lappend terminals $terminal
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Graft of %s: %d pins to %s at (%.2f %.2f)" $name [llength $joining] [$layer getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}

# Routing layers
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/held_route.drc.rpt -verbose 1

# Only the changed nets' wiring leaves this session. Some held shapes (odd
# patches of the router) cannot be written as special wiring.
foreach net [concat $held $grafts] {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
foreach terminal $terminals {
  odb::dbBTerm_destroy $terminal
}
write_def $::env(HELD_OUT)
