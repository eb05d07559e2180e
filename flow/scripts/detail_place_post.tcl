# setup repair on the legal placement; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_placement_faults.rpt
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_place.def
