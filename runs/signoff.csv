name,figure,value
pdr,bench_capacity_rows_per_us,39.2
pdr,bench_marker_strobe_ns,88.56
pdr,cell_area_um2,680915
pdr,core_area_um2,2.37086e+06
pdr,die_area_um2,2.43941e+06
pdr,excepted_endpoints,1646
pdr,exceptions,29
pdr,hold_slack_ns,0.036339
pdr,max_delays_ns,6
pdr,period_ns,8.474
pdr,power_mw,21.3453
pdr,setup_slack_ns,1.38818
pdr,synth_cells,27138
pdr,timed_endpoints,30526
pdr,wire_length_um,2.05954e+06
