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

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routing layers
lassign $::env(HELD_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/held_route.drc.rpt -verbose 1
# Only the changed nets' wiring leaves this session. Some held shapes (odd
# patches of the router) cannot be written as special wiring.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(HELD_OUT)
