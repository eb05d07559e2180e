source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks, each recovered by its own receiver
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 27.777 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# apb clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs are tied off in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# lane data, valid 2.5 to 12.0 ns after the lane clock edge at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk -min 2.5 [get_ports lane${lane}_data*]
    set_input_delay -clock lane${lane}_clk -max 12.0 [get_ports lane${lane}_data*]
}

# afe control
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -min 0.0 [get_ports {slot_strobe hop_sel*}]
set_output_delay {*}$core -max 4.2 [get_ports {slot_strobe hop_sel*}]

# result stream
set_output_delay {*}$core -min 0.0 [get_ports {result_data* result_valid result_last}]
set_output_delay {*}$core -max 3.8 [get_ports {result_data* result_valid result_last}]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set_input_delay {*}$core -max 3.4 [get_ports result_ready]

# apb
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -max 9.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata* pready pslverr}]

# scan ports at 40% of the period of each chain's clock. Chains 0 to 2 are on core_clk,
# 3 to 6 on lane0_clk to lane3_clk and 7 on pclk, and the stitching must keep that order.
set chain 0
foreach clock {core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$chain]]
    incr chain
}
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.4 * 8.474}] [get_ports scan_en]

# reset pins are asynchronous and assert without a clock, bounded to their synchronizers
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n lane*_rst_n presetn}]
# the release of an asynchronous reset pin is resynchronized in every domain
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n presetn}]

# the synchronized core reset clears each lane's pointer reset synchronizer, which
# releases it again in the lane domain
set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_pointer_reset*.stage*/RESET_B]
# core reset into the lanes, no hold relation between core and lane clocks
set_false_path -hold -to [get_pins u_pointer_reset*.stage*/RESET_B]

# lanes and core
foreach lane {0 1 2 3} {
    # gray write pointer, one bit changes per word, so a bound of less than one core
    # cycle on every bit keeps the synchronized value within one step
    set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_ebr${lane}.u_wsync.stage1*/D]
    # gray write pointer, no hold relation between lane and core clocks
    set_false_path -hold -to [get_pins u_ebr${lane}.u_wsync.stage1*/D]

    # gray read pointer, bounded like the write pointer
    set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_lane${lane}.u_rsync.stage1*/D]
    # gray read pointer, no hold relation between core and lane clocks
    set_false_path -hold -to [get_pins u_lane${lane}.u_rsync.stage1*/D]

    # a buffer word is used only once the synchronized write pointer shows it, two
    # core edges after the write, so it has settled when the core reads it
    set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_lane${lane}.g_word*.word*] -to [get_clocks core_clk]
    # buffer words are held while the core reads them
    set_false_path -hold -from [get_cells u_lane${lane}.g_word*.word*] -to [get_clocks core_clk]

    # overflow and tag error toggles, one change per event into two-flop synchronizers
    set_max_delay 6.0 -ignore_clock_latency -to [get_pins "u_overflow_sync${lane}.u_sync.stage1*/D u_tag_error_sync${lane}.u_sync.stage1*/D"]
    # error toggles, no hold relation between lane and core clocks
    set_false_path -hold -to [get_pins "u_overflow_sync${lane}.u_sync.stage1*/D u_tag_error_sync${lane}.u_sync.stage1*/D"]
}

# lane reset levels, used by the core only after a two-flop synchronizer
set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_lane_level_sync.stage1*/D]
# lane reset levels, no hold relation between lane and core clocks
set_false_path -hold -to [get_pins u_lane_level_sync.stage1*/D]

# apb and core
# request toggles of the two handshakes, one change per request into two-flop synchronizers
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {u_core_regs.u_config_req_sync.stage1*/D u_core_regs.u_access_req_sync.stage1*/D}]
# request toggles, no hold relation between pclk and core clock
set_false_path -hold -to [get_pins {u_core_regs.u_config_req_sync.stage1*/D u_core_regs.u_access_req_sync.stage1*/D}]

# acknowledge toggles, one change per answer into two-flop synchronizers
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {u_apb.u_config_ack_sync.stage1*/D u_apb.u_access_ack_sync.stage1*/D}]
# acknowledge toggles, no hold relation between core clock and pclk
set_false_path -hold -to [get_pins {u_apb.u_config_ack_sync.stage1*/D u_apb.u_access_ack_sync.stage1*/D}]

# the configuration set and the access request are held from the request toggle until
# the acknowledge returns, and the core loads them only after its synchronizer
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_apb.config_set* u_apb.access_write* u_apb.access_op* u_apb.access_addr* u_apb.access_wdata*}] -to [get_clocks core_clk]
# held request words, stable while the core loads them
set_false_path -hold -from [get_cells {u_apb.config_set* u_apb.access_write* u_apb.access_op* u_apb.access_addr* u_apb.access_wdata*}] -to [get_clocks core_clk]

# access read data is held from the acknowledge toggle on, and pclk loads it only
# after its synchronizer
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_core_regs.access_rdata*] -to [get_clocks pclk]
# access read data, stable while pclk loads it
set_false_path -hold -from [get_cells u_core_regs.access_rdata*] -to [get_clocks pclk]

# core event toggles, one change per event into two-flop synchronizers
set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_apb.g_event*.u_sync.u_sync.stage1*/D]
# event toggles, no hold relation between core clock and pclk
set_false_path -hold -to [get_pins u_apb.g_event*.u_sync.u_sync.stage1*/D]
