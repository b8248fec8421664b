name,figure,value
dvc_branch,bench_align_wait,576
dvc_branch,bench_bist_cycles,5160
dvc_branch,bench_symbol_cycles,1541
dvc_branch,cell_area_um2,484546
dvc_branch,core_area_um2,1.18495e+06
dvc_branch,die_area_um2,1.20359e+06
dvc_branch,excepted_endpoints,0
dvc_branch,exceptions,7
dvc_branch,hold_slack_ns,0.041309
dvc_branch,period_ns,7.407
dvc_branch,power_mw,28.1708
dvc_branch,setup_slack_ns,0.312333
dvc_branch,synth_cells,23963
dvc_branch,timed_endpoints,42949
dvc_branch,wire_length_um,1.16962e+06
dvc_branch_115,bench_align_wait,576
dvc_branch_115,bench_bist_cycles,5160
dvc_branch_115,bench_symbol_cycles,1541
dvc_branch_115,cell_area_um2,484546
dvc_branch_115,core_area_um2,1.18495e+06
dvc_branch_115,die_area_um2,1.20359e+06
dvc_branch_115,excepted_endpoints,0
dvc_branch_115,exceptions,7
dvc_branch_115,hold_slack_ns,0.041309
dvc_branch_115,period_ns,8.695
dvc_branch_115,power_mw,23.9994
dvc_branch_115,setup_slack_ns,1.50766
dvc_branch_115,synth_cells,23963
dvc_branch_115,timed_endpoints,42949
dvc_branch_115,wire_length_um,1.16962e+06
dvc_top,bench_align_wait,576
dvc_top,bench_bist_cycles,5160
dvc_top,bench_symbol_cycles,1541
dvc_top,cell_area_um2,333356
dvc_top,core_area_um2,6.0968e+06
dvc_top,die_area_um2,6.47773e+06
dvc_top,excepted_endpoints,7196
dvc_top,exceptions,25
dvc_top,hold_slack_ns,0.11055
dvc_top,max_delays_ns,90.814
dvc_top,multicycles,3
dvc_top,period_ns,7.407
dvc_top,power_mw,132.435
dvc_top,setup_slack_ns,0.102943
dvc_top,synth_cells,14038
dvc_top,timed_endpoints,27403
dvc_top,wire_length_um,2.87637e+06
dvc_top_115,bench_align_wait,576
dvc_top_115,bench_bist_cycles,5160
dvc_top_115,bench_symbol_cycles,1541
dvc_top_115,cell_area_um2,333356
dvc_top_115,core_area_um2,6.0968e+06
dvc_top_115,die_area_um2,6.47773e+06
dvc_top_115,excepted_endpoints,7196
dvc_top_115,exceptions,25
dvc_top_115,hold_slack_ns,0.11055
dvc_top_115,max_delays_ns,93.39
dvc_top_115,multicycles,3
dvc_top_115,period_ns,8.695
dvc_top_115,power_mw,112.839
dvc_top_115,setup_slack_ns,0.851255
dvc_top_115,synth_cells,14038
dvc_top_115,timed_endpoints,27403
dvc_top_115,wire_length_um,2.87637e+06
