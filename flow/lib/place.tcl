# ===========================================================================
# place.tcl: global and detailed placement with port buffers
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

load_stage 1_floorplan 0

# ---------------------------------------------------------------------------
# First placement and scan stitching
# ---------------------------------------------------------------------------

# The scan chains are ordered by location, so a placement without timing
# comes first and the chains are stitched on it.
global_placement -skip_io -density $place_density

source_if_present scan/stitch.tcl
source_if_present $level_dir/fanout.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

# Ties are split first. The timing-driven placement buffers a tie net over
# its fanout limit into a tree, which the timer takes as constant and leaves
# unrepaired, while sign-off reads its slews. Neighbouring ties are then
# shared by a few loads, well below that limit.
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation 5 $tie_pin
  share_ties $tie_pin $tie_share_loads $tie_share_span
}
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Port buffers and design rules
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# CI runs the flow this far, so it stops here on unclocked or unconstrained
# logic and on cells that the grid does not reach.
set setup_report $report_dir/2_place.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report

# The timer counts the port of a forwarded clock as an unconstrained
# endpoint, because a clock source has no output delay. Such a port is
# judged with its clock, so it is left out of the count.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend forwarded [get_full_name $source]
    }
  }
}
set findings {}
set heading ""
set file [open $setup_report]
foreach line [split [read $file] "\n"] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    set heading $line
  } elseif {[string match "  *" $line]} {
    set item [string trim $line]
    if {!([string match "*unconstrained endpoint*" $heading] && $item in $forwarded)} {
      lappend findings "$heading $item"
    }
  } elseif {[string trim $line] ne "" && ![string match {\[*} $line]} {
    lappend findings $line
  }
}
close $file
puts "Forwarded clock ports left out of the setup check: $forwarded"
if {[llength $findings] > 0} {
  puts [join [lrange $findings 0 19] "\n"]
  error "check_setup found [llength $findings] unclocked or unconstrained items"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
write_verilog $layout_dir/2_place.v
