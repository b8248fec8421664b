# ===========================================================================
# check_lib.tcl: procedures shared by the layout checks
# ===========================================================================

set ::check_results {}
set ::check_scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc check_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    return $path
}

# Records one item: its name, whether it passed ("info" for a figure that
# is only reported), the figure and the target.
proc check_item {name result figure target} {
    if {$result eq "info"} {
        set word info
    } elseif {$result} {
        set word pass
    } else {
        set word FAIL
    }
    lappend ::check_results [list $name $word $figure $target]
}

proc check_finish {title} {
    set passed 0
    set failed 0
    puts ""
    puts $title
    puts [format "  %-34s %-6s %-28s %s" item result figure target]
    foreach row $::check_results {
        lassign $row name word figure target
        puts [format "  %-34s %-6s %-28s %s" $name $word $figure $target]
        if {$word eq "pass"} {
            incr passed
        } elseif {$word eq "FAIL"} {
            incr failed
        }
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc check_um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

# Opens a stage as .odb, or as .def with the LEFs listed in CHECK_LEFS.
proc check_open {path} {
    check_file $path
    if {[file extension $path] eq ".def"} {
        foreach lef [check_env CHECK_LEFS] {
            read_lef [check_file $lef]
        }
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$path holds no design"
    }
    return $block
}

proc check_is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc check_is_physical {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[lsearch -exact {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} [$master getType]] >= 0} {
        return 1
    }
    return [string match -nocase {*fill*} [$master getName]]
}

# ---------------------------------------------------------------------------
# Scan chains in the netlist
# ---------------------------------------------------------------------------

# Scan ends on a net: scan data pins, scan output ports and the scan inputs
# of hardened blocks, reached through buffers and inverters.
# A spare flip-flop has its clock pin on a net that a tie cell drives.
proc check_spare_flop {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc check_scan_ends {net} {
    set ends {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend ends [list bterm $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend ends [list flop $inst $parity]
            } elseif {[check_is_macro $inst]} {
                if {[string match {scan_in*} $pin]} {
                    lappend ends [list block $iterm $parity]
                }
            } else {
                set inputs 0
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal]} {
                        incr inputs
                    } elseif {[$other isOutputSignal]} {
                        set output $other
                    }
                }
                if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
                    set next $parity
                    if {[string match *inv* [[$inst getMaster] getName]]} {
                        set next [expr {1 - $parity}]
                    }
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    return $ends
}

# Follows a chain from a net. Returns the flip-flops in order, the end
# (a port or block pin name) and the number of inversions on the way.
proc check_trace_chain {net} {
    set flops {}
    set inversions 0
    while 1 {
        if {$net eq "NULL"} {
            error "chain open after [llength $flops] flip-flops"
        }
        set ends [check_scan_ends $net]
        if {[llength $ends] != 1} {
            error "net [$net getName] reaches [llength $ends] scan ends after [llength $flops] flip-flops"
        }
        lassign [lindex $ends 0] kind object parity
        incr inversions $parity
        if {$kind eq "flop"} {
            if {[llength $flops] > 100000} {
                error "chain loops"
            }
            lappend flops $object
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "bterm"} {
            return [list $flops [$object getName] $inversions]
        } else {
            return [list $flops "[[$object getInst] getName]/[[$object getMTerm] getName]" $inversions]
        }
    }
}

# ---------------------------------------------------------------------------
# Flat timing of both levels
# ---------------------------------------------------------------------------

set ::check_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::check_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set ::check_liberty(slow) [list \
    $::check_kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::check_kit/sg13g2_sram/lib/${::check_sram}_slow_1p08V_125C.lib]
set ::check_liberty(typ) [list \
    $::check_kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::check_kit/sg13g2_sram/lib/${::check_sram}_typ_1p20V_25C.lib]
set ::check_liberty(fast) [list \
    $::check_kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::check_kit/sg13g2_sram/lib/${::check_sram}_fast_1p32V_m55C.lib]
set ::check_lefs [list \
    $::check_kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $::check_kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $::check_kit/sg13g2_sram/lef/${::check_sram}.lef]

# Links both final netlists into one design at one corner, with the top's
# constraints of a mode and each level's parasitics of that corner. Each
# branch copy takes the branch parasitics under its own instance path.
proc check_load_flat {corner mode} {
    foreach lef $::check_lefs {
        read_lef [check_file $lef]
    }
    foreach lib $::check_liberty($corner) {
        read_liberty [check_file $lib]
    }
    set branch_layout [check_env BRANCH_LAYOUT build/dvc_branch/layout]
    set top_layout [check_env TOP_LAYOUT build/dvc_top/layout]
    read_verilog [check_file $branch_layout/final.v]
    read_verilog [check_file $top_layout/final.v]
    link_design -hier dvc_top

    set ::clock_tree_built 1
    read_sdc [check_file constraints/dvc_top/$mode.sdc]
    set_propagated_clock [all_clocks]

    read_spef [check_spef $top_layout $corner]
    set branch_spef [check_spef $branch_layout $corner]
    for {set branch 0} {$branch < 4} {incr branch} {
        read_spef -path u_branch$branch $branch_spef
    }
}

# A layout's parasitics of a corner, or its single extraction where the
# flow wrote one for all corners
proc check_spef {layout corner} {
    if {[file exists $layout/final_$corner.spef]} {
        return [check_file $layout/final_$corner.spef]
    }
    puts "note: $layout/final.spef stands for the $corner corner"
    return [check_file $layout/final.spef]
}
