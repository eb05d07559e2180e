source $::env(FLOW_SCRIPTS)/timing_report.tcl
timing_report 6_final
