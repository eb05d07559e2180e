# release 1.3: the change of design review row DR-16, made as patches to a copy
# of release 1.2's sources, and as a metal-only ECO on its routed database
# (flow/metal_eco.mk)
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_CONFIG := signoff/pdr_eco.toml
ECO_DESIGN := eco/design.json
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco_design_list = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d.get("$(1)") or []))')

.PHONY: eco-src eco-synth eco-model-check eco-bench-signoff

# the patched copy, with the test cases written again by its own generator
$(ECO_WORK)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/done: $(ECO_WORK)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > $(CURDIR)/$(ECO_WORK)/gen_cases.log
	touch $@

eco-src: $(ECO_SRC)/done

# the patched RTL synthesized as the frozen RTL was; the reference of the ECO's equivalence
eco-synth: $(ECO_SRC)/done
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(call eco_design_list,files)"

eco-model-check: $(ECO_SRC)/done
	cd $(ECO_SRC) && python3 model/test_model.py && python3 model/pdr_model.py tests/cases

# the patched bench, judged by the sign-off command with the ECO's configuration
eco-bench-signoff: $(ECO_SRC)/done
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_WORK)/signoff_bench

# the patched bench in the simulator, for the logs that the reports read. The
# runs start in the patched copy, whose tests/cases is then the bench's default.
ECO_BENCH_DIR := $(CURDIR)/$(ECO_WORK)/tb
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(a for a in p.split() if not a.startswith("+cases=")) for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
ECO_BENCH_VARS = BENCH_DIR=$(ECO_BENCH_DIR) BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv RTL_FILES="$(call eco_design_list,files)"

eco-bench: $(ECO_SRC)/done
	$(MAKE) --no-print-directory $(ECO_BENCH_DIR)/obj/$(BENCH_TOP) $(ECO_BENCH_VARS)
	$(MAKE) --no-print-directory eco-bench-runs $(ECO_BENCH_VARS) BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-runs:
	@$(call bench_verdict,verilator,cd $(CURDIR)/$(ECO_SRC) && $(ECO_BENCH_DIR)/obj/$(BENCH_TOP),%Error)

.PHONY: eco-bench eco-bench-runs
