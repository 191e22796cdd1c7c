name,figure,value
vshader,bench_long_stall_vertex_instr_per_cycle,0.2015
vshader,bench_stall_vertex_instr_per_cycle,0.745
vshader,bench_vertex_instr_per_cycle,1
vshader,bench_workload_end_ns,205891
vshader,bench_workload_start_ns,21531
vshader,cell_area_um2,1.22142e+06
vshader,core_area_um2,4.55261e+06
vshader,die_area_um2,4.64597e+06
vshader,excepted_endpoints,4596
vshader,exceptions,10
vshader,hold_slack_ns,0.11764
vshader,max_delays_ns,7.5
vshader,period_ns,7.5
vshader,power_mw,77.7405
vshader,setup_slack_ns,0.1544
vshader,synth_cells,57935
vshader,timed_endpoints,41687
vshader,wire_length_um,4.8687e+06
vshader_idle,bench_long_stall_vertex_instr_per_cycle,0.2015
vshader_idle,bench_stall_vertex_instr_per_cycle,0.7448
vshader_idle,bench_vertex_instr_per_cycle,1
vshader_idle,bench_workload_end_ns,205571
vshader_idle,bench_workload_start_ns,21331
vshader_idle,cell_area_um2,1.20226e+06
vshader_idle,core_area_um2,4.55261e+06
vshader_idle,die_area_um2,4.64597e+06
vshader_idle,excepted_endpoints,5320
vshader_idle,exceptions,10
vshader_idle,hold_slack_ns,0.114873
vshader_idle,max_delays_ns,7.5
vshader_idle,period_ns,7.5
vshader_idle,power_mw,74.806
vshader_idle,setup_slack_ns,0.177162
vshader_idle,synth_cells,57471
vshader_idle,timed_endpoints,41309
vshader_idle,wire_length_um,4.79018e+06
vshader_l2,bench_long_stall_vertex_instr_per_cycle,0.1479
vshader_l2,bench_stall_vertex_instr_per_cycle,0.4122
vshader_l2,bench_vertex_instr_per_cycle,0.5
vshader_l2,bench_workload_end_ns,393331
vshader_l2,bench_workload_start_ns,25491
vshader_l2,cell_area_um2,927705
vshader_l2,core_area_um2,4.1208e+06
vshader_l2,die_area_um2,4.20964e+06
vshader_l2,excepted_endpoints,4602
vshader_l2,exceptions,10
vshader_l2,hold_slack_ns,0.116146
vshader_l2,max_delays_ns,7.5
vshader_l2,period_ns,7.5
vshader_l2,power_mw,51.6551
vshader_l2,setup_slack_ns,0.190849
vshader_l2,synth_cells,41259
vshader_l2,timed_endpoints,33661
vshader_l2,wire_length_um,3.90514e+06
vshader_restart,bench_long_stall_vertex_instr_per_cycle,0.2015
vshader_restart,bench_stall_vertex_instr_per_cycle,0.7448
vshader_restart,bench_vertex_instr_per_cycle,1
vshader_restart,bench_workload_end_ns,205571
vshader_restart,bench_workload_start_ns,21331
vshader_restart,cell_area_um2,1.20226e+06
vshader_restart,core_area_um2,4.55261e+06
vshader_restart,die_area_um2,4.64597e+06
vshader_restart,excepted_endpoints,5320
vshader_restart,exceptions,10
vshader_restart,hold_slack_ns,0.114873
vshader_restart,max_delays_ns,7.5
vshader_restart,period_ns,7.5
vshader_restart,power_mw,74.8067
vshader_restart,setup_slack_ns,0.177162
vshader_restart,synth_cells,57683
vshader_restart,timed_endpoints,41309
vshader_restart,wire_length_um,4.79159e+06
vshader_ringreset,bench_long_stall_vertex_instr_per_cycle,0.2015
vshader_ringreset,bench_stall_vertex_instr_per_cycle,0.7448
vshader_ringreset,bench_vertex_instr_per_cycle,1
vshader_ringreset,bench_workload_end_ns,205571
vshader_ringreset,bench_workload_start_ns,21331
vshader_ringreset,cell_area_um2,1.20343e+06
vshader_ringreset,core_area_um2,4.55261e+06
vshader_ringreset,die_area_um2,4.64597e+06
vshader_ringreset,excepted_endpoints,5356
vshader_ringreset,exceptions,10
vshader_ringreset,hold_slack_ns,0.114872
vshader_ringreset,max_delays_ns,7.5
vshader_ringreset,period_ns,7.5
vshader_ringreset,power_mw,74.8405
vshader_ringreset,setup_slack_ns,0.177162
vshader_ringreset,synth_cells,57546
vshader_ringreset,timed_endpoints,41365
vshader_ringreset,wire_length_um,4.79672e+06
