# the bench runs in Poppy, four-state, with the same plusargs as in Verilator
POPPY ?= $(SIM_EXE)
POPPY_SEED ?= 1
BENCH_SIM_LIST := $(BENCH_DIR)/poppy.f

$(BENCH_SIM_LIST): design.json $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(BENCH_OPTIONS) $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_SIM_LIST)
	@$(call bench_verdict,poppy,$(POPPY) sim -f $(BENCH_SIM_LIST) --seed $(POPPY_SEED) --threads 1 --build-threads $(THREADS),^ERROR)
