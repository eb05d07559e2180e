set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner
foreach lib [concat $env(STD_SLOW_LIB) $env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# scan flops are swapped in after the floorplan, so every register maps to the plain reset flop
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}

# registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n presetn}

# sources
set options [list -top $env(SYNTH_TOP) -parameter EB_DEPTH=$env(EB_DEPTH)]
foreach dir $env(RTL_INCLUDES) {
    lappend options -include $dir
}
foreach define $env(RTL_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options {*}$env(RTL_FILES)

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc
}

# the estimate times the 6.0 ns bounds between pclk and core_clk from the nearest edges
# of the two clocks and then relaxes every core path by about 1 ns (FLOW-042). The held
# words on these paths pass one multiplexer before their register, so synthesis takes
# them as false and the sign-off timing keeps the bound.
set_false_path -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks pclk]

# late derate 5% over the layout's, as room for what placement and routing lose
set_timing_derate -late 1.10 -cell_delay

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

# reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/setup.rpt
report_cell_usage > $out/cell_usage.rpt
report_check_types > $out/limits.rpt

set counts [dict create total 0 registers 0 buffers 0 inverters 0 ties 0 macros 0 clock_gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    switch -glob -- $master {
        sg13g2_dfrbpq_* { dict incr counts registers }
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_inv_* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_slgcp_* { dict incr counts clock_gates }
        RM_IHPSG13_* { dict incr counts macros }
    }
}
set report [open $out/cells.rpt w]
puts $report "eb_depth $env(EB_DEPTH)"
dict for {name count} $counts {
    puts $report "$name $count"
}
puts $report "without_buffers [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]"
close $report

write_netlist $out/pdr.v
