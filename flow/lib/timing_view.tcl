# ===========================================================================
# timing_view.tcl: Liberty view of the level at one corner
# ===========================================================================

source $::env(FLOW_LIB)/common.tcl

# One corner a session, so that the view keeps its own clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $layout_dir/5_final.odb
read_constraints $views_sdc 1
read_final_corner $corner

file mkdir $views_dir
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
