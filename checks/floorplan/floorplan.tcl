# ===========================================================================
# floorplan.tcl: placed design and flow settings against the floorplan
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

set level [check_env LEVEL]
set layout build/$level/layout
# The newest stage database, unless CHECK_DB names one
set stage ""
foreach candidate {2_place 3_cts 4_route 5_final} {
    set path $layout/$candidate.odb
    if {[file exists $path] && ($stage eq "" || [file mtime $path] >= [file mtime $stage])} {
        set stage $path
    }
}
set stage [check_env CHECK_DB $stage]
set block [check_open $stage]
set final_placement [expr {![string match *2_place* [file tail $stage]]}]

set target_util      0.53
set util_tolerance   0.03
set channel_limit    40.0
set edge_gap         10.0
set top_signal_layer Metal5

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

# The level's setup file is read in an interpreter of its own, so that its
# variables cannot change this check.
set settings [interp create]
foreach name {NETLIST SDC_FILE} {
    $settings eval [list if "!\[info exists ::env($name)\]" [list set ::env($name) unused]]
}
$settings eval [list source [check_file flow/$level/setup.tcl]]
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        error "flow/$::level/setup.tcl sets no $name"
    }
    return [$::settings eval [list set $name]]
}

set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [setting max_layer]
check_item "flow: top signal layer" \
    [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $limit_level}] \
    $max_layer "$top_signal_layer or lower"
check_item "flow: carrier pins north" [expr {[setting north_ports] in {car_* car*}}] \
    [setting north_ports] "car*"
if {$level eq "dvc_branch"} {
    check_item "flow: utilization target" [expr {abs([setting target_util] - $target_util) < 1e-6}] \
        [setting target_util] $target_util
} else {
    check_item "flow: branch channel" [expr {[setting branch_channel] <= $channel_limit}] \
        "[setting branch_channel] um" "<= $channel_limit um"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[check_um $block [$core dx]] * [check_um $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[check_um $block [$master getWidth]] * [check_um $block [$master getHeight]]}]
    if {[check_is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![check_is_physical $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set util [expr {$cell_area / ($core_area - $macro_area)}]
set util_text [format "%.1f%% (%s)" [expr {100 * $util}] [file rootname [file tail $stage]]]
if {$level eq "dvc_branch" && $final_placement} {
    check_item "utilization" [expr {abs($util - $target_util) <= $util_tolerance}] \
        $util_text [format "%.0f +/- %.0f%%" [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
} elseif {$level eq "dvc_branch"} {
    check_item "utilization" info $util_text "judged at final placement"
} else {
    check_item "utilization" info $util_text "no target at the top"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_side {block box} {
    set die [$block getDieArea]
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}]]
    set side ""
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set side $name
        }
    }
    return $side
}

if {$level eq "dvc_branch"} {
    set sides {car_* north * south}
} else {
    set sides {
        car*            north
        soft_*          south
        clk             south
        rst_n           south
        s_axi_*         west
        axi_clk_out     west
        irq             west
        tck             west
        tms             west
        tdi             west
        tdo             west
        trst_n          west
        test_mode       west
        scan_*          west
    }
}

set wrong {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set side [pin_side $block [[lindex $pins 0] getBBox]]
    if {$side ne $expected} {
        lappend wrong "$name:$side"
    }
    incr counted
}
check_item "pin sides" [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
    "[llength $wrong] of $counted wrong" "car north, others by interface"
foreach pin [lrange $wrong 0 9] {
    puts "  pin on the wrong side: $pin"
}
foreach pin [lrange $unplaced 0 9] {
    puts "  pin not placed: $pin"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Edge of a macro on which its signal pins lie
proc pin_edge {block inst} {
    set box [$inst getBBox]
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set xs [expr {$xs + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set ys [expr {$ys + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pin"
    }
    set x [expr {($xs / $count - [$box xMin]) / [$box dx]}]
    set y [expr {($ys / $count - [$box yMin]) / [$box dy]}]
    set edges [list west $x east [expr {1 - $x}] south $y north [expr {1 - $y}]]
    set edge ""
    set best ""
    foreach {name distance} $edges {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set edge $name
        }
    }
    return $edge
}

proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[check_is_macro $inst] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

if {$level eq "dvc_branch"} {
    set core_west [$core xMin]
    set core_east [$core xMax]
    set prev [find_macro $block {u_prev*}]
    set soft [find_macro $block {u_soft*}]
    set prev_box [$prev getBBox]
    set soft_box [$soft getBBox]
    check_item "u_prev against west edge" \
        [expr {[check_um $block [expr {[$prev_box xMin] - $core_west}]] <= $edge_gap}] \
        [format "%.1f um off" [check_um $block [expr {[$prev_box xMin] - $core_west}]]] "<= $edge_gap um"
    check_item "u_soft against east edge" \
        [expr {[check_um $block [expr {$core_east - [$soft_box xMax]}]] <= $edge_gap}] \
        [format "%.1f um off" [check_um $block [expr {$core_east - [$soft_box xMax]}]]] "<= $edge_gap um"
    check_item "u_prev pins face the logic" [expr {[pin_edge $block $prev] eq "east"}] \
        "[pin_edge $block $prev] ([$prev getOrient])" east
    check_item "u_soft pins face the logic" [expr {[pin_edge $block $soft] eq "west"}] \
        "[pin_edge $block $soft] ([$soft getOrient])" west
} else {
    set branches {}
    for {set index 0} {$index < 4} {incr index} {
        lappend branches [find_macro $block u_branch$index]
    }
    set row_ok 1
    set widest 0.0
    foreach west [lrange $branches 0 2] east [lrange $branches 1 3] {
        set channel [check_um $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set widest [expr {max($widest, $channel)}]
        if {$channel < 0 || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
            set row_ok 0
        }
    }
    check_item "branches in a row, west to east" $row_ok "" "u_branch0 to u_branch3"
    check_item "channels between branches" [expr {$widest <= $channel_limit}] \
        [format "%.2f um" $widest] "<= $channel_limit um"
    foreach branch $branches {
        set carrier_edge ""
        set box [$branch getBBox]
        foreach iterm [$branch getITerms] {
            if {[string match car_* [[$iterm getMTerm] getName]]} {
                set pin [$iterm getBBox]
                set carrier_edge [expr {[$box yMax] - [$pin yMax] < [$pin yMin] - [$box yMin] ? "north" : "south"}]
                break
            }
        }
        check_item "[$branch getName] carrier pins" [expr {$carrier_edge eq "north"}] \
            "$carrier_edge ([$branch getOrient])" north
    }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
# Highest routing level that a routed wire reaches, vias included
proc wire_top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired
    if {[wire_top_level [$net getWire]] > $limit_level} {
        lappend above [$net getName]
    }
}
check_item "signal layers" [expr {[llength $above] == 0}] \
    "[llength $above] above, $wired nets routed" "$top_signal_layer or lower"
foreach name [lrange $above 0 9] {
    puts "  above $top_signal_layer: $name"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::check_scan_masters} {
        continue
    }
    if {[check_spare_flop $inst]} {
        lappend spare_flops [$inst getName]
    } else {
        incr scan_flops
    }
}
set chained {}
set chain_count [expr {$level eq "dvc_branch" ? 4 : 16}]
set lengths {}
set traced 0
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is open"
        continue
    }
    if {[catch {check_trace_chain [$port getNet]} trace]} {
        lappend faults "chain $chain: $trace"
        continue
    }
    lassign $trace flops end inversions
    if {$level eq "dvc_branch"} {
        set expected_end "scan_out\[$chain\]"
    } else {
        set expected_end "u_branch[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"
    }
    if {$end ne $expected_end} {
        lappend faults "chain $chain ends at $end"
    }
    if {$inversions % 2} {
        lappend faults "chain $chain inverts"
    }
    lappend lengths [llength $flops]
    incr traced [llength $flops]
    foreach flop $flops {
        dict set chained [$flop getName] 1
    }
}
if {$level eq "dvc_top"} {
    for {set chain 0} {$chain < 16} {incr chain} {
        set pin "u_branch[expr {$chain / 4}]/scan_out\[[expr {$chain % 4}]\]"
        set iterm [[$block findInst u_branch[expr {$chain / 4}]] findITerm "scan_out\[[expr {$chain % 4}]\]"]
        set ends {}
        if {[$iterm getNet] ne "NULL"} {
            set ends [check_scan_ends [$iterm getNet]]
        }
        if {[llength $ends] != 1 || [lindex $ends 0 0] ne "bterm"
                || [[lindex $ends 0 1] getName] ne "scan_out\[$chain\]"} {
            lappend faults "$pin does not reach scan_out\[$chain\]"
        }
    }
}
check_item "scan chains" [expr {[llength $faults] == 0 && [llength $lengths] == $chain_count}] \
    "[llength $lengths] traced" "$chain_count"
check_item "scanned flip-flops in chains" [expr {$traced == $scan_flops && $scan_flops > 0}] \
    "$traced of $scan_flops" "all"
set spares_chained 0
foreach name $spare_flops {
    if {[dict exists $chained $name]} {
        incr spares_chained
    }
}
check_item "spare flip-flops out of chains" [expr {$spares_chained == 0}] \
    "[expr {[llength $spare_flops] - $spares_chained}] of [llength $spare_flops]" "all"
foreach fault [lrange $faults 0 9] {
    puts "  scan: $fault"
}

check_finish "floorplan of $level ($stage)"
