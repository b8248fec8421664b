# ===========================================================================
# synth.tcl: gatesyn synthesis of one level
# ===========================================================================

lassign $argv top file_list sdc out threads blackbox
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cell library comes first, because it sets the units.
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty $libs
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flip-flops are swapped in after the floorplan, and clock gates come
# only from the RTL wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that the layout's netlist pairs
# with the RTL register by register. Constant and duplicate registers stay,
# which the sign-off's RTL comparison cannot follow otherwise.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs rst_n

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set files {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    lappend files {*}$line
}

if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox $files
} else {
    read_rtl -top $top $files
}
link_design $top

# The level SDCs read constraints/grade.tcl, one folder up.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc]]] $sdc

# ---------------------------------------------------------------------------
# Reference and netlist
# ---------------------------------------------------------------------------

write_reference -findings $out/ref_findings.txt $out/ref.v

synthesize -stages $out/stages -removed $out/removed.txt

write_netlist $out/synth.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_cell_usage -flat                  > $out/cells.txt
report_design_area                       > $out/area.txt
report_worst_slack                       > $out/slack.txt
report_checks -path_count 10 -format end > $out/endpoints.txt
report_checks -path_count 10             > $out/paths.txt
report_estimate                          > $out/estimate.txt
