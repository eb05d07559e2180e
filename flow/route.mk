# global route; the layer adjustments are set only here, since the placer reads them too
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_pre.tcl
export CLOCK_MIN_LAYER = Metal4
export CLOCK_MAX_LAYER = Metal5

# detailed route and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# plain fill cells; the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final reports
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_post.tcl
