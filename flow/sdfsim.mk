# the bench on the routed block with the slow corner's delays annotated: the
# skew runs at spreads up to the skew that EB_DEPTH absorbs (specification,
# section Skew absorbed by the elastic buffers), through the real delays of
# the Gray pointer loop. SDF_LAYOUT points at another layout's results.
.PHONY: sdf skew-sdf skew-sdf-bad skew-sdf-wires-bad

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

# the runs; one line each, plusargs joined by commas
SKEW_SDF_RUNS ?= test=skew_sweep test=skew
SKEW_SDF_SEED ?= 1
SKEW_SDF_OUT ?= $(SDF_DIR)/runs
SKEW_SDF_CASES ?= tests/cases

# a probe, empty in the check: GLOB=NS adds NS to every wire of the SDF that
# ends on a pin matching GLOB, such as the Gray write pointer of one lane into
# its core synchronizer (u_ebr3.u_wsync.stage1*/D=20)
SKEW_SDF_STRETCH ?=

# The netlist leaves out the antenna diodes, whose wires the SDF holds. A wire
# into an output port whose delay rounds to zero at the run's 1 ps precision
# may stay unapplied where SKEW_SDF_PORT_WIRES names it: the simulator drops
# such port wires (release 1.2's pin buffers gave every output port a wire of
# 0.2 ps), and a wire into a port that the list leaves out stops the run. The
# SRAM models have a clock-to-output row for each BIST port (one on the
# single-port macro, two on the two-port one) that the Liberty views lack;
# BIST is tied off by the wrappers, so those rows keep the model's value.
SKEW_SDF_PORT_WIRES ?= tests/skew_sdf/port_wires.txt
SKEW_SDF_OPTIONS = --netlist $(SDF_NETLIST) --def $(SDF_DEF) \
                   --testbench $(BENCH_FILES) $(addprefix --include ,tb) \
                   $(addprefix --library ,$(KIT_CELL_LIBRARIES)) $(addprefix --model ,$(KIT_SRAM_MODELS)) \
                   --top $(BENCH_TOP) --scope $(BENCH_TOP).dut --period-ns $(BENCH_PERIOD_NS) \
                   --seed $(SKEW_SDF_SEED) --report '$(SIM_SDF_REPORT)' \
                   --error-mark '$(SIM_ERROR_MARK)' \
                   --physical-only 'sg13g2_antenna*' --physical-only 'sg13g2_fill*' --physical-only 'sg13g2_decap*' \
                   --precision-ns 0.001 --port-wires $(SKEW_SDF_PORT_WIRES) \
                   --macro-default-rows RM_IHPSG13_1P_512x16_c2_bm_bist=1 \
                   --macro-default-rows RM_IHPSG13_2P_256x32_c2_bm_bist=2

skew-sdf: $(SDF_FILE)
	python3 tests/skew_sdf/skew_sdf.py $(SKEW_SDF_OPTIONS) --simulator '$(SIM_SDF_RUN)' --sdf $(SDF_FILE) \
	    $(addprefix --run ,$(SKEW_SDF_RUNS)) $(addprefix --stretch-wires ,$(SKEW_SDF_STRETCH)) --out $(SKEW_SDF_OUT)

# the check must reject an SDF in which one cell entry names an instance that
# the netlist lacks, here the first stage of lane 0's write pointer
# synchronizer, which the simulator itself lets pass; a run of the skew case
# whose first expected result word is wrong; and a run that leaves a port wire
# of 1 ps unapplied (the wire of tests/cases/skew_sdf_port_wire.sdf, with the
# port wires off in the simulator), which the allowance for port wires that
# round to zero must not cover
SKEW_SDF_BAD_INSTANCE = u_ebr0.u_wsync.stage1[0]$$_DFF_PP0_
SKEW_SDF_BAD_WIRES = tests/cases/skew_sdf_port_wire.sdf

skew-sdf-bad: $(SDF_FILE) skew-sdf-wires-bad
	python3 tests/skew_sdf/skew_sdf.py $(SKEW_SDF_OPTIONS) --simulator '$(SIM_SDF_RUN)' --sdf $(SDF_FILE) --run test=skew \
	    --rename-instance '$(SKEW_SDF_BAD_INSTANCE)=$(subst stage1,stage9,$(SKEW_SDF_BAD_INSTANCE))' \
	    --expect-fail annotation --out $(SDF_DIR)/bad_sdf
	python3 tests/skew_sdf/skew_sdf.py $(SKEW_SDF_OPTIONS) --simulator '$(SIM_SDF_RUN)' --sdf $(SDF_FILE) --run test=skew \
	    --bad-case $(SKEW_SDF_CASES)/skew --expect-fail bench --out $(SDF_DIR)/bad_case
	python3 tests/skew_sdf/skew_sdf.py $(SKEW_SDF_OPTIONS) --simulator '$(SIM_SDF_RUN_NO_PORT_WIRES)' --sdf $(SDF_FILE) \
	    --run test=skew --set-wires $(SKEW_SDF_BAD_WIRES) --expect-fail annotation --out $(SDF_DIR)/bad_port_wire \
	    > $(SDF_DIR)/bad_port_wire.log; status=$$?; cat $(SDF_DIR)/bad_port_wire.log; exit $$status
	grep -q 'annotation fault: interconnects_applied ' $(SDF_DIR)/bad_port_wire.log

# the port wire list without result_last must stop the run, since the wire
# into result_last rounds to zero and is then named nowhere
SKEW_SDF_WIRES_BAD = $(SDF_DIR)/bad_wire_list

skew-sdf-wires-bad: $(SDF_FILE)
	@mkdir -p $(SKEW_SDF_WIRES_BAD)
	grep -v '^result_last$$' $(SKEW_SDF_PORT_WIRES) > $(SKEW_SDF_WIRES_BAD)/port_wires.txt
	! cmp -s $(SKEW_SDF_PORT_WIRES) $(SKEW_SDF_WIRES_BAD)/port_wires.txt
	@python3 tests/skew_sdf/skew_sdf.py $(SKEW_SDF_OPTIONS) --simulator '$(SIM_SDF_RUN)' --sdf $(SDF_FILE) --run test=skew \
	    --port-wires $(SKEW_SDF_WIRES_BAD)/port_wires.txt --out $(SKEW_SDF_WIRES_BAD) > $(SKEW_SDF_WIRES_BAD)/run.log; \
	    status=$$?; cat $(SKEW_SDF_WIRES_BAD)/run.log; \
	    if [ $$status -ne 1 ]; then echo "skew_sdf ended with $$status on the list without result_last, 1 expected"; exit 1; fi
	grep -q 'does not name: pinbuf_result_last/X result_last$$' $(SKEW_SDF_WIRES_BAD)/run.log
	@echo "skew_sdf stops on the wire into result_last, which the list without result_last does not name"
