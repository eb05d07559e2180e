TOP := pdr
EB_DEPTH ?= 16
THREADS ?= 2
# threads of CI's sign-off runs and simulator builds; synthesis and the layout
# keep their own pinned counts
CI_THREADS ?= 8
SIGNOFF_CONFIG := signoff/pdr16.toml

.DEFAULT_GOAL := synth
.PHONY: synth equiv check-bounds early bench-signoff signoff-validate FORCE

include tools/tools.mk

# kit views, slow corner
PDK_IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PDK_IHP)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_SLOW_LIB := $(PDK_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(PDK_IHP)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# sources, as design.json lists them
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d.get("$(1)") or []))')
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)
RTL_DEFINES ?= $(call design_list,defines)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

export EB_DEPTH RTL_FILES RTL_INCLUDES RTL_DEFINES STD_SLOW_LIB MACRO_SLOW_LIBS TECH_LEF

# content stamps: a stamp file is rewritten only when the hash of its inputs or
# settings changes, so a stage is redone on new content and not on a new date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
SYNTH_DIR := build/synth$(if $(filter-out 16,$(EB_DEPTH)),/eb$(EB_DEPTH))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
               $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS) $(TECH_LEF)
SYNTH_SETTINGS = top=$(TOP) eb_depth=$(EB_DEPTH) effort=$(SYNTH_EFFORT) \
                 includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) $(TOOL_VERSIONS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

$(SYNTH_NETLIST): export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_NETLIST): export SYNTH_TOP := $(TOP)
$(SYNTH_NETLIST): export SYNTH_THREADS := $(THREADS)
$(SYNTH_NETLIST): export SYNTH_SDC := $(FUNC_SDC)
$(SYNTH_NETLIST): export SDC_HELPER_DIR := /opt/signoff
$(SYNTH_NETLIST): export SYNTH_EFFORT := $(SYNTH_EFFORT)

synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL; the layout flow points EQUIV_NETLIST at its own
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN ?= 0
EQUIV_GOLDEN_X ?= free
EQUIV_CLOCKS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk

EQUIV_INPUTS = $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk
EQUIV_SETTINGS = eb_depth=$(EB_DEPTH) scan=$(EQUIV_SCAN) golden_x=$(EQUIV_GOLDEN_X) $(TOOL_VERSIONS)

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV_CMD) $(EQUIV_NETLIST) $(EQUIV_HINTS) $(EQUIV_DIR)
	cp $< $@

$(EQUIV_DIR)/pass: export SYNTH_TOP := $(TOP)
$(EQUIV_DIR)/pass: export EQUIV_THREADS := $(THREADS)
$(EQUIV_DIR)/pass: export EQUIV_CLOCKS := $(EQUIV_CLOCKS)
$(EQUIV_DIR)/pass: export EQUIV_SCAN := $(EQUIV_SCAN)
$(EQUIV_DIR)/pass: export EQUIV_GOLDEN_X := $(EQUIV_GOLDEN_X)

equiv: $(EQUIV_DIR)/pass

# every crossing of the functional constraints bounded, on a netlist
BOUNDS_NETLIST ?= $(SYNTH_NETLIST)
BOUNDS_SDC ?= $(FUNC_SDC)

check-bounds: $(BOUNDS_NETLIST)
	LIBERTY="$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)" NETLIST=$(BOUNDS_NETLIST) SDC=$(BOUNDS_SDC) TOP=$(TOP) \
	    sta -no_init -no_splash -exit constraints/check_bounds.tcl

-include flow/flow.mk
-include tb/tb.mk
-include scripts/reports.mk
-include tests/tests.mk
-include flow/views.mk
-include flow/sdfsim.mk
-include flow/pictures.mk
-include eco/eco.mk
-include flow/functional_eco.mk

# sign-off runs; flow/flow.mk sets PLACED_DEF
EARLY_INPUT = $(or $(wildcard $(PLACED_DEF)),$(SYNTH_NETLIST))
EARLY_OUT = build/signoff_early$(if $(wildcard $(PLACED_DEF)),,_syn)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# the bench and its coverage, judged by the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/signoff_bench

signoff-validate:
	signoff validate $(SIGNOFF_CONFIG)

# reference model: its own checks, and every case folder against it
model-check:
	python3 model/test_model.py
	python3 model/pdr_model.py tests/cases

# SRAM pins: inputs from registers without an asynchronous reset, read data
# into registers only; the bad netlist in tests/cases must fail
SRAM_PINS_NETLIST ?= $(SYNTH_NETLIST)

check-sram-pins: $(SRAM_PINS_NETLIST)
	python3 scripts/check_sram_pins.py $(SRAM_PINS_NETLIST)

check-sram-pins-bad:
	@if python3 scripts/check_sram_pins.py --macros 1 tests/cases/check_sram_pins_bad.v > build/check_sram_pins_bad.log 2>&1; then \
	    echo "check_sram_pins passed a bad netlist"; exit 1; \
	else \
	    grep -c '^FAIL' build/check_sram_pins_bad.log | xargs echo "check_sram_pins rejects the bad netlist, faults:"; \
	fi

# what CI runs on every landing: release 2.0's design and bench, then the
# patched bench of release 2.1
ci: model-check ci-place equiv-place check-bounds check-sram-pins check-sram-pins-bad \
    check-floorplan-good check-floorplan-absent check-floorplan-shared check-floorplan-spares-bad \
    check-floorplan-outline-bad check-floorplan-in-use-bad report-cells-bad spare-cells-bad eco-model-check
	$(MAKE) --no-print-directory bench-signoff early mutants bench-deskew bench-unfixed \
	    eco-bench-signoff eco-bench-deskew THREADS=$(CI_THREADS)

.PHONY: model-check check-sram-pins check-sram-pins-bad ci

# the whole block from a clean checkout to GDS, then the sign-off command and
# the project's own checks of what it does not measure
FINAL_NETLIST = $(PNR_RESULTS)/6_final.v

equiv-final: gds
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(PNR_WORK)/equiv_final EQUIV_SCAN=1

# the project's own checks on the routed layout, after the sign-off command;
# each is a make target, and all run even when one fails
SIGNOFF_CHECKS := equiv-final check-floorplan check-clock-trees check-clock-trees-bad \
                  report-gray report-gray-bad report-marker-strobe report-marker-strobe-bad \
                  scan-shift scan-shift-bad reset-x reset-x-bad reset-x-routed check-sram-pins \
                  views views-bad report-pin-antennas report-pin-antennas-bad report-views-change-bad \
                  skew-sdf skew-sdf-bad

# checks of the layout's additions: buffers at the pins, shared tie cells and
# spare cells, the spare rule by kind and the outline from the area
SIGNOFF_LAYOUT_CHECKS := check-floorplan-final report-cells check-floorplan-good check-floorplan-absent report-cells-bad spare-cells-bad \
                         check-floorplan-spares-bad check-floorplan-outline-bad check-floorplan-shared \
                         check-floorplan-in-use-bad

# the views against those of the previous release, where a folder of them is given
SIGNOFF_VIEWS_CHANGE = $(if $(REPORT_VIEWS_OLD),report-views-change)

# release 2.0: its layout and configuration. The bench's own verdicts are
# judged by the sign-off run; here the runs only have to leave their logs for
# the reports.
signoff-2.0: gds
	-$(MAKE) --no-print-directory bench
	-signoff run $(SIGNOFF_CONFIG) -j 8 --release --out build/signoff/pdr16 > build/signoff-2.0.log 2>&1; tail -40 build/signoff-2.0.log
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_VIEWS_CHANGE) bench-deskew bench-unfixed \
	    SRAM_PINS_NETLIST=$(FINAL_NETLIST)
	@$(if $(REPORT_VIEWS_OLD),,echo "report-views-change not run: no reference views given (REPORT_VIEWS_OLD=FOLDER)")
	@grep -E '^SIGNOFF PASS' build/signoff-2.0.log

# release 2.1: release 2.0's layout rebuilt byte for byte, the functional ECO
# on it, then the ECO's configuration and the project's own checks on the
# ECO's layout (flow/functional_eco.mk)
signoff: eco-layout
	-$(MAKE) --no-print-directory eco-bench
	-signoff run $(ECO_CONFIG) -j 8 --release --out $(ECO_SIGNOFF_OUT) > build/signoff.log 2>&1; tail -40 build/signoff.log
	$(MAKE) --no-print-directory -k eco-equiv eco-checks eco-bench-deskew eco-bench-unfixed eco-bench-2-1 eco-bench-2-2
	@grep -E '^SIGNOFF PASS' build/signoff.log

.PHONY: equiv-final signoff signoff-2.0
