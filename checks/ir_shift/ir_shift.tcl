# ===========================================================================
# ir_shift.tcl: static IR drop of one level under the shift load
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

set level [check_env LEVEL]
set toggle [check_env TOGGLE]
set out [check_env OUT]

set layout [check_env LAYOUT_DIR build/$level/layout]
set block [check_open [check_env LAYOUT_FILE $layout/final.def]]
foreach lib $::check_liberty(typ) {
    read_liberty [check_file $lib]
}
if {$level eq "dvc_top"} {
    read_liberty [check_file build/dvc_branch/views/dvc_branch_typ.lib]
}

# set_layer_rc also sets the layer resistances of the database, which the
# drop then uses. RC_SCRIPT applies a flow's RC script for a comparison.
if {[check_env RC_SCRIPT none] ne "none"} {
    source [check_file [check_env RC_SCRIPT]]
}

set ::clock_tree_built 1
read_sdc [check_file constraints/$level/shift.sdc]
set_propagated_clock [all_clocks]
read_spef [check_spef $layout typ]

# ---------------------------------------------------------------------------
# Shift activity
# ---------------------------------------------------------------------------

# Every scan flip-flop output toggles at the given rate per 40 ns shift
# cycle, and the logic behind it follows by propagation.
set outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::check_scan_masters} {
        lappend outputs [get_pins "[$inst getName]/Q"]
    }
}
if {[llength $outputs] == 0} {
    error "no scan flip-flop in $level"
}
set_power_activity -input -activity 0.5 -duty 0.5
set_power_activity -pins $outputs -activity $toggle -duty 0.5
report_power -digits 5

# The branches take the power of their own shift run.
if {$level eq "dvc_top"} {
    set branch_power [check_env BRANCH_POWER]
    for {set branch 0} {$branch < 4} {incr branch} {
        set_pdnsim_inst_power -inst u_branch$branch -power $branch_power
    }
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# A branch is fed on its supply pins where the top's TopMetal2 straps of
# the same net cross them (FEEDS, from branch_feeds.tcl). The top is fed by
# six taps a rail on TopMetal2, three on each long edge near W/6, W/2 and
# 5W/6, each placed on the rail's strap nearest to that point.
proc source_file {block net_name path} {
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    set points {}
    if {[[ord::get_db_block] getName] eq "dvc_branch"} {
        set rows {}
        set stream [open [check_file [check_env FEEDS]]]
        foreach line [split [read $stream] "\n"] {
            if {[lindex $line 0] eq "FEED" && [lindex $line 1] eq $net_name} {
                lappend rows [lrange $line 2 3]
            }
        }
        close $stream
        if {[llength $rows] == 0} {
            error "no feed of $net_name in [check_env FEEDS]"
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set pin_y0 [expr {double([$box yMin]) / $dbu}]
                    set pin_y1 [expr {double([$box yMax]) / $dbu}]
                    # A crossing is joined by a via array over its whole
                    # length, so it gets a source every 2 um along it.
                    foreach row $rows {
                        lassign $row y0 y1
                        set low [expr {max($y0, $pin_y0)}]
                        set high [expr {min($y1, $pin_y1)}]
                        for {set y [expr {$low + 1.0}]} {$y < $high} {set y [expr {$y + 2.0}]} {
                            lappend points $x $y
                        }
                    }
                }
            }
        }
    } else {
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $straps] == 0} {
            error "$net_name has no TopMetal2 strap"
        }
        set die [$block getDieArea]
        foreach fraction {0.1667 0.5 0.8333} {
            foreach edge_y [list [$die yMin] [$die yMax]] {
                set target_x [expr {[$die xMin] + $fraction * [$die dx]}]
                set best ""
                foreach strap $straps {
                    lassign $strap x0 y0 x1 y1
                    set x [expr {min(max($target_x, $x0), $x1)}]
                    set y [expr {min(max($edge_y, $y0), $y1)}]
                    set distance [expr {abs($x - $target_x) + abs($y - $edge_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y]
                    }
                }
                lappend points [expr {[lindex $best 1] / $dbu}] [expr {[lindex $best 2] / $dbu}]
            }
        }
    }
    if {[llength $points] == 0} {
        error "no source for $net_name"
    }
    set stream [open $path w]
    foreach {x y} $points {
        puts $stream [format "%.3f, %.3f, 2.0, 1.2" $x $y]
    }
    close $stream
    return [expr {[llength $points] / 2}]
}

# ---------------------------------------------------------------------------
# Drop
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
    set sources [source_file $block $net $out/${level}_$net.vsrc]
    puts "RESULT sources $net $sources"
    analyze_power_grid -net $net -vsrc $out/${level}_$net.vsrc -voltage_file $out/${level}_$net.voltage.csv
    if {[check_env NETWORK 0]} {
        write_pg_spice -net $net -vsrc $out/${level}_$net.vsrc $out/${level}_$net.sp
    }
}
puts "RESULT done"
