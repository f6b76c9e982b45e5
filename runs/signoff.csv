name,figure,value
dfc_cluster,bench_issue_per_kcycle,8000
dfc_cluster,bench_peak_window_end_ns,1649
dfc_cluster,bench_peak_window_start_ns,538
dfc_cluster,cell_area_um2,1944.4
dfc_cluster,core_area_um2,61432
dfc_cluster,die_area_um2,62807.4
dfc_cluster,excepted_endpoints,4
dfc_cluster,exceptions,10
dfc_cluster,hold_slack_ns,-0.001695
dfc_cluster,max_delays_ns,0.6
dfc_cluster,period_ns,1.111
dfc_cluster,power_mw,56.1241
dfc_cluster,setup_slack_ns,-0.013279
dfc_cluster,synth_cells,10477
dfc_cluster,timed_endpoints,10165
dfc_cluster,wire_length_um,253554
dfc_tile,bench_issue_per_kcycle,8000
dfc_tile,bench_peak_window_end_ns,1649
dfc_tile,bench_peak_window_start_ns,538
dfc_tile,cell_area_um2,3977.07
dfc_tile,core_area_um2,5682.7
dfc_tile,die_area_um2,6018.62
dfc_tile,excepted_endpoints,0
dfc_tile,exceptions,3
dfc_tile,hold_slack_ns,-0.011618
dfc_tile,period_ns,1.111
dfc_tile,power_mw,6.06567
dfc_tile,setup_slack_ns,-0.007681
dfc_tile,synth_cells,21361
dfc_tile,timed_endpoints,19089
dfc_tile,wire_length_um,172020
