# hand-off views of the routed block
.PHONY: views views-bad pin-table

VIEWS_DIR := build/views
VIEWS_LAYOUT ?= build/pnr/results/ihp-sg13g2/$(TOP)/base
VIEWS_DB = $(VIEWS_LAYOUT)/6_final.odb
VIEWS_SPEF = $(VIEWS_LAYOUT)/6_final.spef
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

VIEWS_MODES := func shift

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _pins.txt .v .spef) \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(TOP)_$(mode).sdc)

VIEWS_SESSION = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/write_views.tcl

# layout results as they are
$(addprefix $(VIEWS_DIR)/$(TOP).,gds v spef): $(VIEWS_DIR)/$(TOP).%: $(VIEWS_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# abstract and pin list
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_pins.txt &: $(VIEWS_DB) flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=abstract VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_PINS=$(VIEWS_DIR)/$(TOP)_pins.txt \
	    $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# the timing models come from the functional constraints without the board
# drivers: the model would count the driving cell into every arc
$(VIEWS_DIR)/work/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

# one session a corner, with only that corner's libraries loaded
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DIR)/work/func_model.sdc flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=$* VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$*)" VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc \
	    VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODEL=$@ \
	    $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }
	@grep '^worst slack' $(VIEWS_DIR)/logs/$*.log | sed 's/^/$*: /'

# constraints of each mode as the slow-corner session reads them, with the
# port budgets resolved against the built tree
$(VIEWS_DIR)/sdc/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_SPEF) flow/scripts/write_views.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	VIEW=sdc_$* VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,slow)" VIEWS_SDC=$< \
	    VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$@ \
	    $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

VIEWS_CHECK = python3 flow/scripts/check_views.py --top $(TOP)

views: $(VIEWS)
	$(VIEWS_CHECK) --netlist $(VIEWS_DIR)/$(TOP).v --lef $(VIEWS_DIR)/$(TOP).lef \
	    --slow $(VIEWS_DIR)/$(TOP)_slow.lib --fast $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS)

# the committed pin table of the integration notes, from the routed DEF
VIEWS_PIN_TABLE := doc/pins.rst

pin-table: $(VIEWS_DEF)
	python3 flow/scripts/pin_table.py --def $(VIEWS_DEF) --out $(VIEWS_PIN_TABLE)

# the check must reject an abstract that lacks one port
views-bad: $(VIEWS)
	@mkdir -p $(VIEWS_DIR)/bad
	awk '/^  PIN lane2_data\[7\]$$/ { skip = 1 } !skip { print } /^  END lane2_data\[7\]$$/ { skip = 0 }' \
	    $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/bad/$(TOP).lef
	@if $(VIEWS_CHECK) --netlist $(VIEWS_DIR)/$(TOP).v --lef $(VIEWS_DIR)/bad/$(TOP).lef \
	        --slow $(VIEWS_DIR)/$(TOP)_slow.lib --fast $(VIEWS_DIR)/$(TOP)_fast.lib \
	        $(VIEWS_DIR)/bad/$(TOP).lef > $(VIEWS_DIR)/bad/check.log 2>&1; then \
	    echo "the view check passed an abstract without lane2_data[7]"; exit 1; \
	else \
	    grep '^FAIL' $(VIEWS_DIR)/bad/check.log; \
	fi
