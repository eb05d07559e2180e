# testbench: every run that design.json lists, from the repository root
.PHONY: bench bench-sim

BENCH_DIR := build/tb
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_EXE := $(BENCH_DIR)/obj/$(BENCH_TOP)

# kit models for simulation; the clock-gate cell is modelled in tb/models
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES = $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
BENCH_OPTIONS = -DFUNCTIONAL $(addprefix -I,$(RTL_INCLUDES) tb) $(addprefix -D,$(RTL_DEFINES)) --top-module $(BENCH_TOP)

# one line per run, its plusargs joined by commas
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(p.split()) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

$(BENCH_EXE): design.json $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps $(BENCH_OPTIONS) \
	  --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/verilate.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/verilate.log; exit 1; }

# a run passes when it exits 0 and its last line of its own is BENCH PASS; the
# third argument is the simulator's error pattern
define bench_verdict
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').$(1).log; \
	  start=$$(date +%s.%N); \
	  $(2) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|$(3)' $$log; then \
	    printf '%-24s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-24s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m 1 'BENCH FAIL\|$(3)' $$log)"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$status
endef

bench: $(BENCH_EXE)
	@$(call bench_verdict,verilator,$(BENCH_EXE),%Error)

-include tools/sim.mk

# the sign-off's coverage and mutant checks of the block, each in its own
# output folder; both need every bench run to pass
coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out build/signoff_coverage -v

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff_mutants -v

.PHONY: coverage mutants

# design review rows DR-16 and DR-17: the bench of the deskew alone, which
# drives overflow events in every state of the search, the busy row slot too.
# A run passes as a bench run does.
DESKEW_BENCH_DIR := $(CURDIR)/build/deskew_tb
UNFIXED_DIR := $(CURDIR)/build/unfixed

define deskew_bench
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module deskew_tb \
	  --Mdir $(1)/obj -o deskew_tb $(2) tb/deskew_tb.sv > $(1)/verilate.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/verilate.log; exit 1; }
	$(1)/obj/deskew_tb > $(1)/marker_overflow.log 2>&1; echo $$? > $(1)/marker_overflow.code
	@grep '^marker_overflow\|^BENCH' $(1)/marker_overflow.log
endef

deskew_bench_passed = [ "$$(cat $(1)/marker_overflow.code)" = 0 ] && [ "$$(grep -v '^- ' $(1)/marker_overflow.log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(1)/marker_overflow.log

bench-deskew:
	$(call deskew_bench,$(DESKEW_BENCH_DIR),rtl/deskew.sv)
	@if $(call deskew_bench_passed,$(DESKEW_BENCH_DIR)); then echo "deskew bench: pass"; else echo "deskew bench: FAIL"; exit 1; fi

# the deskew without the locked-state overflow branch (release 1.2's), from the
# patch in tests/cases: the deskew bench, the marker passes of test=skew_over
# and the late marker of test=errors must fail on it
UNFIXED_RTL_FILES = $(patsubst rtl/deskew.sv,$(UNFIXED_DIR)/rtl/deskew.sv,$(RTL_FILES))

bench-unfixed:
	rm -rf $(UNFIXED_DIR) && mkdir -p $(UNFIXED_DIR)
	cp -r rtl $(UNFIXED_DIR)/
	patch -p1 -s -d $(UNFIXED_DIR) --no-backup-if-mismatch < tests/cases/deskew_unfixed.patch
	$(call deskew_bench,$(UNFIXED_DIR)/deskew,$(UNFIXED_DIR)/rtl/deskew.sv)
	@if $(call deskew_bench_passed,$(UNFIXED_DIR)/deskew); then echo "deskew bench passed on the unfixed deskew"; exit 1; fi
	$(MAKE) --no-print-directory $(UNFIXED_DIR)/obj/$(BENCH_TOP) BENCH_DIR=$(UNFIXED_DIR) RTL_FILES="$(UNFIXED_RTL_FILES)"
	$(UNFIXED_DIR)/obj/$(BENCH_TOP) +test=skew_over +period_ns=$(BENCH_PERIOD_NS) > $(UNFIXED_DIR)/test_skew_over.log 2>&1; true
	$(UNFIXED_DIR)/obj/$(BENCH_TOP) +test=errors +period_ns=$(BENCH_PERIOD_NS) > $(UNFIXED_DIR)/test_errors.log 2>&1; true
	@grep -m 1 'BENCH FAIL' $(UNFIXED_DIR)/test_skew_over.log || true
	@grep -m 1 'BENCH FAIL' $(UNFIXED_DIR)/test_errors.log || true
	@if ! grep -q '^BENCH FAIL skew_over: marker_overflow' $(UNFIXED_DIR)/test_skew_over.log; then \
	  echo "test=skew_over did not fail at its marker passes on the unfixed deskew"; exit 1; \
	elif ! grep -q '^BENCH FAIL errors: lane [0-3] stopped before its marker' $(UNFIXED_DIR)/test_errors.log; then \
	  echo "test=errors did not fail at its late marker on the unfixed deskew"; exit 1; \
	else \
	  echo "the unfixed deskew fails the deskew bench, the marker passes of test=skew_over and the late marker of test=errors, as it must"; \
	fi

.PHONY: bench-deskew bench-unfixed
