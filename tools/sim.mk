include tb/bench.mk

POPPY       ?= poppy
POPPY_SEED  ?= 1
POPPY_DIR   := $(BENCH_DIR)/poppy
POPPY_FLAGS := --seed $(POPPY_SEED) --threads 1 --build-threads 4 --cache $(POPPY_DIR)/cache

# FILE LISTS
$(POPPY_DIR)/lane.f: designs/fme_lane.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/100fs -Itb -Irtl $(LANE_BENCH_FILES) > $@

$(POPPY_DIR)/top.f: designs/fme_top.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/100fs -Itb -Irtl $(TOP_BENCH_FILES) > $@

$(POPPY_DIR)/latency.f: designs/fme_lane.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/100fs -Itb -Irtl $(LATENCY_BENCH_FILES) > $@

# RUNS
.PHONY: sim sim-lane sim-top sim-latency

sim: sim-lane sim-top sim-latency

sim-lane: $(POPPY_DIR)/lane.f
	$(PYTHON) tb/run_bench.py --design designs/fme_lane.json --logs $(POPPY_DIR)/lane \
	  -- $(POPPY) sim -f $< --top fme_lane_tb $(POPPY_FLAGS)

sim-top: $(POPPY_DIR)/top.f
	$(PYTHON) tb/run_bench.py --design designs/fme_top.json --logs $(POPPY_DIR)/top \
	  -- $(POPPY) sim -f $< --top fme_top_tb $(POPPY_FLAGS)

sim-latency: $(POPPY_DIR)/latency.f
	$(PYTHON) tb/run_bench.py $(addprefix --plusargs ,$(LATENCY_RUNS)) --period 0.943 --logs $(POPPY_DIR)/latency \
	  -- $(POPPY) sim -f $< --top fme_latency_tb $(POPPY_FLAGS)
