# release 2.1: eligible line markers as a functional ECO on release 2.0's
# routed database, in a flow variant of its own
ECO_PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/pdr/eco
ECO_PNR_REPORTS := $(PNR_WORK)/reports/ihp-sg13g2/pdr/eco
ECO_START_ODB := $(PNR_RESULTS)/6_final.odb
ECO_PATCH := $(ECO_WORK)/patch.tcl
ECO_PATCH_REPORT := $(ECO_WORK)/patch.rpt
ECO_FINAL_DEF := $(ECO_PNR_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_PNR_RESULTS)/6_final.v
ECO_SCAN_CHAINS := $(ECO_PNR_REPORTS)/5_5_scan_chains.rpt

# loads that the ECO may hang on a frozen net, clock leaves and scan enable
# nets included: the cell library's default_max_fanout
export ECO_MAX_FANOUT = 8

# setup margins of the ECO's repair on its own cells: the sign-off derates
# cell delays by 5% (OCV), and before routing the estimate read the new head
# multiplexer paths 0.9 ns short of the routed delay, so the first round
# aims further. The second round's estimate from global routes read the
# search pop's paths (release 2.3) about 0.3 ns short of the routed delay,
# and the derate takes about 0.4 ns more from their 8 ns, so it aims 0.8 ns
# beyond the period.
export ECO_SETUP_MARGIN_PLACED = 2.0
export ECO_SETUP_MARGIN = 0.8

PNR_ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(PNR_FLOW))
PNR_FUNCTIONAL_ECO_VARS = ECO_START_ODB=$(ECO_START_ODB) ECO_PATCH_TCL=$(CURDIR)/$(ECO_PATCH) ECO_FUNC_SDC=$(CURDIR)/$(PNR_SDC) \
                          ECO_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_SETUP_TOOL_OPTIONS='$(PNR_ECO_SETUP_OPTIONS)'

ECO_PATCH_CMD = $(PNR_PYTHON) scripts/eco_patch.py --frozen $(PNR_RESULTS)/6_final.v --patched $(ECO_SYNTH_NETLIST) \
                --def $(PNR_FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
                --liberty $(STD_SLOW_LIB) $(addprefix --liberty ,$(MACRO_SLOW_LIBS))

.PHONY: frozen-layout eco-patch eco-patch-bad eco-layout eco-equiv

# release 2.0's database, rebuilt byte for byte, or the ECO does not start
frozen-layout: gds
	cd $(PNR_RESULTS) && sha256sum --check $(CURDIR)/eco/frozen_layout.sha256

# the cells and connections that the patched synthesis adds to release 2.0's
# netlist, placed beside their logic; redone when the content of an input changes
ECO_PATCH_INPUTS = $(ECO_SYNTH_NETLIST) $(PNR_RESULTS)/6_final.v $(PNR_FINAL_DEF) scripts/eco_patch.py

$(ECO_WORK)/patch_inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),$(PNR_LEFS) $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS))

$(ECO_PATCH): $(ECO_WORK)/patch_inputs.sha256
	rm -f $@
	$(ECO_PATCH_CMD) --out $@.new --report $(ECO_PATCH_REPORT)
	mv $@.new $@

eco-patch: frozen-layout eco-synth
	$(MAKE) --no-print-directory $(ECO_PATCH)

# a plan that leaves out one changed register must fail its own check (exit
# 1), and not stop on its inputs (exit 2)
ECO_PATCH_BAD_REGISTER ?= u_deskew.state[0]$$_DFF_PP0_

eco-patch-bad:
	@test -n "$(ECO_PATCH_BAD_REGISTER)" || { echo "eco-patch-bad: ECO_PATCH_BAD_REGISTER names no register"; exit 2; }
	@$(ECO_PATCH_CMD) --drop-register '$(ECO_PATCH_BAD_REGISTER)' --out $(ECO_WORK)/patch_bad.tcl \
	    --report $(ECO_WORK)/patch_bad.rpt > $(ECO_WORK)/patch_bad.log 2>&1; status=$$?; \
	    grep '^FAIL' $(ECO_WORK)/patch_bad.log; \
	    if [ $$status -ne 1 ]; then echo "eco_patch ended with $$status without $(ECO_PATCH_BAD_REGISTER), 1 expected"; exit 1; fi
	@echo "eco_patch rejects the plan without $(ECO_PATCH_BAD_REGISTER)"

# the patch, placement of the new cells, their clock leaves, scan stitching and
# routing, then the flow's final stage; redone when the content of an input
# changes. The stage's database is removed when the stage fails, so that a
# later call does not take it for done.
ECO_LAYOUT_INPUTS = $(ECO_PATCH) $(PNR_FINAL_DEF) $(PNR_RESULTS)/6_1_fill.sdc flow/functional_eco.mk flow/scripts/functional_eco.tcl \
                    flow/scripts/eco_timing.tcl flow/scripts/tie_reach.tcl flow/config.mk flow/clock.mk flow/route.mk flow/eco.mk \
                    flow/scripts/global_route_pre.tcl $(PNR_SDC) $(SHIFT_SDC)

$(ECO_WORK)/layout.sha256: $(ECO_PATCH) FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(FLOW_HOME) $(PNR_FLOW_VARS) $(PNR_LAYOUT_VARS) $(PNR_FUNCTIONAL_ECO_VARS))

$(ECO_PNR_RESULTS)/6_1_fill.odb: $(ECO_WORK)/layout.sha256
	rm -rf $(ECO_PNR_RESULTS) $(ECO_PNR_REPORTS) $(PNR_WORK)/logs/ihp-sg13g2/pdr/eco $(PNR_WORK)/objects/ihp-sg13g2/pdr/eco
	mkdir -p $(ECO_PNR_RESULTS)
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_PNR_RESULTS)/6_1_fill.sdc
	$(PNR_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
	    $(PNR_FUNCTIONAL_ECO_VARS) || { rm -f $@; exit 1; }
	test -f $@

$(ECO_FINAL_DEF): $(ECO_PNR_RESULTS)/6_1_fill.odb
	$(PNR_ECO_FLOW) do-6_report do-gds

eco-layout: eco-patch
	$(MAKE) --no-print-directory $(ECO_FINAL_DEF)

eco-equiv: eco-layout
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_NETLIST) EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints \
	    EQUIV_DIR=$(PNR_WORK)/equiv_eco EQUIV_SCAN=1 RTL_FILES="$(call eco_design_list,files)"

# the ECO's routed layout against the scan, pin buffer, tie and spare rules,
# with the chains as the ECO stage stitched them. The floorplan, macro, pin
# side, keep-out and layer rules read release 2.0's floorplan and placement
# (check-floorplan), which the frozen check of the sign-off holds; the checker
# cannot read the routed DEF's vias. The swap report of release 2.0 does not
# count the ECO's flops, so the chains alone are held to the placed scan flops.
.PHONY: check-floorplan-eco eco-outline

check-floorplan-eco:
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan-def $(ECO_FINAL_DEF) --placed-def $(ECO_FINAL_DEF) --chain-report $(ECO_SCAN_CHAINS) \
	    --rules pins,scan,pin_buffers,ties,spares $(addprefix --lef ,$(PNR_LEFS))

# The outline stays release 2.0's, so the outline rule is not judged on the
# ECO. This gives the patched synthesis's utilization in that outline, and the
# outline that its area would give, by the flow's own method.
ECO_OUTLINE_DIR := $(ECO_WORK)/outline
ECO_OUTLINE = $(PNR_PYTHON) flow/floorplan.py --netlist $(ECO_SYNTH_NETLIST) $(addprefix --lef ,$(PNR_LEFS))

eco-outline: eco-synth
	@mkdir -p $(ECO_OUTLINE_DIR)
	sed '/^export FLOORPLAN_CORE_UM /d' flow/config.mk > $(ECO_OUTLINE_DIR)/config_from_area.mk
	$(ECO_OUTLINE) --config flow/config.mk --out $(ECO_OUTLINE_DIR)/frozen > $(ECO_OUTLINE_DIR)/frozen.log
	$(ECO_OUTLINE) --config $(ECO_OUTLINE_DIR)/config_from_area.mk --out $(ECO_OUTLINE_DIR)/from_area > $(ECO_OUTLINE_DIR)/from_area.log
	{ echo "in release 2.0's outline: $$(sed -n 's/^floorplan: core/core/p' $(ECO_OUTLINE_DIR)/frozen.log)"; \
	  echo "from the area: $$(sed -n 's/^floorplan: core/core/p' $(ECO_OUTLINE_DIR)/from_area.log)"; } > $(ECO_OUTLINE_DIR)/outline.rpt
	@test "$$(grep -c 'utilization' $(ECO_OUTLINE_DIR)/outline.rpt)" = 2
	@cat $(ECO_OUTLINE_DIR)/outline.rpt

# the project's own checks on the ECO's layout, with the patched RTL, bench
# and cases; the skew runs and the new test run with the slow corner's delays
ECO_SIGNOFF_OUT := build/signoff/pdr16-eco
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_REPORT_DIR := $(ECO_WORK)/reports
ECO_VIEWS_OLD := build/views_2_0
ECO_ROUTED_TEST ?= short_lines
comma := ,
# the core reset against pclk in 2 ps steps over the 4.5 ns before an edge of
# the access, where the first stage of the pclk synchronizer samples core_rst_n
# (release 2.1's layout failed the reads there), and in 50 ps steps over the
# rest of the period
ECO_CROSSING_RUNS = test=reset_crossing,crossing_part=reads,crossing_from_ps=-4500,crossing_to_ps=0,crossing_step_ps=2 \
                    test=reset_crossing,crossing_part=events,crossing_from_ps=-4500,crossing_to_ps=0,crossing_step_ps=2 \
                    test=reset_crossing,crossing_from_ps=-20000,crossing_to_ps=0,crossing_step_ps=50
ECO_SKEW_SDF_RUNS = test=skew_sweep,cases=$(ECO_CASES) test=skew,cases=$(ECO_CASES) \
                    $(if $(ECO_ROUTED_TEST),test=$(ECO_ROUTED_TEST)$(comma)cases=$(ECO_CASES)) \
                    test=window_cut_early,cases=$(ECO_CASES) test=short_lane_reset,cases=$(ECO_CASES) \
                    test=marker_backlog,cases=$(ECO_CASES) \
                    $(addsuffix $(comma)cases=$(ECO_CASES),$(ECO_CROSSING_RUNS))

ECO_CHECK_VARS = PNR_REPORTS=$(ECO_PNR_REPORTS) REPORT_LAYOUT=$(ECO_PNR_RESULTS) REPORT_DIR=$(ECO_REPORT_DIR) \
                 REPORT_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics REPORT_BENCH_LOG=$(ECO_WORK)/tb/test_workload.verilator.log \
                 REPORT_CELLS_NETLISTS="$(PNR_RESULTS)/1_2_yosys.v $(ECO_SYNTH_NETLIST)" \
                 SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(ECO_SCAN_CHAINS) CLOCK_TREES_CHAINS=$(ECO_SCAN_CHAINS) \
                 SRAM_PINS_NETLIST=$(ECO_FINAL_NETLIST) VIEWS_LAYOUT=$(ECO_PNR_RESULTS) \
                 SDF_LAYOUT=$(ECO_PNR_RESULTS) SDF_DIR=$(ECO_WORK)/sdf \
                 RTL_FILES="$(call eco_design_list,files)" BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv \
                 SKEW_SDF_RUNS="$(strip $(ECO_SKEW_SDF_RUNS))" SKEW_SDF_CASES=$(ECO_CASES) \
                 REPORT_VIEWS_OLD=$(ECO_VIEWS_OLD) REPORT_VIEWS_OLD_NAME=2.0 REPORT_VIEWS_NEW_NAME=2.3

# checks that read release 2.0's layout or the checks' own cases
ECO_FROZEN_CHECKS := check-floorplan check-floorplan-good check-floorplan-absent check-floorplan-shared \
                     check-floorplan-in-use-bad check-floorplan-spares-bad check-floorplan-outline-bad \
                     spare-cells-bad check-sram-pins-bad eco-patch-bad eco-outline

ECO_CHECKS := check-floorplan-eco check-clock-trees check-clock-trees-bad report-gray report-gray-bad \
              report-marker-strobe report-marker-strobe-bad scan-shift scan-shift-bad reset-x reset-x-bad reset-x-routed \
              check-sram-pins views views-bad eco-views-change eco-views-change-bad report-views-change-bad \
              report-pin-antennas report-pin-antennas-bad report-cells report-cells-bad skew-sdf skew-sdf-bad

# release 2.3's views against release 2.0's: the outline, the signal pins and
# the model pins must be equal at every corner, and arcs may change or come
# new (lane1_data[15] to lane3_data[15] are read now); the report lists them
ECO_VIEWS_CHANGE_REPORT := $(ECO_REPORT_DIR)/views_change.rpt
eco_views_kept = grep -q '^outline: equal' $(1) && grep -qE '^signal pins: .*, 0 not$$' $(1) \
                 && test "$$(grep -cE '^(slow|typ|fast) +equal ' $(1))" = 3

eco-views-change:
	rm -f $(ECO_VIEWS_CHANGE_REPORT)
	-$(MAKE) --no-print-directory report-views-change $(ECO_CHECK_VARS) REPORT_VIEWS_CHANGE_OUT=$(ECO_VIEWS_CHANGE_REPORT)
	@if $(call eco_views_kept,$(ECO_VIEWS_CHANGE_REPORT)); then \
	    echo "views of release 2.3: outline, pins and model pins as in release 2.0"; \
	else \
	    echo "views of release 2.3: outline, pins or model pins differ from release 2.0's"; exit 1; \
	fi

# the rule must refuse the report's own bad cases: a moved pin and a model
# without a pin
eco-views-change-bad:
	$(MAKE) --no-print-directory report-views-change-bad $(ECO_CHECK_VARS)
	@for case in moved_pin missing_pin; do \
	    if $(call eco_views_kept,$(ECO_REPORT_DIR)/views_change_bad/$$case.rpt); then \
	        echo "eco-views-change passed the case $$case"; exit 1; fi; \
	done
	@echo "eco-views-change refuses the moved pin and the missing model pin"

.PHONY: eco-views-change eco-views-change-bad

# every check runs even when one fails
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_FROZEN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_OLD) VIEWS_LAYOUT=$(PNR_RESULTS) || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARS) || status=1; \
	if [ -z "$(ECO_ROUTED_TEST)" ]; then echo "eco-checks: ECO_ROUTED_TEST names no test, so no new test ran on the routed netlist"; status=1; fi; \
	exit $$status

.PHONY: eco-checks

# the added cells on the layout, for the run record: every cell of the ECO
# stage's cell report, repair buffers included
ECO_PICTURE := $(ECO_PNR_REPORTS)/eco_cells.png
ECO_CELLS_REPORT := $(ECO_PNR_REPORTS)/5_5_eco_cells.rpt

picture-eco:
	rm -f $(ECO_PICTURE)
	cells="$$(awk 'NR > 1 { print $$1 }' $(ECO_CELLS_REPORT))"; \
	    test -n "$$cells" || { echo "picture-eco: no cell in $(ECO_CELLS_REPORT)"; exit 1; }; \
	    QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_PICTURE).new.png PICTURE_LEFS="$(PNR_LEFS)" \
	    PICTURE_CELLS="$$cells" openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/scripts/picture_eco.tcl
	@size=$$(stat -c %s $(ECO_PICTURE).new.png) && echo "$(ECO_PICTURE): $$size bytes" && test $$size -lt 300000
	mv $(ECO_PICTURE).new.png $(ECO_PICTURE)
	cp $(ECO_PICTURE) runs/eco_cells.png

.PHONY: picture-eco
