.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-routed

-include tools/sim_gate.mk

# kit models
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_LIBRARIES = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                  $(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
KIT_OPTIONS = $(addprefix --library ,$(KIT_CELL_LIBRARIES)) $(addprefix --model ,$(KIT_SRAM_MODELS)) \
              --define FUNCTIONAL --simulator '$(SIM_FOUR_STATE_RUN)'

# scan shift through every chain of the routed netlist
ROUTED_RESULTS = $(or $(PNR_RESULTS),build/pnr/results/ihp-sg13g2/pdr/base)
ROUTED_REPORTS = $(or $(PNR_REPORTS),build/pnr/reports/ihp-sg13g2/pdr/base)
SCAN_NETLIST ?= $(ROUTED_RESULTS)/6_final.v
SCAN_CHAIN_REPORT ?= $(ROUTED_REPORTS)/3_3_scan_chains.rpt
SCAN_SEED ?= 1
SCAN_CUT_CHAIN ?= 3
SCAN_OPTIONS = --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_REPORT) --testbench tests/scan/scan_shift_tb.sv \
               --seed $(SCAN_SEED) $(KIT_OPTIONS)

scan-shift:
	python3 tests/scan/scan_shift.py $(SCAN_OPTIONS) --out build/scan/chains

# one chain cut in a copy of the netlist; that chain alone must fail, one cycle short
scan-shift-bad:
	python3 tests/scan/scan_shift.py $(SCAN_OPTIONS) --cut-chain $(SCAN_CUT_CHAIN) --out build/scan/cut

# four-state run from reset, on the RTL and on the routed netlist
RESET_X_SEED ?= 1
RESET_X_OPTIONS = --testbench tests/reset_x/reset_x_tb.sv --seed $(RESET_X_SEED) $(KIT_OPTIONS) \
                  --error-mark '$(SIM_ERROR_MARK)'
RESET_X_RTL = $(addprefix --source ,$(RTL_FILES)) $(addprefix --include ,$(RTL_INCLUDES)) \
              $(addprefix --define ,$(RTL_DEFINES) EB_DEPTH=$(EB_DEPTH))

reset-x:
	python3 tests/reset_x/reset_x.py $(RESET_X_OPTIONS) $(RESET_X_RTL) --out build/reset_x/rtl

# a reset left out must leave an output unknown
reset-x-bad:
	python3 tests/reset_x/reset_x.py $(RESET_X_OPTIONS) $(RESET_X_RTL) --skip-reset core_rst_n --out build/reset_x/no_core_reset
	python3 tests/reset_x/reset_x.py $(RESET_X_OPTIONS) $(RESET_X_RTL) --skip-reset presetn --out build/reset_x/no_apb_reset

reset-x-routed:
	python3 tests/reset_x/reset_x.py $(RESET_X_OPTIONS) --source $(SCAN_NETLIST) --out build/reset_x/routed
