# ===========================================================================
# corner_spef.tcl: extracted parasitics of the level at one corner
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

# One corner a session, as the timing views of a block are written.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $layout_dir/5_final.odb
read_constraints $sdc_file 1
read_final_corner $corner
