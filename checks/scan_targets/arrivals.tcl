# ===========================================================================
# arrivals.tcl: shift clock arrival at every scanned flip-flop
# ===========================================================================

source [file join [file dirname [info script]] .. check_lib.tcl]

set corner [check_env CORNER]
check_load_flat $corner shift

set block [ord::get_db_block]
set count 0
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::check_scan_masters} {
        continue
    }

    # Spare flip-flops hold their clock pin on a tie cell
    if {[check_spare_flop $inst]} {
        incr spares
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    puts [format "FLOP %s %s %.4f %.4f" [$inst getName] [join [lsort $clocks] ,] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    incr count
}
puts "RESULT flops $count"
puts "RESULT spares $spares"
puts "RESULT done"
