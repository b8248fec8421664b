# ===========================================================================
# floorplan.tcl: dvc_branch die, SRAMs, pins and power grid
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

read_lefs
read_libraries {slow fast}
read_verilog $netlist
link_design $design
read_constraints $sdc_file 0

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [master_insts $sram_master]
if {[llength $srams] != 2} {
  error "expected two $sram_master instances, found [llength $srams]"
}
set sram_long  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_short [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_area  [expr {2 * $sram_long * $sram_short}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The spare islands are placed cells too, but do not grow. The sizing
# counts the 34 islands of release 1.3.
source $::env(FLOW_LIB)/spare_plan.tcl
set spare_area  [spare_area 34]

# The branch takes the shape that gives the top die its minimum south
# strip: with the top's margins, die height = k x die width - c.
set free_area   [expr {($cell_area * $area_growth + $spare_area) / $target_util}]
set core_goal   [expr {$free_area + $sram_area}]
set slope       [expr {4.0 / $die_aspect}]
set offset      [expr {$north_margin + $south_strip_min \
                       - ($west_column + 3 * $branch_channel + $east_margin) / $die_aspect}]

# Core width w from w x (k (w + 2 mx) - c - 2 my) = core area, then the
# height is rounded down to whole rows and the width up to whole sites.
set linear_term [expr {2 * $core_margin_x * $slope - $offset - 2 * $core_margin_y}]
set width_guess [expr {(-$linear_term + sqrt($linear_term * $linear_term + 4 * $slope * $core_goal)) / (2 * $slope)}]
set rows        [expr {int(floor(($slope * ($width_guess + 2 * $core_margin_x) - $offset \
                                  - 2 * $core_margin_y) / $row_height))}]
set sites       [expr {int(ceil($core_goal / ($rows * $row_height) / $site_width))}]
puts [format "Sized core: %d rows, %d sites" $rows $sites]

# A level may hold an outline of an earlier release, whose rows and sites
# then stand in for the sizing above.
if {[info exists held_core]} {
  lassign $held_core sites rows
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
if {$core_height < $sram_long + $sram_halo_end} {
  error [format "core height %.2f um holds no SRAM on its side" $core_height]
}

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_lx     $core_margin_x
set core_ly     $core_margin_y
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]

puts [format "Cell area %.0f um2, spare area %.0f um2, SRAM area %.0f um2" $cell_area $spare_area $sram_area]
puts [format "Core %.2f x %.2f um (%d rows, %d sites), die %.2f x %.2f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# R90 turns the pin edge east and R270 west, so both face the logic. The
# SRAMs stand on the south core edge, and the full width above them holds
# the input stages next to the carrier pins.
set sram_y $core_ly
foreach inst $srams {
  set name [$inst getName]
  if {[string match *u_prev* $name]} {
    place_macro -macro_name $name -location [list $core_lx $sram_y] -orientation R90
    set west_sram_ux [expr {$core_lx + $sram_short}]
  } elseif {[string match *u_soft* $name]} {
    place_macro -macro_name $name -location [list [expr {$core_ux - $sram_short}] $sram_y] -orientation R270
    set east_sram_lx [expr {$core_ux - $sram_short}]
  } else {
    error "SRAM $name is neither u_prev nor u_soft"
  }
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_end

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins stay within the logic column, clear of the SRAM halos.
set logic_lx [expr {$west_sram_ux + $sram_halo_pin}]
set logic_ux [expr {$east_sram_lx - $sram_halo_pin}]
set north_names {}
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set north 0
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set north 1
    }
  }
  if {$north} {
    lappend north_names $name
  } else {
    lappend south_names $name
  }
}
set_io_pin_constraint -pin_names $north_names -region top:$logic_lx-$logic_ux
set_io_pin_constraint -pin_names $south_names -region bottom:$logic_lx-$logic_ux
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -exclude left:* -exclude right:*

# ---------------------------------------------------------------------------
# Scan flops and power grid
# ---------------------------------------------------------------------------

source_if_present scan/insert.tcl

source $level_dir/pdn.tcl

save_stage 1_floorplan
write_metrics 1_floorplan
