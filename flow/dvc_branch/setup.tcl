# ===========================================================================
# setup.tcl: layout settings of the dvc_branch partition
# ===========================================================================

set design        dvc_branch
set level_dir     [file normalize [file dirname [info script]]]
set build_dir     [file normalize build/dvc_branch]
set layout_dir    $build_dir/layout
set views_dir     $build_dir/views
set report_dir    $layout_dir/reports
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC_FILE)
set views_sdc     constraints/dvc_branch/views.sdc

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master   RM_IHPSG13_1P_512x64_c2_bm_bist

# The sign-off reads the layout with the flow platform's LEF views of the
# kit, whose via rules and TopMetal1 pitch differ from those in libs.ref, so
# the layout is built on the same views.
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lefs     [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs    [list $platform_dir/lef/$sram_master.lef]
set cell_gds      [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
set macro_gds     [list $kit/sg13g2_sram/gds/$sram_master.gds]
set layer_map     $platform_dir/sg13g2.map

set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty(typ)  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/IHP_rcx_patterns.rules

# Probe, hold and clock-gate cells stay out of repairs.
set dont_use      {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site          CoreSite
set row_height    3.78
set site_width    0.48

# The core lies whole sites and rows from the die origin, so that the rows
# meet the 0.48 x 0.42 um tracks.
set core_margin_x 4.80
set core_margin_y 3.78

# Standard-cell area at final placement over core area less SRAM area.
set target_util   0.53

# The top's outline settings fix the ratio of branch height to width.
source [file join [file dirname [info script]] .. lib outline.tcl]

# The outline stays that of release 1.3 (sites and rows of the core), which
# the top's floorplan follows, so utilization takes up the cells that the
# faster grade adds.
set held_core     {2446 267}

# Scan flops, the clock tree, port buffers and repair grow the cell area from
# the synthesized netlist to the final placement. The factor was measured on
# the first full-size netlist, and it sets the core width.
set area_growth   1.28

# The pin-side halo leaves a channel for the 400 SRAM pins and their hold
# buffers. The end halo keeps rows out above and below each SRAM.
set sram_halo_pin 20.0
set sram_halo_end 5.0

set pin_layer_hor Metal3
set pin_layer_ver Metal4
set north_ports   {car_*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width     0.44
set tm1_width      2.20
set tm1_pitch      75.60
set sram_tm1_width 3.00
set sram_tm1_pitch 14.00
set m5_width       2.00
set m5_pitch       90.72

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.62

# The sign-off extracts the slow corner with the maximum RC, which reads
# slews about a tenth above the flow's, so repairs keep 15% of the limit.
set slew_margin      15
set port_buffer      sg13g2_buf_4
set tie_pins         {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_share_loads  4
set tie_share_span   20.0

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Islands of twelve. Every placed row lies within the reach of a spare of
# each kind, along x plus y, and that sets the number of islands. The
# control units get islands of their own on top. Sites and row points are
# sampled at the steps below, and the margin covers the sampling. The
# branch's reach takes fewer islands than 1% of its cells, so the control
# units take the rest.
set spare_reach        500.0
set spare_reach_margin 25.0
set spare_site_step    20.0
set spare_sample_step  20.0
set spare_sample_rows  4
set spare_dense     {u_sync.* 5 u_lock.* 2 u_bist.* 1 u_prev_control.* 1 u_soft_control.* 1 u_input.* 1}
set spare_clearance 25.0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set cluster_size      7
set cluster_diameter  60
set clock_max_skew    0.15

# The SRAMs are clocked ahead of the registers, at the slow corner, to give
# their read path its budget (doc/spec.rst, section 7.1). Each clock pin
# joins a tree net whose driver lies within the reach (um).
set sram_clock_advance 0.40
set sram_clock_reach   400.0
set hold_margin       0.10
set setup_margin      0.00

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set min_layer       Metal2
set max_layer       Metal5
set track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x   0.48
set track_pitch_y   0.42
set layer_adjust    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode   sg13g2_antennanp
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iter  64

# ---------------------------------------------------------------------------
# Views and picture
# ---------------------------------------------------------------------------

set view_corners    {slow typ fast}
set picture_width   1024
