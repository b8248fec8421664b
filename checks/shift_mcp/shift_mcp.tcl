# ===========================================================================
# shift_mcp.tcl: endpoints of the shift multicycle into the top group
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]
set_thread_count [check_env THREADS 1]

set top_layout   [check_env TOP_LAYOUT build/dvc_top/layout]
set branch_views [check_env BRANCH_VIEWS build/dvc_branch/views]
set netlist      [check_env SHIFT_NETLIST $top_layout/final.v]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The branches are linked as their slow Liberty views, as the top's sign-off
# times them.
foreach lef $::check_lefs {
    read_lef [check_file $lef]
}
read_lef [check_file $branch_views/dvc_branch.lef]
foreach lib $::check_liberty(slow) {
    read_liberty [check_file $lib]
}
read_liberty [check_file $branch_views/dvc_branch_slow.lib]
read_verilog [check_file $netlist]
link_design dvc_top

set ::clock_tree_built 1
read_sdc [check_file constraints/dvc_top/shift.sdc]
set_propagated_clock [all_clocks]
read_spef [check_spef $top_layout slow]

# ---------------------------------------------------------------------------
# Scan enable source
# ---------------------------------------------------------------------------

# Walks from a pin back through buffers, delay cells and inverters. Returns
# the pin's net, the net's driver, the source where the walk stops, the
# cells passed and the inversions among them.
proc enable_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list - - unconnected 0 0]
    }
    set first_net [$net getName]
    set first_driver -
    set cells 0
    set inversions 0
    while 1 {
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver "port [$bterm getName]"
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            set source "undriven net [$net getName]"
            break
        }
        if {[string match "port *" $driver]} {
            set source $driver
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set source "[$inst getName]/[[$driver getMTerm] getName] ($master)"
        }
        if {$first_driver eq "-"} {
            set first_driver $source
        }
        if {[string match "port *" $driver]} {
            break
        }

        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
            break
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            set source "open input of [$inst getName]"
            break
        }
        incr cells
        if {$kind eq "inv"} {
            incr inversions
        }
        if {$cells > 200} {
            error "scan enable walk from $first_net does not end"
        }
    }
    return [list $first_net $first_driver $source $cells $inversions]
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Every endpoint with a path launched by a branch group and captured by the
# top group, for setup and for hold. The group count is far above the
# number of registers, so no endpoint is cut off.
set branch_groups [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set pins [dict create]
set clocks [dict create]
set roles [dict create]
set slacks [dict create]
foreach delay {max min} {
    set path_ends [find_timing_paths -from $branch_groups -to [get_clocks scan_clk4] \
                       -path_delay $delay -group_path_count 1000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "RESULT paths_$delay [llength $path_ends]"
    foreach path_end $path_ends {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        set launch [get_name [get_property $path_end startpoint_clock]]
        set capture [get_name [get_property $path_end endpoint_clock]]
        dict set pins $name $pin
        dict lappend clocks $name "$launch>$capture"
        dict lappend roles $name [$path_end check_role]
        if {$delay eq "max"} {
            dict set slacks $name [format %.3f [get_property $path_end slack]]
        }
    }
}

puts "SCAN_MASTERS $::check_scan_masters"
foreach name [lsort [dict keys $pins]] {
    set pin [dict get $pins $name]
    set slack -
    if {[dict exists $slacks $name]} {
        set slack [dict get $slacks $name]
    }
    set launches [join [lsort -unique [dict get $clocks $name]] ,]
    set checks [join [lsort -unique [dict get $roles $name]] ,]
    if {[$pin is_top_level_port]} {
        set fields [list port - port $name - - - 0 0]
    } else {
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [get_property $inst ref_name]
        set enable [$db_inst findITerm SCE]
        if {$enable eq "NULL"} {
            set source [list - - "no SCE pin" 0 0]
        } else {
            set source [enable_source $enable]
        }
        set fields [list cell [get_full_name $inst] $master [get_property $pin lib_pin_name] {*}$source]
    }
    puts [join [list ENDPOINT $name $launches $checks $slack {*}$fields] "\t"]
}
puts "RESULT endpoints [dict size $pins]"
puts "RESULT done"
