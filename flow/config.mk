export DESIGN_NAME = pdr
export DESIGN_NICKNAME = pdr
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# memories
export TEMPLATE_SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist
export ACCUMULATOR_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMS = $(TEMPLATE_SRAM) $(ACCUMULATOR_SRAM)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_UTILIZATION_TOLERANCE = 2
export FLOORPLAN_ASPECT = 1.5
# the core fixed at the RTL freeze of release 2.0, after the first routed
# layout L1, whose outline came from the synthesized area at 52% (die 1934.4 x
# 1300.32 um); the floorplan check holds the core to the outline from the area
# too (design review row DR-22)
export FLOORPLAN_CORE_UM = 1914.24 1277.64
export CORE_MARGIN_UM = 10
export PLL_KEEPOUT = 160
export KEEPOUT_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export MACRO_HALO = 10
export MACRO_SPACING = 40
export BAND_MIN = 60
# the east accumulators stand off the east core edge, so that routes around
# them find a channel there (1 um = about four vertical tracks)
export EAST_CHANNEL = 30
export AFE_ZONE = 40
export PIN_PITCH = 2.4
export PIN_LAYER_NS = Metal2
export PIN_LAYER_EW = Metal3
export FLOORPLAN_SETTINGS = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl

# buffers at the pins (specification, Floorplan): one for each signal port but
# the clocks, within PIN_BUFFER_REACH (x plus y) of its pin, placed and fixed
# with the rows; the flow's own port buffering is then off
export PIN_BUFFER_CELL = sg13g2_buf_1
export PIN_BUFFER_REACH = 50
export PIN_BUFFER_SKIP = core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk
export DONT_BUFFER_PORTS = 1

# shared tie cells (specification, Floorplan): the Liberty fanout limit of 8
# loads, each within 70 um of its tie; ties are gathered after global placement
# and fixed 5 um nearer than that to every pin that they take
export TIE_MAX_FANOUT = 8
export TIE_REACH = 70
export TIE_PLACE_MARGIN = 5
export SHARED_TIE_CELLS = lo sg13g2_tielo L_LO hi sg13g2_tiehi L_HI

# spare cells (specification, Floorplan): every row within SPARE_REACH (x plus
# y) of a group's centre; groups are planned with SPARE_PLAN_MARGIN to spare
export SPARE_REACH = 200
export SPARE_PLAN_MARGIN = 5
export SPARE_MIX = sg13g2_dfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21o_1 1 sg13g2_inv_1 1 \
                   sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1
# spares by kind (design review row DR-21): two free cells of every kind
# within SPARE_UNIT_REACH (x plus y) of each of these units' centres, counted
# for one unit only; SPARE_UNIT_GROUPS groups are added beside each unit after
# global placement
export SPARE_UNITS = u_ebr0 u_ebr1 u_ebr2 u_ebr3 u_deskew u_slot u_apb
export SPARE_UNIT_REACH = 150
export SPARE_UNIT_GROUPS = 2
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl

# rows are cut MACRO_HALO around each macro; the macro placer adds no soft
# blockages of its own, which would empty the channel between the accumulators
export MACRO_PLACE_HALO = 0 0

# scan flops, swapped after the floorplan and before the grid
export SCAN_FLOP_PATTERN = sg13g2_dfrbpq_*
export SCAN_FLOP_CELL = sg13g2_sdfrbpq_1
export SCAN_ENABLE_PORT = scan_en
export SCAN_TIE_CELL = sg13g2_tielo
export SCAN_TIE_FANOUT = 8

# power grid; Metal5 straps across the core leave about nine tracks in ten to
# the signals. Each strap lies midway between two Metal1 rails, on the row grid:
# over a rail, the grid finds no way up from the rails around it (PDN-0179).
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export PDN_METAL5_PITCH = 52.92
export PDN_METAL5_OFFSET = 9.45
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_post.tcl

# scan chains, numbered as the constraints number them; a synchronizer stage
# never ends a chain
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk
export SCAN_CHAIN_FLOPS = sg13g2_sdfrbpq_*
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_TAIL_EXCLUDE = *.stage[0-9]*

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(FLOW_DIR)/clock.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/eco.mk
