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
dvc_branch_115,bench_align_wait,576
dvc_branch_115,bench_bist_cycles,5160
dvc_branch_115,bench_symbol_cycles,1541
dvc_branch_115,cell_area_um2,481808
dvc_branch_115,core_area_um2,1.18495e+06
dvc_branch_115,die_area_um2,1.20359e+06
dvc_branch_115,excepted_endpoints,0
dvc_branch_115,exceptions,8
dvc_branch_115,hold_slack_ns,0.04726
dvc_branch_115,period_ns,8.695
dvc_branch_115,power_mw,23.5548
dvc_branch_115,setup_slack_ns,1.34761
dvc_branch_115,synth_cells,23270
dvc_branch_115,timed_endpoints,38340
dvc_branch_115,wire_length_um,1.12158e+06
dvc_top,bench_align_wait,576
dvc_top,bench_bist_cycles,5160
dvc_top,bench_symbol_cycles,1541
dvc_top,cell_area_um2,243144
dvc_top,core_area_um2,6.0968e+06
dvc_top,die_area_um2,6.47773e+06
dvc_top,excepted_endpoints,5459
dvc_top,exceptions,20
dvc_top,hold_slack_ns,0.108197
dvc_top,max_delays_ns,27.407
dvc_top,multicycles,3
dvc_top,period_ns,7.407
dvc_top,power_mw,125.848
dvc_top,setup_slack_ns,0.384873
dvc_top,synth_cells,9647
dvc_top,timed_endpoints,20278
dvc_top,wire_length_um,1.74589e+06
dvc_top_115,bench_align_wait,576
dvc_top_115,bench_bist_cycles,5160
dvc_top_115,bench_symbol_cycles,1541
dvc_top_115,cell_area_um2,243144
dvc_top_115,core_area_um2,6.0968e+06
dvc_top_115,die_area_um2,6.47773e+06
dvc_top_115,excepted_endpoints,5459
dvc_top_115,exceptions,20
dvc_top_115,hold_slack_ns,0.108197
dvc_top_115,max_delays_ns,28.695
dvc_top_115,multicycles,3
dvc_top_115,period_ns,8.695
dvc_top_115,power_mw,107.229
dvc_top_115,setup_slack_ns,1.15767
dvc_top_115,synth_cells,9647
dvc_top_115,timed_endpoints,20278
dvc_top_115,wire_length_um,1.74589e+06
