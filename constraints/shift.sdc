source /opt/signoff/sdc.tcl

# test clock, on every clock pin
create_clock -name test_clk -period 40.0 [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk}]
set_clock_uncertainty -setup 0.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: the tester holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
# scan shift: scan_en selects the scan inputs and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# resets are held inactive while a chain shifts
set_case_analysis 1 [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n presetn}]

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port, 40% of the test clock period
set tester [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 $inputs
set_input_delay {*}$tester -max 16.0 $inputs
set_output_delay {*}$tester -min 0.0 [all_outputs]
set_output_delay {*}$tester -max 16.0 [all_outputs]
