PNR_WORK := $(CURDIR)/build/pnr
PNR_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/pdr/base
PNR_REPORTS := $(PNR_WORK)/reports/ihp-sg13g2/pdr/base
PNR_STAMPS := $(PNR_WORK)/stamps
PNR_FLOORPLAN := $(PNR_WORK)/floorplan
PNR_THREADS := 8
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_PYTHON ?= python3

PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PNR_LEFS = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(foreach sram,$(PNR_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

# every call of the layout flow; the netlist and constraints are copied in by
# this file, so the flow never runs its own synthesis. The synthesis settings
# exported by the top Makefile are dropped, since the flow reads TECH_LEF too.
-include tools/pnr.mk

PNR_FLOW = $(if $(PNR_FLOW_VARS),,$(error PNR_FLOW_VARS is empty: the layout tool comes from tools/tools.mk)) \
           env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u TECH_LEF -u STD_SLOW_LIB -u MACRO_SLOW_LIBS \
           $(MAKE) --no-print-directory \
           -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(PNR_WORK) FLOW_VARIANT=base NUM_CORES=$(PNR_THREADS) \
           SDC_FILE=$(PNR_RESULTS)/1_2_yosys.sdc $(PNR_FLOW_VARS) $(PNR_LAYOUT_VARS) \
           -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_PLACED_DEF := $(PNR_RESULTS)/3_place.def
PNR_FINAL_DEF := $(PNR_RESULTS)/6_final.def
PNR_GLOBAL_DEF := $(PNR_RESULTS)/3_3_place_gp.def
PNR_GLOBAL_NETLIST := $(PNR_RESULTS)/3_3_place_gp.v

# sign-off's early run takes the last placement there is; CI stops at global placement
PLACED_DEF := $(firstword $(wildcard $(PNR_PLACED_DEF)) $(PNR_GLOBAL_DEF))

.PHONY: floorplan place cts route eco gds picture picture-routed check-floorplan check-floorplan-final check-floorplan-bad \
        check-floorplan-spares-bad check-floorplan-outline-bad \
        check-clock-trees check-clock-trees-bad ci-place equiv-place pnr-inputs pnr-clean

# stages are redone from the first one whose scripts or settings changed
PNR_STAGES := netlist floorplan macros rows pdn place cts route eco final
pnr_files_netlist = $(PNR_NETLIST) $(PNR_SDC) flow/flow.mk
pnr_files_floorplan = flow/config.mk flow/floorplan.py flow/scripts/floorplan.tcl flow/scripts/tracks.tcl \
                      $(PNR_FLOORPLAN)/floorplan.mk $(PNR_FLOORPLAN)/floorplan.tcl
pnr_files_macros = flow/scripts/macros.tcl
pnr_files_rows = flow/scripts/rows.tcl flow/scripts/site_map.tcl flow/scripts/pin_buffers.tcl flow/scripts/spare_cells.tcl flow/scripts/spare_lib.tcl flow/scripts/spare_points.py
pnr_files_pdn = flow/scripts/pdn.tcl flow/scripts/pdn_check.tcl
pnr_files_place = flow/scripts/global_place_post.tcl flow/scripts/spare_units.tcl flow/scripts/share_ties.tcl flow/scripts/detail_place_post.tcl
pnr_files_cts = flow/clock.mk flow/scripts/clock_trunk.tcl flow/scripts/clock_tree_post.tcl
pnr_files_route = flow/route.mk flow/scripts/global_route_pre.tcl
pnr_files_eco = flow/eco.mk flow/scripts/eco.tcl flow/scripts/tie_reach.tcl flow/scripts/eco_check.tcl flow/scripts/eco_timing.tcl $(SHIFT_SDC)
pnr_files_final = flow/scripts/final_report_post.tcl flow/scripts/timing_report.tcl
pnr_later = 4_* 5_* 6_* route.guide
pnr_outputs_netlist = 1_* 2_* 3_* $(pnr_later)
pnr_outputs_floorplan = 2_* 3_* $(pnr_later)
pnr_outputs_macros = 2_2_* 2_3_* 2_4_* 2_floorplan.* 3_* $(pnr_later)
pnr_outputs_rows = 2_3_* 2_4_* 2_floorplan.* 3_* $(pnr_later)
pnr_outputs_pdn = 2_4_* 2_floorplan.* 3_* $(pnr_later)
pnr_outputs_place = 3_* $(pnr_later)
pnr_outputs_cts = $(pnr_later)
pnr_outputs_route = 5_* 6_* route.guide
pnr_outputs_eco = 5_4_* 6_*
pnr_outputs_final = 6_*

.PRECIOUS: $(PNR_STAMPS)/%.sha256 $(PNR_STAMPS)/%.done

$(PNR_STAMPS)/%.sha256: FORCE
	$(call stamp,$(pnr_files_$*),$(FLOW_HOME) $(PNR_FLOW_VARS) $(PNR_LAYOUT_VARS))

$(PNR_STAMPS)/%.done: $(PNR_STAMPS)/%.sha256
	mkdir -p $(PNR_RESULTS)
	cd $(PNR_RESULTS) && rm -f $(pnr_outputs_$*)
	touch $@

# the netlist must be rebuilt before its content is hashed
$(PNR_STAMPS)/netlist.sha256: $(PNR_NETLIST) $(PNR_SDC)

$(PNR_STAMPS)/floorplan.sha256: $(PNR_FLOORPLAN)/floorplan.mk

$(PNR_FLOORPLAN)/floorplan.mk: $(PNR_NETLIST) flow/floorplan.py flow/config.mk
	$(PNR_PYTHON) flow/floorplan.py --netlist $(PNR_NETLIST) --config flow/config.mk \
	    $(addprefix --lef ,$(PNR_LEFS)) --out $(PNR_FLOORPLAN)

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_STAMPS)/netlist.done $(PNR_NETLIST)
	cp $(PNR_NETLIST) $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_STAMPS)/netlist.done
	cp $(PNR_SDC) $@

pnr-inputs: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc \
            $(foreach stage,$(PNR_STAGES),$(PNR_STAMPS)/$(stage).done)

floorplan: pnr-inputs
	$(PNR_FLOW) floorplan

place: floorplan
	$(PNR_FLOW) place
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

# clock tree, setup and hold repair at both corners
cts: place
	$(PNR_FLOW) cts

route: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/5_route.odb: cts
	$(PNR_FLOW) route

# hold repair of the shift mode on the routed database. Its result takes the
# place of the fill step's database, a copy of the routed one since the flow
# adds no metal fill, so the final stage reads it.
eco: $(PNR_RESULTS)/6_1_fill.odb

$(PNR_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/5_4_eco.odb
	cp $< $@

# the second session times both modes on the result, and removes it if the
# functional mode fails
PNR_ECO_VARS = ECO_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_FUNC_SDC=$(CURDIR)/$(PNR_SDC)

$(PNR_RESULTS)/5_4_eco.odb: $(PNR_RESULTS)/5_route.odb $(PNR_STAMPS)/eco.done
	rm -f $@
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(PNR_ECO_VARS)
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check $(PNR_ECO_VARS)
	test -f $@

# final reports, the final DEF and netlist, and the GDS merged by KLayout
gds: eco
	$(PNR_FLOW) finish

# pictures by script, under 300 kB each
picture: $(PNR_REPORTS)/place.png
picture-routed: $(PNR_REPORTS)/route.png

$(PNR_REPORTS)/place.png: PICTURE_SCRIPT = flow/scripts/picture.tcl
$(PNR_REPORTS)/route.png: PICTURE_SCRIPT = flow/scripts/picture_routed.tcl

$(PNR_REPORTS)/place.png: $(PNR_PLACED_DEF) flow/scripts/picture.tcl
$(PNR_REPORTS)/route.png: $(PNR_FINAL_DEF) flow/scripts/picture_routed.tcl

$(PNR_REPORTS)/place.png $(PNR_REPORTS)/route.png:
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@.new.png PICTURE_LEFS="$(PNR_LEFS)" \
	    openroad -no_init -no_splash -threads $(PNR_THREADS) -exit $(PICTURE_SCRIPT)
	@size=$$(stat -c %s $@.new.png) && echo "$@: $$size bytes" && test $$size -lt 300000
	mv $@.new.png $@

# skew and insertion of every tree at both corners against the specification's
# limits, and each tree's sinks against the scan flops of its clock's chains and
# its SRAM clock pins, both read from the same layout's reports
CLOCK_TREES_REPORT ?= $(PNR_REPORTS)/6_final_clock_trees.rpt
CLOCK_TREES_CHAINS ?= $(PNR_REPORTS)/3_3_scan_chains.rpt
CHECK_CLOCK_TREES_DIR ?= build/check_clock_trees

check-clock-trees:
	$(PNR_PYTHON) scripts/check_clock_trees.py $(CLOCK_TREES_REPORT) --chains $(CLOCK_TREES_CHAINS)

# against release 2.0's chains, the check must reject a report with a clock
# missing, one over its limits with an SRAM clock pin off the core tree, and
# one with release 1.x's sink counts (EB_DEPTH 8), each for its own faults only
check_clock_trees_case = $(PNR_PYTHON) scripts/check_clock_trees.py tests/cases/check_clock_trees_$(1).rpt \
                             --chains tests/cases/check_clock_trees_chains.rpt > $(CHECK_CLOCK_TREES_DIR)/$(1).log; \
                         status=$$?; grep '^FAIL' $(CHECK_CLOCK_TREES_DIR)/$(1).log; \
                         if [ $$status -ne 1 ]; then echo "check_clock_trees ended with $$status on the $(1) case, 1 expected"; exit 1; fi; \
                         faults=$$(grep -c '^FAIL' $(CHECK_CLOCK_TREES_DIR)/$(1).log); \
                         found=$$(grep -cE '^FAIL .*($(2))' $(CHECK_CLOCK_TREES_DIR)/$(1).log); \
                         if [ $$faults -ne $(3) ] || [ $$found -ne $(3) ]; then \
                             echo "check_clock_trees gave $$faults faults on the $(1) case, $$found of them '$(2)', $(3) expected"; exit 1; fi

check-clock-trees-bad:
	@mkdir -p $(CHECK_CLOCK_TREES_DIR)
	@$(call check_clock_trees_case,missing,is not in the report,1)
	@$(call check_clock_trees_case,over,skew .* over|insertion .* over|SRAM clock pins,3)
	@$(call check_clock_trees_case,sinks,[0-9]+ sinks,10)
	@echo "check_clock_trees rejects the missing clock, the limits and SRAM pin, and release 1.x's sink counts"

# the placed layout against every rule but the tie cells' reach, which the
# routed layout is held to, since the ECO stage ties again the pins that
# legalization moved beyond it
check-floorplan:
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan-def $(PNR_RESULTS)/2_floorplan.def --placed-def $(PNR_PLACED_DEF) \
	    --scan-report $(PNR_REPORTS)/2_1_scan_swap.rpt --chain-report $(PNR_REPORTS)/3_3_scan_chains.rpt \
	    --rules floorplan,macros,pins,scan,layers,pin_buffers,spares $(addprefix --lef ,$(PNR_LEFS))

# the routed layout against the rules of the buffers at the pins, the tie cells
# and the spare cells; an ECO names the spare cells that it uses in SPARES_IN_USE
check-floorplan-final:
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan-def $(PNR_FINAL_DEF) --placed-def $(PNR_FINAL_DEF) \
	    --rules pin_buffers,ties,spares $(addprefix --lef ,$(PNR_LEFS)) \
	    $(if $(SPARES_IN_USE),--spares-in-use $(SPARES_IN_USE))

# the check must reject the bad floorplan in tests/cases with every fault it holds
check-floorplan-bad:
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk --expect-fail tests/cases/check_floorplan_bad.faults \
	    --floorplan-def tests/cases/check_floorplan_bad.def --placed-def tests/cases/check_floorplan_bad.def \
	    --chain-report tests/cases/check_floorplan_bad_chains.rpt $(addprefix --lef ,$(PNR_LEFS))

# copies of the layout for the floorplan check's bad inputs
CHECK_FLOORPLAN_BAD_DIR ?= build/floorplan_bad
CHECK_FLOORPLAN_RULES = floorplan,macros,pins,scan,layers,pin_buffers,spares
CHECK_FLOORPLAN_COPY = $(PNR_PYTHON) scripts/floorplan_bad.py --config flow/config.mk $(addprefix --lef ,$(PNR_LEFS))

# the placed layout (the global placement, where CI stops) without the spare
# cells within reach of lane 1's read side must fail that unit's spare rule,
# and no rule but the spare rules
check-floorplan-spares-bad:
	$(CHECK_FLOORPLAN_COPY) spares --def $(PLACED_DEF) --unit u_ebr1 --out $(CHECK_FLOORPLAN_BAD_DIR)/spares.def
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk --expect-fail tests/cases/check_floorplan_spares.faults \
	    --floorplan-def $(PNR_RESULTS)/2_floorplan.def --placed-def $(CHECK_FLOORPLAN_BAD_DIR)/spares.def \
	    --scan-report $(PNR_REPORTS)/2_1_scan_swap.rpt --chain-report $(PNR_REPORTS)/3_3_scan_chains.rpt \
	    --rules $(CHECK_FLOORPLAN_RULES) $(addprefix --lef ,$(PNR_LEFS))

# release 1.x's fixed core in a copy of the settings: the floorplan clipped to
# it, which the derivative's cells fill to within the utilization tolerance,
# must fail the outline rule alone, and the floorplan itself must fail the
# fixed-core rule alone
RELEASE1_CORE_UM = 1883.52 1258.74
RELEASE1_DIE_UM = 1903.68 1281.42

check-floorplan-outline-bad:
	@mkdir -p $(CHECK_FLOORPLAN_BAD_DIR)
	sed '/^export FLOORPLAN_CORE_UM /d' flow/config.mk > $(CHECK_FLOORPLAN_BAD_DIR)/config_release1.mk
	echo 'export FLOORPLAN_CORE_UM = $(RELEASE1_CORE_UM)' >> $(CHECK_FLOORPLAN_BAD_DIR)/config_release1.mk
	$(CHECK_FLOORPLAN_COPY) outline --def $(PNR_RESULTS)/2_floorplan.def --core $(RELEASE1_CORE_UM) --die $(RELEASE1_DIE_UM) \
	    --out $(CHECK_FLOORPLAN_BAD_DIR)/outline.def
	$(PNR_PYTHON) scripts/check_floorplan.py --config $(CHECK_FLOORPLAN_BAD_DIR)/config_release1.mk \
	    --expect-fail tests/cases/check_floorplan_outline.faults \
	    --floorplan-def $(CHECK_FLOORPLAN_BAD_DIR)/outline.def --placed-def $(CHECK_FLOORPLAN_BAD_DIR)/outline.def \
	    --rules floorplan $(addprefix --lef ,$(PNR_LEFS))
	$(PNR_PYTHON) scripts/check_floorplan.py --config $(CHECK_FLOORPLAN_BAD_DIR)/config_release1.mk \
	    --expect-fail tests/cases/check_floorplan_outline_fixed.faults \
	    --floorplan-def $(PNR_RESULTS)/2_floorplan.def --placed-def $(PNR_RESULTS)/2_floorplan.def \
	    --rules floorplan $(addprefix --lef ,$(PNR_LEFS))

$(PNR_GLOBAL_DEF) $(PNR_GLOBAL_NETLIST) &: floorplan
	$(PNR_FLOW) 3_3_place_gp

# the global placement against every rule but the tie cells' reach: the ties
# are gathered by their pins' centres and the check measures a standard cell
# at its centre, and the ECO stage after routing mends what is beyond reach
# then, which make signoff's check-floorplan-final judges
ci-place: $(PNR_GLOBAL_DEF) check-floorplan-bad
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan-def $(PNR_RESULTS)/2_floorplan.def --placed-def $(PNR_GLOBAL_DEF) \
	    --scan-report $(PNR_REPORTS)/2_1_scan_swap.rpt --chain-report $(PNR_REPORTS)/3_3_scan_chains.rpt \
	    --rules floorplan,macros,pins,scan,layers,pin_buffers,spares $(addprefix --lef ,$(PNR_LEFS))

# the netlist of the last step that CI runs against the RTL, scan held off
equiv-place: $(PNR_GLOBAL_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_GLOBAL_NETLIST) EQUIV_DIR=$(PNR_WORK)/equiv EQUIV_SCAN=1

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects \
	    $(PNR_STAMPS) $(PNR_FLOORPLAN)
