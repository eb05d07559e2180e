name,figure,value
pdr,bench_capacity_rows_per_us,39.2
pdr,bench_marker_strobe_ns,88.232
pdr,cell_area_um2,680315
pdr,core_area_um2,2.37086e+06
pdr,die_area_um2,2.43941e+06
pdr,excepted_endpoints,1646
pdr,exceptions,29
pdr,hold_slack_ns,0.03406
pdr,max_delays_ns,6
pdr,period_ns,8.474
pdr,power_mw,21.5989
pdr,setup_slack_ns,1.27567
pdr,synth_cells,27153
pdr,timed_endpoints,30574
pdr,wire_length_um,2.03696e+06
pdr-eco,bench_capacity_rows_per_us,39.2
pdr-eco,bench_marker_strobe_ns,88.232
pdr-eco,cell_area_um2,680315
pdr-eco,core_area_um2,2.37086e+06
pdr-eco,die_area_um2,2.43941e+06
pdr-eco,excepted_endpoints,1646
pdr-eco,exceptions,29
pdr-eco,hold_slack_ns,0.03406
pdr-eco,max_delays_ns,6
pdr-eco,period_ns,8.474
pdr-eco,power_mw,21.6101
pdr-eco,setup_slack_ns,1.16044
pdr-eco,synth_cells,27235
pdr-eco,timed_endpoints,30574
pdr-eco,wire_length_um,2.04283e+06
pdr16,bench_capacity_rows_per_us,39.2
pdr16,bench_marker_strobe_ns,88.232
pdr16,cell_area_um2,722550
pdr16,core_area_um2,2.44571e+06
pdr16,die_area_um2,2.51534e+06
pdr16,excepted_endpoints,1726
pdr16,exceptions,29
pdr16,hold_slack_ns,0.049276
pdr16,max_delays_ns,6
pdr16,period_ns,8.474
pdr16,power_mw,21.4842
pdr16,setup_slack_ns,1.28592
pdr16,synth_cells,28273
pdr16,timed_endpoints,32494
pdr16,wire_length_um,2.04121e+06
pdr16-eco,bench_capacity_rows_per_us,39.2
pdr16-eco,bench_marker_strobe_ns,88.96
pdr16-eco,cell_area_um2,745399
pdr16-eco,core_area_um2,2.44571e+06
pdr16-eco,die_area_um2,2.51534e+06
pdr16-eco,excepted_endpoints,1726
pdr16-eco,exceptions,29
pdr16-eco,hold_slack_ns,0.044436
pdr16-eco,max_delays_ns,6
pdr16-eco,period_ns,8.474
pdr16-eco,power_mw,21.8224
pdr16-eco,setup_slack_ns,0.125763
pdr16-eco,synth_cells,29555
pdr16-eco,timed_endpoints,33113
pdr16-eco,wire_length_um,2.24917e+06
