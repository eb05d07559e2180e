# release 1.3: the DR-16 change as a metal-only ECO on release 1.2's routed
# database, on its spare cells, in a flow variant of its own
ECO_PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/pdr/eco
ECO_PNR_REPORTS := $(PNR_WORK)/reports/ihp-sg13g2/pdr/eco
ECO_START_ODB := $(PNR_RESULTS)/6_final.odb
ECO_PLAN := $(CURDIR)/$(ECO_WORK)/plan.tcl
ECO_PLAN_REPORT := $(ECO_WORK)/plan.rpt
ECO_SPARES := $(ECO_WORK)/spares_in_use.txt
ECO_FINAL_DEF := $(ECO_PNR_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_PNR_RESULTS)/6_final.v

PNR_ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(PNR_FLOW))
PNR_METAL_ECO_VARS = ECO_START_ODB=$(ECO_START_ODB) ECO_PLAN_TCL=$(ECO_PLAN) ECO_FUNC_SDC=$(CURDIR)/$(PNR_SDC)

ECO_PLAN_CMD = $(PNR_PYTHON) scripts/eco_plan.py --frozen $(PNR_RESULTS)/6_final.v --patched $(ECO_SYNTH_NETLIST) \
               --def $(PNR_FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) --liberty $(STD_SLOW_LIB)

.PHONY: frozen-layout eco-plan eco-plan-bad eco-layout eco-equiv

# release 1.2's database, rebuilt byte for byte, or the ECO does not start
frozen-layout: gds
	cd $(PNR_RESULTS) && sha256sum --check $(CURDIR)/eco/frozen_layout.sha256

# changed registers of the patched synthesis, the edits on the nearest free
# spare cells, and the edited netlist simulated against the patched synthesis
$(ECO_PLAN): $(ECO_SYNTH_NETLIST) $(PNR_RESULTS)/6_final.v $(PNR_FINAL_DEF) scripts/eco_plan.py scripts/check_floorplan.py
	$(ECO_PLAN_CMD) --out $@ --report $(ECO_PLAN_REPORT) --spares-out $(ECO_SPARES)

eco-plan: $(ECO_PLAN)

# a plan without the gate that detects an overflow in the locked state must
# fail its check
eco-plan-bad: $(ECO_SYNTH_NETLIST) $(PNR_RESULTS)/6_final.v
	@if $(ECO_PLAN_CMD) --drop eco_locked_overflow --out $(ECO_WORK)/plan_bad.tcl --report $(ECO_WORK)/plan_bad.rpt \
	    > $(ECO_WORK)/plan_bad.log 2>&1; then \
	    echo "eco_plan passed a plan without a gate"; exit 1; \
	else \
	    grep '^FAIL' $(ECO_WORK)/plan_bad.log; echo "eco_plan rejects the bad plan"; \
	fi

# the edits and the routing of the changed nets, then the flow's final stage;
# redone when the content of an input changes
ECO_LAYOUT_INPUTS = $(ECO_PLAN) $(PNR_FINAL_DEF) flow/scripts/metal_eco.tcl flow/scripts/eco_timing.tcl \
                    flow/config.mk flow/route.mk flow/eco.mk flow/scripts/global_route_pre.tcl $(PNR_SDC)

$(ECO_WORK)/layout.sha256: $(ECO_PLAN) FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(FLOW_HOME) $(PNR_FLOW_VARS) $(PNR_LAYOUT_VARS) $(PNR_METAL_ECO_VARS))

$(ECO_PNR_RESULTS)/6_1_fill.odb: $(ECO_WORK)/layout.sha256
	rm -rf $(ECO_PNR_RESULTS) $(ECO_PNR_REPORTS) $(PNR_WORK)/logs/ihp-sg13g2/pdr/eco $(PNR_WORK)/objects/ihp-sg13g2/pdr/eco
	mkdir -p $(ECO_PNR_RESULTS)
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_PNR_RESULTS)/6_1_fill.sdc
	$(PNR_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_metal_eco $(PNR_METAL_ECO_VARS)
	test -f $@

$(ECO_FINAL_DEF): $(ECO_PNR_RESULTS)/6_1_fill.odb
	$(PNR_ECO_FLOW) do-6_report do-gds

eco-layout: frozen-layout eco-synth
	$(MAKE) --no-print-directory $(ECO_FINAL_DEF)

eco-equiv: eco-layout
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_NETLIST) EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints \
	    EQUIV_DIR=$(PNR_WORK)/equiv_eco EQUIV_SCAN=1 RTL_FILES="$(call eco_design_list,files)"

# the project's own checks on the ECO's layout. The placed-layout checks read
# release 1.2's floorplan and placement, which the frozen check of the
# sign-off holds; the chains are release 1.2's, since no register was added.
ECO_SIGNOFF_OUT := build/signoff/pdr-eco
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_CHECK_VARS = PNR_REPORTS=$(ECO_PNR_REPORTS) PNR_FINAL_DEF=$(ECO_FINAL_DEF) REPORT_LAYOUT=$(ECO_PNR_RESULTS) \
                 REPORT_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics REPORT_BENCH_LOG=$(ECO_WORK)/tb/test_workload.verilator.log \
                 REPORT_CELLS_NETLISTS=$(PNR_RESULTS)/1_2_yosys.v \
                 SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(PNR_REPORTS)/3_3_scan_chains.rpt \
                 SRAM_PINS_NETLIST=$(ECO_FINAL_NETLIST) VIEWS_LAYOUT=$(ECO_PNR_RESULTS) SDF_LAYOUT=$(ECO_PNR_RESULTS) \
                 RTL_FILES="$(call eco_design_list,files)" BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv \
                 SKEW_SDF_RUNS="test=skew_sweep,cases=$(ECO_CASES) test=skew,cases=$(ECO_CASES)" SKEW_SDF_CASES=$(ECO_CASES) \
                 REPORT_VIEWS_OLD_NAME=1.2 REPORT_VIEWS_NEW_NAME=1.3 SPARES_IN_USE=$(ECO_SPARES)

ECO_CHECKS := check-floorplan-final check-floorplan-in-use-bad check-clock-trees check-clock-trees-bad report-gray report-gray-bad \
              report-marker-strobe report-marker-strobe-bad scan-shift scan-shift-bad reset-x reset-x-bad reset-x-routed \
              check-sram-pins views views-bad report-pin-antennas report-pin-antennas-bad skew-sdf skew-sdf-bad \
              report-cells report-cells-bad check-floorplan-good check-floorplan-absent spare-cells-bad \
              report-views-change-bad report-mask-layers report-mask-layers-bad

eco-checks:
	$(MAKE) --no-print-directory -k check-floorplan eco-plan-bad
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARS)

# a spare cell listed in use that drives nothing, and a name that is not in
# the layout, must fail the spare rules
check-floorplan-in-use-bad:
	$(CHECK_FLOORPLAN_CASE) --expect-fail tests/cases/check_floorplan_in_use.faults \
	    --spares-in-use tests/cases/check_floorplan_in_use.txt \
	    --floorplan-def tests/cases/check_floorplan_good.def --placed-def tests/cases/check_floorplan_good.def

# release 1.2's views beside release 1.3's, and what changed for the integrator
eco-views-change:
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views_1_2 VIEWS_LAYOUT=$(PNR_RESULTS)
	$(MAKE) --no-print-directory report-views-change REPORT_VIEWS_OLD=build/views_1_2 REPORT_VIEWS_NEW=build/views \
	    $(ECO_CHECK_VARS)

.PHONY: eco-checks eco-views-change check-floorplan-in-use-bad

# the changed nets of the ECO over the cells around them, for the run record
ECO_PICTURE := $(ECO_PNR_REPORTS)/eco_nets.png

picture-eco:
	rm -f $(ECO_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_PICTURE).new.png PICTURE_LEFS="$(PNR_LEFS)" \
	    PICTURE_NETS="$$(awk '/^nets to route again/ {f = 1; next} f && /^  / {print $$1}' $(ECO_PLAN_REPORT))" \
	    openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/scripts/picture_eco.tcl
	@size=$$(stat -c %s $(ECO_PICTURE).new.png) && echo "$(ECO_PICTURE): $$size bytes" && test $$size -lt 300000
	mv $(ECO_PICTURE).new.png $(ECO_PICTURE)
	cp $(ECO_PICTURE) runs/eco_nets.png

.PHONY: picture-eco
