# ===========================================================================
# layer_resistances.tcl: layer resistances that the drop solver reads
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

check_open [check_env LAYOUT_FILE]
foreach lib [split [check_env LIBERTY none]] {
    if {$lib ne "none"} {
        read_liberty [check_file $lib]
    }
}
if {[check_env RC_SCRIPT none] ne "none"} {
    source [check_file [check_env RC_SCRIPT]]
}

puts [format "%-10s %-8s %12s %10s" layer type resistance width]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    puts [format "%-10s %-8s %12.6g %10.3f" [$layer getName] [$layer getType] [$layer getResistance] \
              [expr {[$layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
