source $::env(FLOW_SCRIPTS)/eco_timing.tcl
read_routed $::env(RESULTS_DIR)/5_4_eco.odb
extract_routed 5_4_eco_after

set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set after [slack_lines shift]
report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $::env(REPORTS_DIR)/5_4_eco_hold_shift.rpt

# functional mode in place of the shift mode
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
lappend after {*}[slack_lines func]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/5_4_eco_setup_func.rpt

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
puts $report "after the repair, routed"
puts $report [join $after \n]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_4_eco.rpt]

# the repair must leave the functional mode passing
foreach corner $::env(ECO_CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        file delete $::env(RESULTS_DIR)/5_4_eco.odb
        error "the functional mode fails at the $corner corner after the hold repair"
    }
}
