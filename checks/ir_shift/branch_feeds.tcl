# ===========================================================================
# branch_feeds.tcl: top supply straps over each branch instance
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

set block [check_open [check_env LAYOUT_FILE build/dvc_top/layout/final.def]]
set dbu [$block getDbUnitsPerMicron]

# The branch pins on TopMetal1 are joined by the top's TopMetal2 straps
# wherever these cross them. Each strap over a branch is given in the
# branch's own coordinates.
set feeds [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dvc_branch"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set rows {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] ||
                    [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
                    continue
                }
                set y0 [expr {max([$wire yMin], [$box yMin]) - [$box yMin]}]
                set y1 [expr {min([$wire yMax], [$box yMax]) - [$box yMin]}]
                lappend rows [format "%.3f %.3f" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
            }
        }
        dict set feeds [$inst getName] $net_name [lsort -unique -real -index 0 $rows]
    }
}
if {[dict size $feeds] != 4} {
    error "expected four dvc_branch instances, found [dict size $feeds]"
}

# All four branches must see the same straps, since one analysis serves all.
set first [lindex [dict keys $feeds] 0]
dict for {name nets} $feeds {
    if {$nets ne [dict get $feeds $first]} {
        error "$name is crossed by other TopMetal2 straps than $first"
    }
}
foreach net_name {VDD VSS} {
    set rows [dict get $feeds $first $net_name]
    if {[llength $rows] == 0} {
        error "no TopMetal2 strap of $net_name crosses $first"
    }
    foreach row $rows {
        puts "FEED $net_name $row"
    }
}
puts "RESULT done"
