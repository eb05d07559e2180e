# the bench on the routed block with the slow corner's delays annotated: the
# skew runs at spreads up to the skew that EB_DEPTH absorbs (specification,
# section Skew absorbed by the elastic buffers), through the real delays of
# the Gray pointer loop. SDF_LAYOUT points at another layout's results.
.PHONY: sdf

SDF_LAYOUT ?= build/pnr/results/ihp-sg13g2/$(TOP)/base
SDF_DIR ?= build/sdf
SDF_NETLIST = $(SDF_LAYOUT)/6_final.v
SDF_DB = $(SDF_LAYOUT)/6_final.odb
SDF_SPEF = $(SDF_LAYOUT)/6_final.spef
SDF_DEF = $(SDF_LAYOUT)/6_final.def
SDF_SDC ?= $(FUNC_SDC)
SDF_LIBS = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
SDF_FILE := $(SDF_DIR)/$(TOP)_slow.sdf

# slow corner alone: cell and SRAM Liberty, the routed database, its SPEF and
# the functional constraints, clocks propagated; redone when any of them changes
SDF_INPUTS = $(SDF_DB) $(SDF_SPEF) $(SDF_SDC) $(SDF_LIBS) flow/scripts/write_sdf.tcl

$(SDF_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SDF_INPUTS),$(TOOL_VERSIONS))

$(SDF_FILE): $(SDF_DIR)/inputs.sha256
	@mkdir -p $(@D)
	rm -f $@
	SDF_LIBS="$(SDF_LIBS)" SDF_DB=$(SDF_DB) SDF_SDC=$(SDF_SDC) SDF_SPEF=$(SDF_SPEF) SDF_OUT=$@ \
	    $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/write_sdf.tcl \
	    > $(SDF_DIR)/write_sdf.log 2>&1 || { tail -20 $(SDF_DIR)/write_sdf.log; rm -f $@; exit 1; }
	@grep -E '^worst slack|unannotated drivers' $(SDF_DIR)/write_sdf.log
	@test -s $@

sdf: $(SDF_FILE)
