# ===========================================================================
# check_views.tcl: delivered views of a level read back
# ===========================================================================

source $::env(LEVEL_SETUP)
set_thread_count $::env(THREADS)
set dir     $::env(HANDOFF_DIR)
set corners {slow typ fast}
set modes   {func shift capture mbist}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "PROBLEM: $text"
}

# Runs a command and returns what it printed, warnings included.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "ERROR: $message\n"
  }
  return $text
}

proc same_names {what expected found} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    problem "$what: [llength $missing] ports missing ([lrange $missing 0 4]),\
      [llength $extra] unknown ([lrange $extra 0 4])"
  }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

read_verilog $dir/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist: [llength $ports] ports"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# An output left open, as on every spare cell, has no net to annotate.
foreach corner $corners {
  set text [captured [list read_spef -corner $corner $dir/${design}_$corner.spef]]
  set report [captured {report_parasitic_annotation -report_unannotated}]
  set open 0
  set unannotated {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {Found \d+ partially} $line]} {
      set listing 0
      append text "$line\n"
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [string trim $line]
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq "" || $net eq "NULL"} {
        incr open
      } else {
        lappend unannotated $pin
      }
    } else {
      append text "$line\n"
    }
  }
  if {[llength $unannotated] > 0 || ![regexp {Found 0 partially} $report] || [regexp {WARNING|ERROR} $text]} {
    problem "SPEF $corner: [llength $unannotated] unannotated drivers ([lrange $unannotated 0 4]) [string trim $text]"
  } else {
    puts "SPEF $corner: every driver annotated, $open open outputs left out"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The modes are read one after another, each for names that the netlist
# lacks. Later modes replace the port delays of earlier ones and add clocks.
foreach mode $modes {
  set text [captured [list read_sdc $dir/${design}_$mode.sdc]]
  set clocks [llength [all_clocks]]
  if {[regexp {WARNING|ERROR} $text] || $clocks == 0} {
    problem "SDC $mode: $clocks clocks, [string trim $text]"
  } else {
    puts "SDC $mode: $clocks clocks, read without warnings"
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

read_lef $dir/$design.lef
set master [[ord::get_db] findMaster $design]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pin_layers [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {
    [$box getTechLayer] getName
  }]]
  dict set pin_layers [$mterm getName] $layers
}
same_names "LEF pins" $ports [lsort [dict keys $pin_layers]]
if {[llength $supplies] < 2} {
  problem "LEF: supply pins $supplies"
}

# The die from the final DEF
set stream [open $layout_dir/final.def]
set header [read $stream 100000]
close $stream
regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units
regexp {DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $header -> x0 y0 x1 y1
set size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}]]
set die [format "%.3f x %.3f" [expr {double($x1 - $x0) / $def_units}] \
  [expr {double($y1 - $y0) / $def_units}]]
if {$size ne $die} {
  problem "LEF: size $size, die $die"
}
puts "LEF: $size um, [dict size $pin_layers] signal pins, supplies $supplies"

# The pin order description against the abstract
set order {}
set stream [open $dir/${design}_pin_order.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+\d+\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> name layer]} {
    lappend order $name
    if {![dict exists $pin_layers $name] || [dict get $pin_layers $name] ne $layer} {
      problem "pin order: $name on $layer, not on that layer in the LEF"
    }
  }
}
close $stream
same_names "pin order" $ports [lsort $order]
puts "pin order: [llength $order] pins"

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

foreach corner $corners {
  set file $dir/${design}_$corner.lib
  set text [captured [list read_liberty -corner $corner $file]]
  if {[regexp {WARNING|ERROR} $text]} {
    problem "Liberty $corner: [string trim $text]"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  same_names "Liberty $corner pins" $ports $lib_pins

  # Operating point against the kit's library of the corner
  set voltages {}
  foreach path [list $file [lindex $liberty($corner) 0]] {
    set stream [open $path]
    regexp {nom_voltage\s*:\s*([\d.]+)} [read $stream 20000] -> voltage
    close $stream
    lappend voltages $voltage
  }
  if {[lindex $voltages 0] != [lindex $voltages 1]} {
    problem "Liberty $corner: nom_voltage [lindex $voltages 0], kit [lindex $voltages 1]"
  }
  puts "Liberty $corner: [llength $lib_pins] pins at [lindex $voltages 0] V"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $problems]} {
  puts "views of $design: [llength $problems] problems"
  exit 1
}
puts "views of $design: all read back"
