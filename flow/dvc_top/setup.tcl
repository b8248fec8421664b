# ===========================================================================
# setup.tcl: layout settings of the dvc_top level
# ===========================================================================

set design        dvc_top
set level_dir     [file normalize [file dirname [info script]]]
set build_dir     [file normalize build/dvc_top]
set layout_dir    $build_dir/layout
set views_dir     $build_dir/views
set report_dir    $layout_dir/reports
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set branch_master dvc_branch
set branch_views  [file normalize build/dvc_branch/views]
if {[info exists ::env(BRANCH_VIEWS)]} {
  set branch_views [file normalize $::env(BRANCH_VIEWS)]
}

# The sign-off reads the DEF with the flow platform's LEF views of the kit,
# which lack the via rules of the libs.ref technology LEF, so the top is laid
# out on the platform's views as the branch is. Liberty and GDS stay the kit's.
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lefs     [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs    [list $branch_views/$branch_master.lef]
set cell_gds      [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
set macro_gds     [list $branch_views/$branch_master.gds]
set layer_map     $platform_dir/sg13g2.map

set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $branch_views/${branch_master}_slow.lib]
set liberty(typ)  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $branch_views/${branch_master}_typ.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $branch_views/${branch_master}_fast.lib]

set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/IHP_rcx_patterns.rules

# Probe, hold and clock-gate cells stay out of repairs. The router fills
# beside its antenna diodes, and a decap there put supply-tied gates that
# the kit's antenna deck flags.
set dont_use      {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
                   sg13g2_decap_4 sg13g2_decap_8}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site          CoreSite
set row_height    3.78
set site_width    0.48

# Die width = west column + 4 branches + 3 channels + east margin, and the
# height is a quarter of it. The margins include the core margin, which
# holds the supply ring.
source [file join [file dirname [info script]] .. lib outline.tcl]
set core_margin     30.0

set branch_halo_y     5.0
set branch_clock_pin  clk
set scan_clock_ports  {scan_clk*}
set scan_clock_buffer sg13g2_buf_8
set scan_clock_step   700.0
set scan_clock_muxes  {u_clock_reset.u_clock_mux_*}

set north_ports     {car*}
set south_ports     {soft_* clk rst_n}
set south_pin_span  240.0
set pin_layer_hor   Metal3
set pin_layer_ver   {Metal2 Metal4}
set pin_corner_gap  40.0

# Fences keep a gap to the branches because clock and repair buffers join
# no fence, and legalization pushes cells out of a full one.
set fence_gap       20.0
# Cells that the floorplan fixes in the strip keep this far from a
# TopMetal1 strap pair (um).
set strap_cell_gap  3.0
set fence_util      0.33
set west_units      {u_clock_reset.divider* u_clock_reset.u_aclk_buffer.*
                     u_clock_reset.u_clock_mux_aclk.* u_clock_reset.u_axi_reset_sync.*}
set foot_units      {u_register_file.* u_mbist_control.* u_axi_slave.* u_jtag_tap.*}
set centre_units    {u_align_control.* u_combiner.*}
set fifo_units      {u_output_fifo.*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
set ring_width        12.0
set ring_spacing      5.0
set ring_offset       0.5
set tm1_width         11.0
set tm1_spacing       4.0
set tm1_per_branch    24
set tm2_width         30.0
set tm2_spacing       10.0
set tm2_pitch         80.0
set taps_per_edge     3
# Cuts side by side in each via of the stack from a Metal1 rail to a
# TopMetal1 strap (pdn.tcl)
set rail_via_columns  4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density   0.40
set port_buffer     sg13g2_buf_4
set tie_pins        {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_share_loads 4
set tie_share_span  20.0
set read_bus_nets   {*rd_req* *rd_addr* *rd_data*}

# The sign-off extracts the slow corner with the maximum RC, which reads
# slews about a tenth above the flow's, so repairs keep 15% of the limit.
set slew_margin     15

# The ECO sizes up a weak driver whose loads lie farther than this (um),
# to the strongest size beyond strongest_net_span, where the loads also move
# behind a buffer of their own.
set long_net_span      1000.0
set strongest_net_span 2000.0
set split_buffer       sg13g2_buf_16

# Nets with more loads than this, other than clocks, get a buffer tree
# before the timing-driven placement.
set fanout_tree_min_loads   100
set fanout_tree_fanout      8
set fanout_tree_leaf_buffer sg13g2_buf_4
set fanout_tree_buffer      sg13g2_buf_8
set clock_pin_names         {CLK clk}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Islands of twelve. Every placed row lies within the reach of a spare of
# each kind, along x plus y, and that sets the number of islands. The
# control units get islands of their own on top. Sites and row points are
# sampled at the steps below, and the margin covers the sampling.
set spare_reach        500.0
set spare_reach_margin 25.0
set spare_site_step    20.0
set spare_sample_step  20.0
set spare_sample_rows  4
# The clearance keeps islands out of the channels between the branches. It
# applies across x alone, so that the north rows just above the branches
# take islands.
set spare_dense     {u_align_control.* 3 u_register_file.* 2 u_mbist_control.* 1}
set spare_clearance 25.0
set spare_clearance_y 0.0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set cluster_size      7
set cluster_diameter  60
set clock_max_skew    0.30
set hold_margin       0.10

# Flat timing read the alignment controller's pair order 0.28 ns worse than
# the flow, from the spread of the tree's arrivals inside the controller, so
# setup is repaired with a margin.
set setup_margin      0.20

# Scan modes timed beside the flow SDC from the route stage on, so that
# hold is repaired in capture and shift too
set test_modes        {capture constraints/dvc_top/capture.sdc
                       shift   constraints/dvc_top/shift.sdc}

# Scan clock groups are balanced in capture to within this (ns) at global
# route, with the delay cells below, longest first.
set scan_clock_balance     0.15
set scan_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                            sg13g2_buf_2}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set min_layer       Metal2
set max_layer       Metal5
set track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x   0.48
set track_pitch_y   0.42
# The strip and the foot of the west column carry the vertical ends of
# every branch bus, and the top has few cells to route, so Metal2 keeps
# more of its tracks than in the branch.
set layer_adjust    {Metal2 0.45 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode   sg13g2_antennanp
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iter  64

# ---------------------------------------------------------------------------
# Views and picture
# ---------------------------------------------------------------------------

set view_corners    {slow typ fast}
set picture_width   1024
