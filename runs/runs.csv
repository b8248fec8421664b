run,level,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization,record
branch_01_sram_grid,dvc_branch,stand-in 20218 cells,1_floorplan,,,,,,329742,0.458,branch_01_sram_grid.rst
branch_02_parasitics,dvc_branch,stand-in 25046 cells,5_final,0.908,0.000,0.079,0,0,487783,0.515,branch_02_parasitics.rst
branch_03_sram_clock,dvc_branch,synth.v 22648 cells,5_final,1.001,0.000,0.083,0,0,463064,0.537,branch_03_sram_clock.rst
branch_04_platform_lef,dvc_branch,synth.v 22648 cells,5_final,0.914,0.000,0.095,0,0,463717,0.537,branch_04_platform_lef.rst
branch_05_width,dvc_branch,synth.v 22648 cells,5_final,0.944,0.000,0.089,0,0,462287,0.527,branch_05_width.rst
top_01_grid_edges,dvc_top,first top RTL 8402 cells,1_floorplan,,,,,,162859,0.108,top_01_grid_edges.rst
top_02_fence_gates,dvc_top,synth.v 8414 cells,4_route,-0.670,-1.333,-0.424,33,0,221273,0.042,top_02_fence_gates.rst
top_03_scan_clock_lines,dvc_top,synth.v 8414 cells,3_cts,-1.026,,-0.435,,,,,top_03_scan_clock_lines.rst
top_04_fences_lifted,dvc_top,synth.v 8414 cells,3_cts,-0.784,-1.520,-0.446,,,,,top_04_fences_lifted.rst
top_05_grid_ir,dvc_top,synth.v 8414 cells,3_cts,,,,,,,,top_05_grid_ir.rst
top_06_branch_abstract,dvc_top,synth.v 8414 cells,5_final,-0.531,-1.043,-0.345,2,0,210585,0.047,top_06_branch_abstract.rst
top_07_boundary_diodes,dvc_top,synth.v 8414 cells,4_route,-0.530,-1.057,-0.340,3,0,214380,0.048,top_07_boundary_diodes.rst
branch_06_width_check,dvc_branch,synth.v 21519 cells,5_final,0.658,0.000,0.086,0,0,441616,0.530,branch_05_width.rst
top_08_platform_lef,dvc_top,synth.v 8989 cells,5_final,0.746,0.000,0.100,1,0,217332,0.054,top_08_platform_lef.rst
top_09_trees_modes,dvc_top,synth.v 8989 cells,5_final,0.590,0.000,0.086,,0,226499,0.056,top_09_trees_modes.rst
top_10_scan_balance,dvc_top,synth.v 8989 cells,5_final,0.738,0.000,0.076,2,0,224026,0.056,top_10_scan_balance.rst
signoff_branch_3,dvc_branch,synth.v 21517 cells,sign-off,0.917,0.000,0.083,0,0,440874,0.530,signoff_dvc_branch.rst
signoff_top_2,dvc_top,synth.v 8985 cells,sign-off,0.746,0.000,0.084,,0,224026,0.056,signoff_dvc_top.rst
signoff_clean,both,synth.v 21517 + 8985 cells,sign-off,0.746,0.000,0.083,,0,,,signoff_clean_checkout.rst
branch_07_derotation,dvc_branch,synth.v 22692 cells,5_final,0.982,0.000,0.064,0,0,456997,0.527,review2.rst
top_11_carrier_clocks,dvc_top,synth.v 9132 cells,5_final,0.195,0.000,0.085,,0,239047,0.054,review2.rst
top_12_review2,dvc_top,synth.v 9526 cells,5_final,1.145,0.000,0.073,,0,239657,0.055,review2.rst
signoff_branch_4,dvc_branch,synth.v 22692 cells,sign-off,0.980,0.000,0.085,0,0,456997,0.527,review2.rst
top_13_capture_groups,dvc_top,synth.v 9526 cells,5_final,1.164,0.000,0.085,,0,240905,0.054,review2.rst
signoff_top_3,dvc_top,synth.v 9522 cells,sign-off,1.403,0.000,0.087,,0,240905,0.054,review2.rst
signoff_clean_2,both,synth.v 22692 + 9522 cells,sign-off,1.403,0.000,0.085,,0,,,review2.rst
branch_08_outline,dvc_branch,synth.v 22692 cells,5_final,0.795,0.000,0.077,7,0,455576,0.525,outline_01_reshape.rst
top_14_outline,dvc_top,synth.v 9522 cells,5_final,0.627,0.000,0.069,1660,0,228551,0.179,outline_01_reshape.rst
branch_09_west_column,dvc_branch,synth.v 22692 cells,5_final,0.977,0.000,0.081,4,0,459001,0.529,outline_01_reshape.rst
top_15_west_column,dvc_top,synth.v 9522 cells,5_final,0.674,0.000,0.056,280,0,228264,0.179,outline_01_reshape.rst
branch_10_noise_floor,dvc_branch,synth.v 22758 cells,5_final,0.905,0.000,0.077,2,0,462641,0.529,outline_02_signoff.rst
top_16_noise_floor,dvc_top,synth.v 9522 cells,5_final,0.548,0.000,0.093,378,0,230171,0.183,outline_02_signoff.rst
signoff_branch_5,dvc_branch,synth.v 22756 cells,sign-off,0.955,0.000,0.082,2,0,462641,0.529,outline_02_signoff.rst
signoff_top_4,dvc_top,synth.v 9522 cells,sign-off,0.469,0.000,0.104,378,0,230171,0.183,outline_02_signoff.rst
top_17_long_nets,dvc_top,synth.v 9522 cells,5_final,0.866,0.000,0.112,378,0,234096,0.186,release_1_0.rst
signoff_clean_3,both,synth.v 22758 + 9522 cells,sign-off,0.955,0.000,0.082,,0,,,release_1_0.rst
signoff_top_5,dvc_top,synth.v 9522 cells,sign-off,0.838,0.000,0.112,378,0,234100,0.186,release_1_0.rst
signoff_clean_4,both,synth.v 22756 + 9522 cells,sign-off,0.838,0.000,0.082,,0,,,release_1_0.rst
signoff_clean_5,both,synth.v 22756 + 9522 cells,sign-off,0.838,0.000,0.082,,0,,,release_1_0.rst
eco_1_1,dvc_top,synth.v 9610 cells,5_eco,0.655,0.000,0.112,46,0,237236,0.189,release_1_1.rst
signoff_clean_6,both,synth.v 22756 + 9610 cells,sign-off,0.537,0.000,0.082,,0,,,release_1_1.rst
branch_11_spares,dvc_branch,synth.v 22756 cells,final,0.816,0.000,0.081,0,0,467090,0.528,release_1_2.rst
top_18_old_fences,dvc_top,synth.v 9610 cells,4_route,0.941,0.000,0.031,267,0,235642,0.184,release_1_2.rst
top_19_foot_two_units,dvc_top,synth.v 9610 cells,4_route,,,,678,,,,release_1_2.rst
top_20_foot_fence,dvc_top,synth.v 9610 cells,4_route,0.321,0.000,0.083,138,0,231423,0.181,release_1_2.rst
top_21_fences_33,dvc_top,synth.v 9610 cells,4_route,0.635,0.000,0.082,125,0,233346,0.182,release_1_2.rst
top_22_density_45,dvc_top,synth.v 9610 cells,4_route,0.610,0.000,-0.066,57,0,239298,0.187,release_1_2.rst
top_23_density_40,dvc_top,synth.v 9610 cells,final,0.755,0.000,0.109,37,0,243209,0.190,release_1_2.rst
top_24_density_33,dvc_top,synth.v 9610 cells,4_route,0.473,0.000,0.038,42,0,231797,0.181,release_1_2.rst
top_25_layer_budget,dvc_top,synth.v 9610 cells,4_route,0.809,0.000,0.014,52,0,236175,0.184,release_1_2.rst
signoff_branch_7,dvc_branch,synth.v 22756 cells,sign-off,1.005,0.000,0.089,0,0,467090,,release_1_2.rst
signoff_top_7,dvc_top,synth.v 9610 cells,sign-off,0.800,0.000,0.109,37,0,243209,,release_1_2.rst
top_26_strap_density,dvc_top,synth.v 9610 cells,2_place,,,,,,,,release_1_2.rst
top_27_soft_straps,dvc_top,synth.v 9610 cells,4_route,1.185,0.000,0.037,20,,,,release_1_2.rst
top_28_soft_pairs,dvc_top,synth.v 9610 cells,4_route,,,,6,,,,release_1_2.rst
top_29_soft_pairs_1_5,dvc_top,synth.v 9610 cells,4_route,0.765,0.000,-0.040,22,,,,release_1_2.rst
top_30_soft_pairs_3,dvc_top,synth.v 9610 cells,4_route,,,,5,,,,release_1_2.rst
top_31_fences_28,dvc_top,synth.v 9610 cells,4_route,0.928,0.000,-0.138,4,,,,release_1_2.rst
top_32_density_36,dvc_top,synth.v 9610 cells,4_route,0.810,0.000,-0.002,2,,,,release_1_2.rst
top_33_placer_budget_28,dvc_top,synth.v 9610 cells,4_route,0.684,0.000,-0.017,5,,,,release_1_2.rst
top_34_placer_budget_33,dvc_top,synth.v 9610 cells,4_route,0.687,0.000,0.000,3,,,,release_1_2.rst
top_35_fences_28_density_36,dvc_top,synth.v 9610 cells,4_route,0.482,0.000,-0.014,2,,,,release_1_2.rst
top_36_hard_place,dvc_top,synth.v 9610 cells,4_route,0.914,0.000,-0.016,2,,,,release_1_2.rst
top_37_hard_fixed,dvc_top,synth.v 9610 cells,4_route,,,,9,,,,release_1_2.rst
top_38_hard_tree,dvc_top,synth.v 9610 cells,4_route,0.630,0.000,-0.022,8,,,,release_1_2.rst
top_39_hard_metal3,dvc_top,synth.v 9610 cells,4_route,0.906,0.000,-0.087,3,,,,release_1_2.rst
top_40_soft_fixed,dvc_top,synth.v 9610 cells,4_route,0.992,0.000,-0.035,8,,,,release_1_2.rst
top_41_soft_metal3,dvc_top,synth.v 9610 cells,4_route,0.931,0.000,0.006,5,,,,release_1_2.rst
top_42_vias_4,dvc_top,synth.v 9610 cells,4_route,0.165,0.000,0.034,1,,,,release_1_2.rst
top_43_vias_soft,dvc_top,synth.v 9610 cells,4_route,0.435,0.000,-0.061,0,,,,release_1_2.rst
top_44_split_cuts,dvc_top,synth.v 9610 cells,4_route,0.846,0.000,-0.012,11,,,,release_1_2.rst
top_45_vias_soft_33,dvc_top,synth.v 9610 cells,4_route,0.336,0.000,0.041,2,,,,release_1_2.rst
top_46_vias_fixed,dvc_top,synth.v 9610 cells,final,0.802,0.000,0.112,0,0,238561,0.186,release_1_2.rst
signoff_top_8,dvc_top,synth.v 9610 cells,sign-off,0.828,0.000,0.112,0,0,238561,,release_1_2.rst
patch_01_rerouted,dvc_top,release 1.2 top + patch,final,0.802,0.000,0.112,0,0,238561,0.186,release_1_3.rst
patch_02_kept_soft,dvc_top,release 1.2 top + patch,final,,,,0,0,238561,0.186,release_1_3.rst
patch_03_held_islands,dvc_top,release 1.2 top + patch,held route,,,,0,40,238561,0.186,release_1_3.rst
patch_04_graft,dvc_top,release 1.2 top + patch,final,0.802,0.000,0.112,0,0,238561,0.186,release_1_3.rst
signoff_top_9,dvc_top,release 1.2 top + patch,sign-off,0.828,0.000,0.112,0,0,238561,,release_1_3.rst
timing_1_3_at_135_branch,dvc_branch,release 1.3 branch,sign-off timing,-0.283,,0.089,,,467090,0.528,release_1_4.rst
timing_1_3_at_135_top,dvc_top,release 1.3 top,sign-off timing,-0.012,0.000,0.112,,,238561,,release_1_4.rst
branch_12_grade,dvc_branch,synth.v 23270 cells,final,0.362,0.000,0.054,,0,,,release_1_4.rst
branch_13_outline,dvc_branch,synth.v 23270 cells,final,0.355,0.000,0.039,,0,,,release_1_4.rst
branch_14_ties,dvc_branch,synth.v 23270 cells,final,0.361,0.000,0.053,,0,,0.543,release_1_4.rst
branch_15_cover,dvc_branch,synth.v 23270 cells,final,0.357,0.000,0.047,3,0,481808,0.545,release_1_4.rst
top_47_fifo_overlap,dvc_top,synth.v 9651 cells,2_place,,,,,,,,release_1_4.rst
top_48_fifo_fence,dvc_top,synth.v 9651 cells,final,0.432,0.000,0.111,,0,,,release_1_4.rst
top_49_cover,dvc_top,synth.v 9651 cells,final,0.385,0.000,0.108,1,0,243144,0.190,release_1_4.rst
branch_16_cluster8,dvc_branch,synth.v 23270 cells,final,0.297,0.000,0.049,,0,,,release_1_4.rst
signoff_branch_8,dvc_branch,synth.v 23270 cells,sign-off 135 MHz,0.357,0.000,0.047,3,0,481808,,release_1_4.rst
signoff_branch_8_115,dvc_branch,synth.v 23270 cells,sign-off 115 MHz,1.348,0.000,0.047,3,0,481808,,release_1_4.rst
signoff_top_10,dvc_top,synth.v 9647 cells,sign-off 135 MHz,0.385,0.000,0.108,1,0,243144,,release_1_4.rst
signoff_top_10_115,dvc_top,synth.v 9647 cells,sign-off 115 MHz,1.158,0.000,0.108,1,0,243144,,release_1_4.rst
branch_17_rtl,dvc_branch,synth.v 24130 cells,final,0.253,0.000,0.061,1,0,496901,0.562,release_1_5.rst
branch_18_ties,dvc_branch,synth.v 24130 cells,final,0.329,0.000,0.043,1,0,487640,0.551,release_1_5.rst
top_50_rtl,dvc_top,synth.v 9961 cells,final,-3.198,,0.110,,0,244004,0.190,release_1_5.rst
top_51_reset,dvc_top,synth.v 9961 cells,final,0.091,0.000,0.110,8,0,251735,0.196,release_1_5.rst
top_52_length,dvc_top,synth.v 9961 cells,final,,,0.108,,,,,release_1_5.rst
top_53_strongest,dvc_top,synth.v 9961 cells,final,0.091,0.000,0.110,8,0,,0.196,release_1_5.rst
top_54_split,dvc_top,synth.v 9961 cells,final,0.091,0.000,0.110,8,0,251797,0.196,release_1_5.rst
signoff_branch_9,dvc_branch,synth.v 24130 cells,sign-off 135 MHz,0.343,0.000,0.042,1,0,487640,,release_1_5.rst
signoff_branch_9_115,dvc_branch,synth.v 24130 cells,sign-off 115 MHz,1.380,0.000,0.042,1,0,487640,,release_1_5.rst
signoff_top_11,dvc_top,synth.v 9961 cells,sign-off 135 MHz,0.302,0.000,0.111,8,0,251797,,release_1_5.rst
signoff_top_11_115,dvc_top,synth.v 9961 cells,sign-off 115 MHz,0.400,0.000,0.111,8,0,251797,,release_1_5.rst
branch_19_rtl,dvc_branch,synth.v 24395 cells,final,0.229,0.000,0.047,3,0,491465,0.556,release_1_6.rst
branch_20_spare,dvc_branch,synth.v 24395 cells,final,0.338,0.000,0.070,2,0,494036,0.558,release_1_6.rst
top_55_rtl,dvc_top,synth.v 10252 cells,final,-16.313,,-2.360,,,246118,0.192,release_1_6.rst
top_56_trst,dvc_top,synth.v 10252 cells,final,0.209,0.000,0.109,,0,255560,0.199,release_1_6.rst
top_57_rtl,dvc_top,synth.v 10677 cells,final,0.017,0.000,0.109,,0,265205,0.207,release_1_6.rst
top_58_ports,dvc_top,synth.v 10649 cells,final,0.479,0.000,0.108,,0,261569,0.204,release_1_6.rst
top_59_spare,dvc_top,synth.v 10649 cells,final,0.103,0.000,0.110,5,0,256930,0.200,release_1_6.rst
signoff_branch_10,dvc_branch,synth.v 24393 cells,sign-off 135 MHz,0.357,0.000,0.066,2,0,494040,,release_1_6.rst
signoff_branch_10_115,dvc_branch,synth.v 24393 cells,sign-off 115 MHz,1.375,0.000,0.066,2,0,494040,,release_1_6.rst
signoff_top_12,dvc_top,synth.v 10645 cells,sign-off 135 MHz,0.474,0.000,0.110,5,0,256930,,release_1_6.rst
signoff_top_12_115,dvc_top,synth.v 10645 cells,sign-off 115 MHz,0.837,0.000,0.110,5,0,256930,,release_1_6.rst
branch_21_rtl,dvc_branch,synth.v 23965 cells,final,0.321,0.000,0.047,,,483322,0.546,release_1_7.rst
top_60_rtl,dvc_top,synth.v 13768 cells,final,-0.612,-37.734,0.111,,,340586,0.266,release_1_7.rst
top_61_share,dvc_top,synth.v 13783 cells,final,-0.613,,0.111,,,326688,,release_1_7.rst
top_62_tag,dvc_top,synth.v 13994 cells,final,0.026,0.000,0.111,,,332830,,release_1_7.rst
branch_22_scan_en,dvc_branch,synth.v 23965 cells,final,0.298,0.000,0.040,3,0,484546,0.548,release_1_7.rst
top_63_margin,dvc_top,synth.v 14042 cells,final,0.470,0.000,0.056,5087,0,333342,0.260,release_1_7.rst
signoff_branch_11,dvc_branch,synth.v 23963 cells,sign-off 135 MHz,0.312,0.000,0.041,3,0,484546,,release_1_7.rst
signoff_branch_11_115,dvc_branch,synth.v 23963 cells,sign-off 115 MHz,1.508,0.000,0.041,3,0,484546,,release_1_7.rst
top_64_port,dvc_top,synth.v 14042 cells,final,0.467,0.000,0.061,5087,0,333356,0.260,release_1_7.rst
signoff_top_13,dvc_top,synth.v 14038 cells,sign-off 135 MHz,0.103,0.000,0.111,5087,0,333356,,release_1_7.rst
signoff_top_13_115,dvc_top,synth.v 14038 cells,sign-off 115 MHz,1.391,0.000,0.111,5087,0,333356,,release_1_7.rst
signoff_branch_12,dvc_branch,synth.v 23963 cells,sign-off 135 MHz,0.312,0.000,0.041,3,0,484546,,bench_byte_enables.rst
signoff_branch_12_115,dvc_branch,synth.v 23963 cells,sign-off 115 MHz,1.508,0.000,0.041,3,0,484546,,bench_byte_enables.rst
signoff_top_14,dvc_top,synth.v 14038 cells,sign-off 135 MHz,0.103,0.000,0.111,5087,0,333356,,bench_byte_enables.rst
signoff_top_14_115,dvc_top,synth.v 14038 cells,sign-off 115 MHz,1.391,0.000,0.111,5087,0,333356,,bench_byte_enables.rst
