# every supply pin of every macro on the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt} message]} {
        error "supply net $net is not fully connected: $message"
    }
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
