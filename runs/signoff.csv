name,figure,value
dvc_branch,bench_align_wait,576
dvc_branch,bench_bist_cycles,5160
dvc_branch,bench_symbol_cycles,1541
dvc_branch,cell_area_um2,481808
dvc_branch,core_area_um2,1.18495e+06
dvc_branch,die_area_um2,1.20359e+06
dvc_branch,excepted_endpoints,0
dvc_branch,exceptions,8
dvc_branch,hold_slack_ns,0.04726
dvc_branch,period_ns,7.407
dvc_branch,power_mw,27.6489
dvc_branch,setup_slack_ns,0.356949
dvc_branch,synth_cells,23270
dvc_branch,timed_endpoints,38340
dvc_branch,wire_length_um,1.12158e+06
dvc_top,bench_align_wait,576
dvc_top,bench_bist_cycles,5160
dvc_top,bench_symbol_cycles,1541
dvc_top,cell_area_um2,238561
dvc_top,core_area_um2,6.0968e+06
dvc_top,die_area_um2,6.47773e+06
dvc_top,excepted_endpoints,5460
dvc_top,exceptions,20
dvc_top,hold_slack_ns,0.111925
dvc_top,max_delays_ns,28.695
dvc_top,multicycles,3
dvc_top,period_ns,8.695
dvc_top,power_mw,105.8
dvc_top,setup_slack_ns,0.82844
dvc_top,synth_cells,9610
dvc_top,timed_endpoints,20278
dvc_top,wire_length_um,1.6786e+06
