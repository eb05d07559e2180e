# hand-off reports on the routed layout
.PHONY: report-gray report-gray-bad report-marker-strobe report-marker-strobe-bad

REPORT_DIR := build/reports
REPORT_LAYOUT ?= build/pnr/results/ihp-sg13g2/pdr/base
REPORT_NETLIST ?= $(REPORT_LAYOUT)/6_final.v
REPORT_SPEF ?= $(REPORT_LAYOUT)/6_final.spef
REPORT_PARASITICS ?= build/signoff/pdr16/parasitics
REPORT_SDC ?= constraints/func.sdc
REPORT_EB_DEPTH ?= $(EB_DEPTH)
REPORT_BENCH_LOG ?= build/tb/test_workload.verilator.log
REPORT_FACTS := $(REPORT_DIR)/gray_buses.slow.facts $(REPORT_DIR)/gray_buses.fast.facts

# sign-off's own parasitics of a corner are taken where present
REPORT_GRAY = python3 scripts/report_gray_buses.py --netlist $(REPORT_NETLIST) --spef $(REPORT_SPEF) \
              --parasitics $(REPORT_PARASITICS) --sdc $(REPORT_SDC) --eb-depth $(REPORT_EB_DEPTH) --work $(REPORT_DIR)
REPORT_MARKER_STROBE = python3 scripts/report_marker_strobe.py --timing $(REPORT_DIR)/gray_buses.slow.facts \
                       --eb-depth $(REPORT_EB_DEPTH)

# timing facts at both corners, one timer session each
$(REPORT_FACTS) &: $(REPORT_NETLIST) $(REPORT_SPEF) $(wildcard $(REPORT_PARASITICS)/*.spef) $(REPORT_SDC) \
                   scripts/report_gray_buses.tcl scripts/report_gray_buses.py
	$(REPORT_GRAY) --measure-only

report-gray: $(REPORT_FACTS)
	$(REPORT_GRAY) --facts $(REPORT_FACTS) --out $(REPORT_DIR)/gray_buses.rpt

# the report must reject the bad facts in tests/cases and a skew limit of 0.1 ns
report-gray-bad: $(REPORT_FACTS)
	@$(REPORT_GRAY) --facts tests/cases/report_gray_buses_bad.facts --out $(REPORT_DIR)/gray_buses_bad.rpt \
	    > $(REPORT_DIR)/gray_buses_bad.log; status=$$?; grep '^FAIL' $(REPORT_DIR)/gray_buses_bad.log; \
	    if [ $$status -ne 1 ]; then echo "report_gray_buses ended with $$status on bad facts, 1 expected"; exit 1; fi
	@$(REPORT_GRAY) --facts $(REPORT_FACTS) --skew-limit 0.1 --out $(REPORT_DIR)/gray_buses_tight.rpt \
	    > $(REPORT_DIR)/gray_buses_tight.log; status=$$?; grep '^FAIL' $(REPORT_DIR)/gray_buses_tight.log; \
	    if [ $$status -ne 1 ]; then echo "report_gray_buses ended with $$status at a 0.1 ns skew limit, 1 expected"; exit 1; fi
	@echo "report_gray_buses rejects the bad facts and the 0.1 ns skew limit"

report-marker-strobe: $(REPORT_DIR)/gray_buses.slow.facts
	$(REPORT_MARKER_STROBE) --bench-log $(REPORT_BENCH_LOG) --out $(REPORT_DIR)/marker_strobe.rpt

# the report must reject a figure over the bound, a failed bench run and a bound of 90 ns
report-marker-strobe-bad: $(REPORT_DIR)/gray_buses.slow.facts
	@$(REPORT_MARKER_STROBE) --bench-log tests/cases/report_marker_strobe_over.log --out $(REPORT_DIR)/marker_strobe_over.rpt \
	    > $(REPORT_DIR)/marker_strobe_over.log; status=$$?; grep '^FAIL' $(REPORT_DIR)/marker_strobe_over.log; \
	    if [ $$status -ne 1 ]; then echo "report_marker_strobe ended with $$status on a figure over the bound, 1 expected"; exit 1; fi
	@$(REPORT_MARKER_STROBE) --bench-log tests/cases/report_marker_strobe_fail.log --out $(REPORT_DIR)/marker_strobe_fail.rpt; \
	    status=$$?; \
	    if [ $$status -ne 2 ]; then echo "report_marker_strobe ended with $$status on a failed bench run, 2 expected"; exit 1; fi
	@$(REPORT_MARKER_STROBE) --bench-log $(REPORT_BENCH_LOG) --bound 90 --out $(REPORT_DIR)/marker_strobe_tight.rpt \
	    > $(REPORT_DIR)/marker_strobe_tight.log; status=$$?; grep '^FAIL' $(REPORT_DIR)/marker_strobe_tight.log; \
	    if [ $$status -ne 1 ]; then echo "report_marker_strobe ended with $$status at a 90 ns bound, 1 expected"; exit 1; fi
	@echo "report_marker_strobe rejects the figure over the bound, the failed run and the 90 ns bound"

# antenna values at the pins of the abstract, with the loads behind each input
.PHONY: report-pin-antennas report-pin-antennas-bad

REPORT_ABSTRACT ?= build/views/$(TOP).lef
REPORT_DEF ?= $(REPORT_LAYOUT)/6_final.def
REPORT_CELL_LEFS = $(PNR_LEFS)
REPORT_PIN_ANTENNAS = python3 scripts/report_pin_antennas.py --def $(REPORT_DEF) $(addprefix --lef ,$(REPORT_CELL_LEFS))

report-pin-antennas: $(REPORT_ABSTRACT)
	$(REPORT_PIN_ANTENNAS) --abstract $(REPORT_ABSTRACT) --out $(REPORT_DIR)/pin_antennas.rpt

# the report must refuse an abstract that lacks one pin of the layout
report-pin-antennas-bad: $(REPORT_ABSTRACT)
	@mkdir -p $(REPORT_DIR)
	awk '/^  PIN psel$$/ { skip = 1 } !skip { print } /^  END psel$$/ { skip = 0 }' $(REPORT_ABSTRACT) \
	    > $(REPORT_DIR)/pin_antennas_bad.lef
	@$(REPORT_PIN_ANTENNAS) --abstract $(REPORT_DIR)/pin_antennas_bad.lef --out $(REPORT_DIR)/pin_antennas_bad.rpt \
	    > $(REPORT_DIR)/pin_antennas_bad.log; status=$$?; cat $(REPORT_DIR)/pin_antennas_bad.log; \
	    if [ $$status -ne 2 ]; then echo "report_pin_antennas ended with $$status on an abstract without psel, 2 expected"; exit 1; fi
	@echo "report_pin_antennas refuses the abstract without psel"

# the hand-off views of this layout against a reference folder of views, such
# as those that make views wrote in the previous release's own run:
# make report-views-change REPORT_VIEWS_OLD=FOLDER
.PHONY: report-views-change report-views-change-bad

REPORT_VIEWS_OLD ?=
REPORT_VIEWS_OLD_NAME ?= 1.1
REPORT_VIEWS_OLD_LAYOUT ?= of release $(REPORT_VIEWS_OLD_NAME)
REPORT_VIEWS_NEW ?= build/views
REPORT_VIEWS_NEW_NAME ?= 1.2
REPORT_VIEWS_NEW_LAYOUT ?= $(VIEWS_LAYOUT)
REPORT_VIEWS_CHANGE_OUT ?= $(REPORT_DIR)/views_change.rpt
REPORT_VIEWS_FILES := $(addprefix $(REPORT_VIEWS_NEW)/$(TOP),.lef .v .gds _slow.lib _typ.lib _fast.lib)
REPORT_VIEWS_CHANGE = python3 scripts/report_views_change.py --top $(TOP) --slew $(VIEWS_CHECK_SLEW) --load $(VIEWS_CHECK_LOAD)

report-views-change: $(REPORT_VIEWS_FILES)
	@test -n "$(REPORT_VIEWS_OLD)" || { echo "report-views-change: give the reference views as REPORT_VIEWS_OLD=FOLDER"; exit 2; }
	$(REPORT_VIEWS_CHANGE) --old $(REPORT_VIEWS_OLD_NAME) $(REPORT_VIEWS_OLD) --old-layout "$(REPORT_VIEWS_OLD_LAYOUT)" \
	    --new $(REPORT_VIEWS_NEW_NAME) $(REPORT_VIEWS_NEW) --new-layout "$(REPORT_VIEWS_NEW_LAYOUT)" --out $(REPORT_VIEWS_CHANGE_OUT) \
	    --command "make report-views-change REPORT_VIEWS_OLD=$(REPORT_VIEWS_OLD)"

# this layout's views against copies of themselves with one fault each: a
# slow model without result_valid, an abstract with psel moved by 1 um, and a
# folder without its typical model; no reference folder is needed
VIEWS_CHANGE_BAD := $(REPORT_DIR)/views_change_bad
views_change_copy = rm -rf $(VIEWS_CHANGE_BAD)/$(1); mkdir -p $(VIEWS_CHANGE_BAD)/$(1); \
                    for file in $(abspath $(REPORT_VIEWS_NEW))/*; do ln -s $$file $(VIEWS_CHANGE_BAD)/$(1)/; done
views_change_case = $(REPORT_VIEWS_CHANGE) --old $(REPORT_VIEWS_NEW_NAME) $(REPORT_VIEWS_NEW) --old-layout "$(REPORT_VIEWS_NEW_LAYOUT)" \
                        --new bad $(VIEWS_CHANGE_BAD)/$(1) --new-layout "$(REPORT_VIEWS_NEW_LAYOUT), $(1)" \
                        --out $(VIEWS_CHANGE_BAD)/$(1).rpt > $(VIEWS_CHANGE_BAD)/$(1).log; status=$$?; \
                    if [ $$status -ne $(2) ]; then echo "report_views_change ended with $$status on $(1), $(2) expected"; exit 1; fi

report-views-change-bad: $(REPORT_VIEWS_FILES)
	@$(call views_change_copy,missing_pin)
	rm $(VIEWS_CHANGE_BAD)/missing_pin/$(TOP)_slow.lib
	awk '/^    pin\("result_valid"\) \{$$/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	    $(REPORT_VIEWS_NEW)/$(TOP)_slow.lib > $(VIEWS_CHANGE_BAD)/missing_pin/$(TOP)_slow.lib
	! cmp -s $(REPORT_VIEWS_NEW)/$(TOP)_slow.lib $(VIEWS_CHANGE_BAD)/missing_pin/$(TOP)_slow.lib
	@$(call views_change_case,missing_pin,1)
	grep '^  result_valid: only in $(REPORT_VIEWS_NEW_NAME)$$' $(VIEWS_CHANGE_BAD)/missing_pin.rpt
	grep '^Arcs only in $(REPORT_VIEWS_NEW_NAME), slow corner: [1-9]' $(VIEWS_CHANGE_BAD)/missing_pin.rpt
	@$(call views_change_copy,moved_pin)
	rm $(VIEWS_CHANGE_BAD)/moved_pin/$(TOP).lef
	awk '/^  PIN psel$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1 } /^  END psel$$/ { pin = 0 } { print }' \
	    $(REPORT_VIEWS_NEW)/$(TOP).lef > $(VIEWS_CHANGE_BAD)/moved_pin/$(TOP).lef
	@$(call views_change_case,moved_pin,1)
	grep '^psel .* differs: rect bad ' $(VIEWS_CHANGE_BAD)/moved_pin.rpt
	@$(call views_change_copy,missing_file)
	rm $(VIEWS_CHANGE_BAD)/missing_file/$(TOP)_typ.lib
	@$(call views_change_case,missing_file,2)
	cat $(VIEWS_CHANGE_BAD)/missing_file.log
	@echo "report_views_change shows the missing pin and the moved pin, and refuses the folder without its typical model"

# the floorplan check's rules on pin buffers, tie cells and spare cells: a
# small good case must pass them, a case without any of the three must fail,
# and so must a case whose read sides share their spare cells
.PHONY: check-floorplan-good check-floorplan-absent check-floorplan-shared check-floorplan-in-use-bad

CHECK_FLOORPLAN_CASE = $(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk --rules pin_buffers,ties,spares \
                       $(addprefix --lef ,$(PNR_LEFS))

check-floorplan-good:
	$(CHECK_FLOORPLAN_CASE) --floorplan-def tests/cases/check_floorplan_good.def --placed-def tests/cases/check_floorplan_good.def

check-floorplan-absent:
	$(CHECK_FLOORPLAN_CASE) --expect-fail tests/cases/check_floorplan_absent.faults \
	    --floorplan-def tests/cases/check_floorplan_absent.def --placed-def tests/cases/check_floorplan_absent.def

check-floorplan-shared:
	$(CHECK_FLOORPLAN_CASE) --expect-fail tests/cases/check_floorplan_shared.faults \
	    --floorplan-def tests/cases/check_floorplan_shared.def --placed-def tests/cases/check_floorplan_shared.def

# a spare cell listed in use that drives nothing, and a name that is not in
# the layout, must fail the spare rules
check-floorplan-in-use-bad:
	$(CHECK_FLOORPLAN_CASE) --expect-fail tests/cases/check_floorplan_in_use.faults \
	    --spares-in-use tests/cases/check_floorplan_in_use.txt \
	    --floorplan-def tests/cases/check_floorplan_good.def --placed-def tests/cases/check_floorplan_good.def

# free spare cells near a point
.PHONY: spare-cells-bad

SPARE_CELLS = $(PNR_PYTHON) scripts/spare_cells.py $(addprefix --lef ,$(REPORT_CELL_LEFS))

# the nearest free nand2_1 of the spare case skips the spare in use and the one
# with an input on logic; an unknown kind and a layout without spares are refused
spare-cells-bad:
	@mkdir -p $(REPORT_DIR)
	$(SPARE_CELLS) --def tests/cases/spare_cells.def nand2_1 250 150 > $(REPORT_DIR)/spare_cells_case.log
	cat $(REPORT_DIR)/spare_cells_case.log
	grep -q '^spare_g01_nand2_1_0 ' $(REPORT_DIR)/spare_cells_case.log
	! grep -q 'spare_g01_nand2_1_1\|spare_g02_nand2_1_0' $(REPORT_DIR)/spare_cells_case.log
	@$(SPARE_CELLS) --def tests/cases/spare_cells.def nand5_1 250 150; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "spare_cells ended with $$status on an unknown kind, 2 expected"; exit 1; fi
	@$(SPARE_CELLS) --def tests/cases/check_floorplan_absent.def nand2_1 250 150; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "spare_cells ended with $$status on a layout without spares, 1 expected"; exit 1; fi
	@echo "spare_cells lists the free spares only, and refuses the unknown kind and the layout without spares"

# cell composition of a layout by category, with its tie and spare cells; an
# ECO layout takes the base netlist first and the ECO's after it
.PHONY: report-cells report-cells-bad

REPORT_CELLS_NETLISTS ?= $(REPORT_LAYOUT)/1_2_yosys.v
REPORT_CELLS = $(PNR_PYTHON) scripts/report_cells.py $(addprefix --lef ,$(REPORT_CELL_LEFS))

report-cells:
	$(REPORT_CELLS) --def $(REPORT_DEF) $(addprefix --netlist ,$(REPORT_CELLS_NETLISTS)) --out $(REPORT_DIR)/cells.rpt

# the small spare case reports its eight spares, and the report refuses it
# once its netlist lacks the gate _12_
report-cells-bad:
	@mkdir -p $(REPORT_DIR)
	$(REPORT_CELLS) --def tests/cases/spare_cells.def --netlist tests/cases/spare_cells.v > $(REPORT_DIR)/cells_case.rpt
	grep '^Spare cells: 8,' $(REPORT_DIR)/cells_case.rpt
	grep -v ' _12_ ' tests/cases/spare_cells.v > $(REPORT_DIR)/cells_bad.v
	@$(REPORT_CELLS) --def tests/cases/spare_cells.def --netlist $(REPORT_DIR)/cells_bad.v > $(REPORT_DIR)/cells_bad.log; \
	    status=$$?; cat $(REPORT_DIR)/cells_bad.log; \
	    if [ $$status -ne 2 ]; then echo "report_cells ended with $$status on a cell outside every category, 2 expected"; exit 1; fi
	@echo "report_cells reports the spare case and refuses it with _12_ outside every category"

# mask layers of two layouts: the front-end layers must be identical, the metal
# stack may change, as in a metal-only ECO
.PHONY: report-mask-layers report-mask-layers-bad

MASK_GDS_OLD ?= build/pnr/results/ihp-sg13g2/$(TOP)/base/6_final.gds
MASK_GDS_NEW ?= build/pnr/results/ihp-sg13g2/$(TOP)/eco/6_final.gds
MASK_LAYER_NAMES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
REPORT_MASK_LAYERS = $(PNR_PYTHON) scripts/report_mask_layers.py --layers $(MASK_LAYER_NAMES) --tech-lef $(TECH_LEF)

report-mask-layers:
	$(REPORT_MASK_LAYERS) --old $(MASK_GDS_OLD) --new $(MASK_GDS_NEW) --out $(REPORT_DIR)/mask_layers.rpt

# copies of the old layout: one with a spare cell moved by one site must fail on
# its front-end layers, and one with another top cell name, one with a layer
# that the kit does not name, and a missing file must be refused; the old layout
# against itself must pass
MASK_BAD := $(REPORT_DIR)/mask_layers_bad
MASK_BAD_INSTANCE ?= spare_g01_nand2_1_0
MASK_BAD_COPY = $(PNR_PYTHON) scripts/mask_layers_bad.py --gds $(MASK_GDS_OLD)
mask_layers_case = $(REPORT_MASK_LAYERS) --old $(MASK_GDS_OLD) --new $(2) --command "make report-mask-layers-bad" \
                       --out $(MASK_BAD)/$(1).rpt > $(MASK_BAD)/$(1).log; status=$$?; grep '^FAIL\|^PASS' $(MASK_BAD)/$(1).log; \
                   if [ $$status -ne $(3) ]; then echo "report_mask_layers ended with $$status on $(1), $(3) expected"; exit 1; fi

report-mask-layers-bad:
	@mkdir -p $(MASK_BAD)
	$(MASK_BAD_COPY) --out $(MASK_BAD)/moved.gds --move $(MASK_BAD_INSTANCE) 0.48 0
	@$(call mask_layers_case,moved,$(MASK_BAD)/moved.gds,1)
	grep -q '^FAIL front-end layer Activ.drawing ' $(MASK_BAD)/moved.log
	@$(call mask_layers_case,same,$(MASK_GDS_OLD),0)
	$(MASK_BAD_COPY) --out $(MASK_BAD)/renamed.gds --rename-top $(TOP)_copy
	@$(call mask_layers_case,renamed,$(MASK_BAD)/renamed.gds,2)
	$(MASK_BAD_COPY) --out $(MASK_BAD)/unnamed_layer.gds --add-layer 255/7
	@$(call mask_layers_case,unnamed_layer,$(MASK_BAD)/unnamed_layer.gds,2)
	rm -f $(MASK_BAD)/missing.gds $(MASK_BAD)/renamed.gds $(MASK_BAD)/unnamed_layer.gds
	@$(call mask_layers_case,missing,$(MASK_BAD)/missing.gds,2)
	@echo "report_mask_layers fails the moved spare cell on its front-end layers, passes the layout against itself," \
	    "and refuses another top cell, an unnamed layer and a missing file"
