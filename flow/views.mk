# hand-off views of the routed layout, or of the layout in VIEWS_LAYOUT
.PHONY: views views-bad pin-table

VIEWS_DIR := build/views
VIEWS_LAYOUT ?= build/pnr/results/ihp-sg13g2/$(TOP)/base
VIEWS_DB = $(VIEWS_LAYOUT)/6_final.odb
VIEWS_DEF = $(VIEWS_LAYOUT)/6_final.def
VIEWS_CORNERS := slow fast typ

# kit libraries of each corner; the SRAMs' fast view is at -55 C
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
views_cells_slow := slow_1p08V_125C
views_cells_fast := fast_1p32V_m40C
views_cells_typ := typ_1p20V_25C
views_srams_slow := slow_1p08V_125C
views_srams_fast := fast_1p32V_m55C
views_srams_typ := typ_1p20V_25C
views_libs = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(views_cells_$(1)).lib \
             $(foreach macro,$(MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_$(views_srams_$(1)).lib)

# The platform has one set of calibrated extraction rules, so every corner
# shares one extraction. The slow and fast files scale its capacitance by the
# factors of the sign-off command's maximum and minimum RC corners.
VIEWS_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
views_cap_slow := 1.12
views_cap_fast := 0.88
views_cap_typ := 1

VIEWS_MODES := func shift

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _pins.txt .v) \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(TOP)_$(mode).sdc)

VIEWS_SESSION = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/write_views.tcl
VIEWS_LOG = $(VIEWS_DIR)/logs/$(subst /,_,$(patsubst $(VIEWS_DIR)/%,%,$@)).log
views_run = @mkdir -p $(@D) $(VIEWS_DIR)/logs; \
            echo '$(1) > $(VIEWS_LOG)'; \
            $(1) > $(VIEWS_LOG) 2>&1 || { tail -20 $(VIEWS_LOG); exit 1; }

# layout results as they are
$(addprefix $(VIEWS_DIR)/$(TOP).,gds v): $(VIEWS_DIR)/$(TOP).%: $(VIEWS_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# abstract and pin list
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_pins.txt &: $(VIEWS_DB) flow/scripts/write_views.tcl
	$(call views_run,VIEW=abstract VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef \
	    VIEWS_PINS=$(VIEWS_DIR)/$(TOP)_pins.txt $(VIEWS_SESSION))

# parasitics: one extraction, then a file for each corner whose header sets
# the corner's capacitance unit
$(VIEWS_DIR)/work/extracted.spef: $(VIEWS_DB) $(VIEWS_RULES) flow/scripts/write_views.tcl
	$(call views_run,VIEW=extract VIEWS_DB=$(VIEWS_DB) VIEWS_RULES=$(VIEWS_RULES) VIEWS_OUT=$@ $(VIEWS_SESSION))

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/work/extracted.spef
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(views_cap_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(views_cap_$*) PF$$' $@

# the timing models come from the functional constraints without the board
# drivers, since a model writer may count the driving cell into every arc
$(VIEWS_DIR)/work/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

# one session a corner, with only that corner's libraries and parasitics
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/work/func_model.sdc flow/scripts/write_views.tcl
	$(call views_run,VIEW=$* VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$*)" \
	    VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_MODEL=$@ $(VIEWS_SESSION))
	@grep '^worst slack' $(VIEWS_LOG) | sed 's/^/$*: /'

# constraints of each mode as the slow-corner session reads them, with the
# port budgets resolved against the built tree
$(VIEWS_DIR)/sdc/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_slow.spef flow/scripts/write_views.tcl
	$(call views_run,VIEW=sdc_$* VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,slow)" VIEWS_SDC=$< \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef VIEWS_OUT=$@ $(VIEWS_SESSION))

# the check: flat timing of the block at its ports, one session a corner, at
# one point of the models' tables (input slew, and the constraints' output load)
VIEWS_CHECK_SLEW := 0.0966
VIEWS_CHECK_LOAD := 0.020
VIEWS_TOLERANCE_PS := 15

$(VIEWS_DIR)/check/flat_%.txt: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/work/func_model.sdc flow/scripts/flat_ports.tcl
	$(call views_run,FLAT_CORNER=$* FLAT_DB=$(VIEWS_DB) FLAT_LIBS="$(call views_libs,$*)" \
	    FLAT_SDC=$(VIEWS_DIR)/work/func_model.sdc FLAT_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	    FLAT_SLEW=$(VIEWS_CHECK_SLEW) FLAT_LOAD=$(VIEWS_CHECK_LOAD) FLAT_OUT=$@ \
	    $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/flat_ports.tcl)

VIEWS_FLAT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/flat_$(corner).txt)
VIEWS_PIN_TABLE := doc/pins.rst
VIEWS_CHECK = python3 flow/scripts/check_views.py --top $(TOP) --def $(VIEWS_DEF) --netlist $(VIEWS_DIR)/$(TOP).v \
              --sdc $(FUNC_SDC) --tolerance-ps $(VIEWS_TOLERANCE_PS)
views_corner = --corner $(1) $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/check/flat_$(1).txt

views: $(VIEWS) $(VIEWS_FLAT)
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef --pin-table $(VIEWS_PIN_TABLE) \
	    $(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner))) $(VIEWS)

# the committed pin table of the integration notes, from the routed DEF
pin-table: $(VIEWS_DEF)
	python3 flow/scripts/pin_table.py --def $(VIEWS_DEF) --out $(VIEWS_PIN_TABLE)

# the check must reject each bad view: an abstract without one pin, a pin table
# with two pins swapped, a fast model written with both corners loaded, and a
# fast model that carries the slow corner's arcs
$(VIEWS_DIR)/bad/$(TOP)_fast.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
                                  $(VIEWS_DIR)/work/func_model.sdc flow/scripts/write_views.tcl
	$(call views_run,VIEW=two_corners VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS_SLOW="$(call views_libs,slow)" \
	    VIEWS_LIBS_FAST="$(call views_libs,fast)" VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc \
	    VIEWS_SPEF_SLOW=$(VIEWS_DIR)/$(TOP)_slow.spef VIEWS_SPEF_FAST=$(VIEWS_DIR)/$(TOP)_fast.spef \
	    VIEWS_MODEL=$@ $(VIEWS_SESSION))

$(VIEWS_DIR)/bad/$(TOP).lef: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(@D)
	awk '/^  PIN lane2_data\[7\]$$/ { skip = 1 } !skip { print } /^  END lane2_data\[7\]$$/ { skip = 0 }' $< > $@
	! cmp -s $< $@

$(VIEWS_DIR)/bad/pins.rst: $(VIEWS_PIN_TABLE)
	@mkdir -p $(@D)
	sed -e 's/^\(south  *\)lane1_data\[3\]\( \)/\1SWAPPED\2/' \
	    -e 's/^\(south  *\)lane1_data\[4\]\( \)/\1lane1_data[3]\2/' \
	    -e 's/^\(south  *\)SWAPPED\( \)/\1lane1_data[4]\2/' $< > $@
	! cmp -s $< $@

VIEWS_BAD = $(addprefix $(VIEWS_DIR)/bad/,$(TOP).lef pins.rst $(TOP)_fast.lib)

# each case must fail, and on its own fault
views_bad_case = if $(VIEWS_CHECK) $(2) > $(VIEWS_DIR)/bad/$(1).log 2>&1; then \
                     echo "the view check passed a bad view: $(1)"; exit 1; fi; \
                 grep -q '$(3)' $(VIEWS_DIR)/bad/$(1).log || { echo "$(1): no fault matching '$(3)'"; exit 1; }; \
                 echo "$(1): $$(grep -c '^FAIL' $(VIEWS_DIR)/bad/$(1).log) faults, first: $$(grep -m1 '$(3)' $(VIEWS_DIR)/bad/$(1).log)"
views_good_pins = --lef $(VIEWS_DIR)/$(TOP).lef --pin-table $(VIEWS_PIN_TABLE)

views-bad: $(VIEWS) $(VIEWS_FLAT) $(VIEWS_BAD)
	@$(call views_bad_case,missing_pin,--lef $(VIEWS_DIR)/bad/$(TOP).lef --pin-table $(VIEWS_PIN_TABLE) \
	    $(call views_corner,slow),^FAIL pins .*lane2_data\[7\] missing)
	@$(call views_bad_case,swapped_pins,--lef $(VIEWS_DIR)/$(TOP).lef --pin-table $(VIEWS_DIR)/bad/pins.rst \
	    $(call views_corner,slow),^FAIL pins .*pins.rst: order along the south edge)
	@$(call views_bad_case,two_corners,$(views_good_pins) $(call views_corner,slow) \
	    --corner fast $(VIEWS_DIR)/bad/$(TOP)_fast.lib $(VIEWS_DIR)/check/flat_fast.txt,^FAIL corners: minimum_period)
	@$(call views_bad_case,slow_arcs_as_fast,$(views_good_pins) \
	    --corner fast $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/check/flat_fast.txt,^FAIL timing fast late )
