# release 2.1: eligible line markers (design review rows DR-23 to DR-27), made
# as patches to a copy of release 2.0's sources, and as a functional ECO on its
# routed database (flow/functional_eco.mk)
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_CONFIG := signoff/pdr16_eco.toml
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

# the bench of the deskew alone, in the patched copy: the overflow events of
# DR-16 and the eligible and frame-bit rules of release 2.1. A run passes as a
# bench run does.
ECO_DESKEW_DIR := $(CURDIR)/$(ECO_WORK)/deskew_tb
ECO_UNFIXED_DIR := $(CURDIR)/$(ECO_WORK)/unfixed

define eco_deskew_bench
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module deskew_tb \
	  --Mdir $(1)/obj -o deskew_tb $(2) $(ECO_SRC)/tb/deskew_tb.sv > $(1)/verilate.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/verilate.log; exit 1; }
	$(1)/obj/deskew_tb > $(1)/marker_overflow.log 2>&1; echo $$? > $(1)/marker_overflow.code
	@grep '^marker_overflow\|^BENCH' $(1)/marker_overflow.log
endef

eco_deskew_passed = [ "$$(cat $(1)/marker_overflow.code)" = 0 ] && [ "$$(grep -v '^- ' $(1)/marker_overflow.log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(1)/marker_overflow.log

eco-bench-deskew: $(ECO_SRC)/done
	$(call eco_deskew_bench,$(ECO_DESKEW_DIR),$(ECO_SRC)/rtl/deskew.sv)
	@if $(call eco_deskew_passed,$(ECO_DESKEW_DIR)); then echo "deskew bench: pass"; else echo "deskew bench: FAIL"; exit 1; fi

# where the change must show. test=short_lines on release 2.0's RTL must fail
# at its first pass with rows that mix two lines (DR-23). Release 2.0's deskew
# has the narrower head port, so the deskew bench runs instead on the patched
# deskew with held markers that need not agree on the frame bit, and must
# fail there (DR-24).
ECO_UNFIXED_VARS = BENCH_DIR=$(ECO_UNFIXED_DIR) BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv RTL_FILES="$(call design_list,files)"
ECO_NO_AGREE := $(ECO_UNFIXED_DIR)/deskew_no_agree.sv

eco-bench-unfixed: $(ECO_SRC)/done
	mkdir -p $(ECO_UNFIXED_DIR)
	sed 's/assign held_agree = frame_held ? held_search & head_frames : held_search;/assign held_agree = held_search;/' \
	  $(ECO_SRC)/rtl/deskew.sv > $(ECO_NO_AGREE)
	@if cmp -s $(ECO_SRC)/rtl/deskew.sv $(ECO_NO_AGREE); then echo "the frame-bit agreement was not found in the patched deskew"; exit 1; fi
	$(call eco_deskew_bench,$(ECO_UNFIXED_DIR)/deskew,$(ECO_NO_AGREE))
	@if $(call eco_deskew_passed,$(ECO_UNFIXED_DIR)/deskew); then echo "deskew bench passed without the frame-bit agreement"; exit 1; fi
	$(MAKE) --no-print-directory $(ECO_UNFIXED_DIR)/obj/$(BENCH_TOP) $(ECO_UNFIXED_VARS)
	cd $(ECO_SRC) && $(ECO_UNFIXED_DIR)/obj/$(BENCH_TOP) +test=short_lines +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_UNFIXED_DIR)/test_short_lines.log 2>&1; true
	@grep -m 1 'BENCH FAIL' $(ECO_UNFIXED_DIR)/test_short_lines.log || true
	@if grep -q '^BENCH FAIL short_lines: .*rows mixed two lines' $(ECO_UNFIXED_DIR)/test_short_lines.log; then \
	  echo "release 2.0's RTL fails test=short_lines with mixed rows, and the deskew without the frame-bit agreement fails the deskew bench, as they must"; \
	else \
	  echo "test=short_lines did not fail with mixed rows on release 2.0's RTL"; exit 1; \
	fi

.PHONY: eco-bench-deskew eco-bench-unfixed

# where the mends of release 2.2 must show. Release 2.1's RTL, rebuilt from its
# released patch, fails the three new tests that the bench can show in zero
# delay (a cut window not counted, rows mixed by a short lane reset) and the
# deskew bench's short lane reset trials.
ECO_R21_DIR := $(CURDIR)/$(ECO_WORK)/release_2_1
ECO_R21_RTL_FILES = $(patsubst $(ECO_SRC)/rtl/%,$(ECO_R21_DIR)/rtl/%,$(call eco_design_list,files))
ECO_R21_VARS = BENCH_DIR=$(ECO_R21_DIR) BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv RTL_FILES="$(ECO_R21_RTL_FILES)"

# the deskew of releases 2.1 and 2.2 has no lane_search output, since its
# buffers popped one word at a time in the search too; the deskew bench takes
# it with that output tied low
define eco_deskew_no_search
	sed -e 's/^    output logic \[3:0\]  lane_pop,$$/&\n    output logic        lane_search,/' \
	  -e "s/^    \/\/ pops$$/    assign lane_search = 1'b0;\n&/" $(1) > $(2)
	@[ "$$(grep -c lane_search $(2))" = 2 ] || { echo "lane_search could not be tied low in $(2)"; exit 1; }
endef

eco-bench-2-1: $(ECO_SRC)/done
	rm -rf $(ECO_R21_DIR)/rtl
	mkdir -p $(ECO_R21_DIR)
	cp -r rtl $(ECO_R21_DIR)/
	patch -p1 -s -d $(ECO_R21_DIR) --no-backup-if-mismatch < tests/cases/release_2_1/rtl.patch
	@if diff -q -r $(ECO_R21_DIR)/rtl $(ECO_SRC)/rtl > /dev/null; then echo "release 2.1's RTL equals release 2.3's"; exit 1; fi
	$(call eco_deskew_no_search,$(ECO_R21_DIR)/rtl/deskew.sv,$(ECO_R21_DIR)/deskew_tied.sv)
	$(call eco_deskew_bench,$(ECO_R21_DIR)/deskew,$(ECO_R21_DIR)/deskew_tied.sv)
	@if $(call eco_deskew_passed,$(ECO_R21_DIR)/deskew); then echo "deskew bench passed on release 2.1's deskew"; exit 1; fi
	@grep -q '^BENCH FAIL.*reset pin' $(ECO_R21_DIR)/deskew/marker_overflow.log || { echo "the deskew bench did not fail a short lane reset trial on release 2.1's deskew"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_R21_DIR)/obj/$(BENCH_TOP) $(ECO_R21_VARS)
	cd $(ECO_SRC) && $(ECO_R21_DIR)/obj/$(BENCH_TOP) +test=window_cut_early +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_R21_DIR)/test_window_cut_early.log 2>&1; true
	cd $(ECO_SRC) && $(ECO_R21_DIR)/obj/$(BENCH_TOP) +test=short_lane_reset +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_R21_DIR)/test_short_lane_reset.log 2>&1; true
	@grep -m 1 'BENCH FAIL' $(ECO_R21_DIR)/test_window_cut_early.log $(ECO_R21_DIR)/test_short_lane_reset.log || true
	@grep -q '^BENCH FAIL window_cut_early: .*cut window was not counted' $(ECO_R21_DIR)/test_window_cut_early.log || \
	  { echo "test=window_cut_early did not fail on release 2.1's RTL with an uncounted cut window"; exit 1; }
	@grep -q '^BENCH FAIL short_lane_reset: .*rows mixed two sampling instants' $(ECO_R21_DIR)/test_short_lane_reset.log || \
	  { echo "test=short_lane_reset did not fail on release 2.1's RTL with mixed rows"; exit 1; }
	@echo "release 2.1's RTL fails test=window_cut_early, test=short_lane_reset and the deskew bench's short lane resets, as it must"

.PHONY: eco-bench-2-1

# where the mend of release 2.3 must show. Release 2.2's RTL, rebuilt from its
# released patch, fails test=marker_backlog, whose strobe comes later than the
# marker-to-strobe bound, and the deskew bench's backlog trials.
ECO_R22_DIR := $(CURDIR)/$(ECO_WORK)/release_2_2
ECO_R22_RTL_FILES = $(patsubst $(ECO_SRC)/rtl/%,$(ECO_R22_DIR)/rtl/%,$(call eco_design_list,files))
ECO_R22_VARS = BENCH_DIR=$(ECO_R22_DIR) BENCH_FILES=$(ECO_SRC)/tb/pdr_tb.sv RTL_FILES="$(ECO_R22_RTL_FILES)"

eco-bench-2-2: $(ECO_SRC)/done
	rm -rf $(ECO_R22_DIR)/rtl
	mkdir -p $(ECO_R22_DIR)
	cp -r rtl $(ECO_R22_DIR)/
	patch -p1 -s -d $(ECO_R22_DIR) --no-backup-if-mismatch < tests/cases/release_2_2/rtl.patch
	@if diff -q -r $(ECO_R22_DIR)/rtl $(ECO_SRC)/rtl > /dev/null; then echo "release 2.2's RTL equals release 2.3's"; exit 1; fi
	$(call eco_deskew_no_search,$(ECO_R22_DIR)/rtl/deskew.sv,$(ECO_R22_DIR)/deskew_tied.sv)
	$(call eco_deskew_bench,$(ECO_R22_DIR)/deskew,$(ECO_R22_DIR)/deskew_tied.sv)
	@if $(call eco_deskew_passed,$(ECO_R22_DIR)/deskew); then echo "deskew bench passed on release 2.2's deskew"; exit 1; fi
	@grep -q '^BENCH FAIL.*held short-line markers.*core cycles after the last lane' $(ECO_R22_DIR)/deskew/marker_overflow.log || \
	  { echo "the deskew bench did not fail a backlog trial on release 2.2's deskew"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_R22_DIR)/obj/$(BENCH_TOP) $(ECO_R22_VARS)
	cd $(ECO_SRC) && $(ECO_R22_DIR)/obj/$(BENCH_TOP) +test=marker_backlog +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_R22_DIR)/test_marker_backlog.log 2>&1; true
	@grep -m 1 'BENCH FAIL' $(ECO_R22_DIR)/test_marker_backlog.log || true
	@grep -q '^BENCH FAIL marker_backlog: .*after the last lane.s frame marker.*the bound is' $(ECO_R22_DIR)/test_marker_backlog.log || \
	  { echo "test=marker_backlog did not fail on release 2.2's RTL with a late strobe"; exit 1; }
	@echo "release 2.2's RTL fails test=marker_backlog and the deskew bench's backlog trials, as it must"

.PHONY: eco-bench-2-2
