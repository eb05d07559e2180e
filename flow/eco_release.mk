# release 1.1: the DR-15 change as a functional ECO on the frozen layout of
# release 1.0, in a flow variant of its own
ECO_PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/pdr/eco
ECO_PNR_REPORTS := $(PNR_WORK)/reports/ihp-sg13g2/pdr/eco
ECO_START_ODB := $(PNR_RESULTS)/6_final.odb
ECO_CELLS_TCL := $(CURDIR)/$(ECO_WORK)/eco_cells.tcl
ECO_FINAL_DEF := $(ECO_PNR_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_PNR_RESULTS)/6_final.v
ECO_LIBERTY = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)

PNR_ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(PNR_FLOW))
PNR_ECO_VARS = ECO_START_ODB=$(ECO_START_ODB) ECO_CELLS_TCL=$(ECO_CELLS_TCL) \
               ECO_FUNC_SDC=$(CURDIR)/$(PNR_SDC) ECO_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_MAX_FANOUT=8

.PHONY: frozen-layout eco-layout eco-equiv

# the frozen database, rebuilt byte for byte, or the ECO does not start
frozen-layout: gds
	cd $(PNR_RESULTS) && sha256sum --check $(CURDIR)/eco/frozen_layout.sha256

# new registers of the patched synthesis and the logic in front of them
$(ECO_CELLS_TCL): $(ECO_SYNTH_NETLIST) $(PNR_RESULTS)/6_final.v flow/scripts/eco_cones.py
	python3 flow/scripts/eco_cones.py --patched $(ECO_SYNTH_NETLIST) --frozen $(PNR_RESULTS)/6_final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ | tee $(ECO_WORK)/eco_cones.log

# the edits, placement, repair, routing and fill, then the flow's final stage;
# redone when the content of an input changes
ECO_LAYOUT_INPUTS = $(ECO_CELLS_TCL) $(PNR_FINAL_DEF) flow/scripts/functional_eco.tcl flow/scripts/eco_timing.tcl \
                    flow/eco_release.mk flow/config.mk flow/route.mk flow/eco.mk $(PNR_SDC) $(SHIFT_SDC)

$(ECO_WORK)/layout.sha256: $(ECO_CELLS_TCL) FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(FLOW_HOME) $(PNR_FLOW_VARS) $(PNR_LAYOUT_VARS) $(PNR_ECO_VARS))

$(ECO_PNR_RESULTS)/6_1_fill.odb: $(ECO_WORK)/layout.sha256
	rm -rf $(ECO_PNR_RESULTS) $(ECO_PNR_REPORTS) $(PNR_WORK)/logs/ihp-sg13g2/pdr/eco $(PNR_WORK)/objects/ihp-sg13g2/pdr/eco
	mkdir -p $(ECO_PNR_RESULTS)
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_PNR_RESULTS)/6_1_fill.sdc
	$(PNR_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco $(PNR_ECO_VARS)
	test -f $@

$(ECO_FINAL_DEF): $(ECO_PNR_RESULTS)/6_1_fill.odb
	$(PNR_ECO_FLOW) do-6_report do-gds

eco-layout: frozen-layout eco-synth
	$(MAKE) --no-print-directory $(ECO_FINAL_DEF)

eco-equiv: eco-layout
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_NETLIST) EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints \
	    EQUIV_DIR=$(PNR_WORK)/equiv_eco EQUIV_SCAN=1 RTL_FILES="$(call eco_design_list,files)"

# the project's own checks on the ECO's layout. The floorplan check reads the
# frozen floorplan and placement, which the frozen check of the sign-off holds.
ECO_SIGNOFF_OUT := build/signoff/pdr-eco
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_CHECK_VARS = PNR_REPORTS=$(ECO_PNR_REPORTS) REPORT_LAYOUT=$(ECO_PNR_RESULTS) \
                 REPORT_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics REPORT_BENCH_LOG=$(ECO_WORK)/tb/test_workload.verilator.log \
                 SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(ECO_PNR_REPORTS)/5_5_scan_chains.rpt \
                 SRAM_PINS_NETLIST=$(ECO_FINAL_NETLIST) VIEWS_LAYOUT=$(ECO_PNR_RESULTS) SDF_LAYOUT=$(ECO_PNR_RESULTS) \
                 RTL_FILES="$(call eco_design_list,files)" BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv \
                 SKEW_SDF_RUNS="test=skew_sweep,cases=$(ECO_CASES) test=skew,cases=$(ECO_CASES)" SKEW_SDF_CASES=$(ECO_CASES)

eco-checks:
	$(MAKE) --no-print-directory -k check-floorplan
	$(MAKE) --no-print-directory -k check-clock-trees report-gray report-marker-strobe scan-shift scan-shift-bad \
	    reset-x reset-x-bad reset-x-routed check-sram-pins views views-bad skew-sdf skew-sdf-bad $(ECO_CHECK_VARS)

.PHONY: eco-checks

# release 1.0's views beside release 1.1's, and what changed for the integrator
eco-views-change:
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views_1_0 VIEWS_LAYOUT=$(PNR_RESULTS)
	$(MAKE) --no-print-directory report-views-change REPORT_VIEWS_OLD=build/views_1_0 REPORT_VIEWS_NEW=build/views

.PHONY: eco-views-change
