# core clock trunk from the east pin to the centre
export TRUNK_CLOCK = core_clk
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_STAGES = 3
export TREE_CLOCKS = lane0_clk lane1_clk lane2_clk lane3_clk pclk
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_trunk.tcl

# clock trees; the cells' fanout limit of 8 binds the leaves too
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_OPTIONS)
export CLOCK_ROOT_BUFFER = sg13g2_buf_8

# setup and hold repair at both corners once the constraints are read again
# against the tree; the sram inputs need the hold margin
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export TIMING_CONSTRAINTS = $(RESULTS_DIR)/1_2_yosys.sdc
export HOLD_SLACK_MARGIN = 0.1
