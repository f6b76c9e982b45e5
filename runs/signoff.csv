name,figure,value
dfc_cluster,bench_issue_per_kcycle,8000
dfc_cluster,bench_peak_window_end_ns,1733
dfc_cluster,bench_peak_window_start_ns,622
dfc_cluster,bench_ready_contexts_per_tile,23.25
dfc_cluster,cell_area_um2,1970.12
dfc_cluster,core_area_um2,60956.1
dfc_cluster,die_area_um2,62320.3
dfc_cluster,excepted_endpoints,4
dfc_cluster,exceptions,10
dfc_cluster,hold_slack_ns,0.005296
dfc_cluster,max_delays_ns,0.6
dfc_cluster,period_ns,1.111
dfc_cluster,power_mw,73.4124
dfc_cluster,setup_slack_ns,0.006123
dfc_cluster,synth_cells,10121
dfc_cluster,timed_endpoints,10245
dfc_cluster,wire_length_um,255566
dfc_tile,bench_issue_per_kcycle,8000
dfc_tile,bench_peak_window_end_ns,1733
dfc_tile,bench_peak_window_start_ns,622
dfc_tile,bench_ready_contexts_per_tile,23.25
dfc_tile,cell_area_um2,3998.22
dfc_tile,core_area_um2,5738.69
dfc_tile,die_area_um2,6074.61
dfc_tile,excepted_endpoints,0
dfc_tile,exceptions,3
dfc_tile,hold_slack_ns,0.006527
dfc_tile,period_ns,1.111
dfc_tile,power_mw,7.93817
dfc_tile,setup_slack_ns,0.010526
dfc_tile,synth_cells,20739
dfc_tile,timed_endpoints,19191
dfc_tile,wire_length_um,150099
