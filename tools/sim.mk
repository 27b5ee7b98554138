include tb/bench.mk
include eco.mk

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

# The 1.06 GHz grade's top: the twice-patched top and bench in build/metal/src.
TOP_1060_BENCH_FILES := $(SIM_MODELS) $(call json_files,designs/fme_top_1060.json,["files"]) \
	$(call json_files,designs/fme_top_1060.json,["bench"]["files"])

$(POPPY_DIR)/top_1060.f: designs/fme_top_1060.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/100fs -I$(METAL_SRC)/tb -I$(METAL_SRC)/rtl $(TOP_1060_BENCH_FILES) > $@

# The 1.2 GHz grade's top: the twice-patched top and bench with the grade's package.
TOP_1200_BENCH_FILES := $(SIM_MODELS) $(call json_files,designs/fme_top_1200.json,["files"]) \
	$(call json_files,designs/fme_top_1200.json,["bench"]["files"])

$(POPPY_DIR)/top_1200.f: designs/fme_top_1200.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/100fs -I$(METAL_SRC)/tb -I$(METAL_SRC)/rtl $(TOP_1200_BENCH_FILES) > $@

# RUNS
.PHONY: sim sim-lane sim-top sim-latency sim-top-1060 sim-lane-1200 sim-top-1200

sim: sim-lane sim-top sim-latency sim-top-1060 sim-lane-1200 sim-top-1200

sim-lane: $(POPPY_DIR)/lane.f
	$(PYTHON) tb/run_bench.py --design designs/fme_lane.json --logs $(POPPY_DIR)/lane \
	  -- $(POPPY) sim -f $< --top fme_lane_tb $(POPPY_FLAGS)

sim-top: $(POPPY_DIR)/top.f
	$(PYTHON) tb/run_bench.py --design designs/fme_top.json --logs $(POPPY_DIR)/top \
	  -- $(POPPY) sim -f $< --top fme_top_tb $(POPPY_FLAGS)

sim-latency: $(POPPY_DIR)/latency.f
	$(PYTHON) tb/run_bench.py $(addprefix --plusargs ,$(LATENCY_RUNS)) --period 0.943 --logs $(POPPY_DIR)/latency \
	  -- $(POPPY) sim -f $< --top fme_latency_tb $(POPPY_FLAGS)

# The twice-patched bench reads the twice-patched model's cases from build/metal/cases/top.
sim-top-1060: $(POPPY_DIR)/top_1060.f metal-cases
	$(PYTHON) tb/run_bench.py --design designs/fme_top_1060.json --logs $(POPPY_DIR)/top_1060 \
	  -- $(POPPY) sim -f $< --top fme_top_tb $(POPPY_FLAGS)

# The 1.2 GHz grade: the lane's bench at the grade's period, and release 1.3's bench on
# the grade's top.
sim-lane-1200: $(POPPY_DIR)/lane.f
	$(PYTHON) tb/run_bench.py --design designs/fme_lane_1200.json --logs $(POPPY_DIR)/lane_1200 \
	  -- $(POPPY) sim -f $< --top fme_lane_tb $(POPPY_FLAGS)

sim-top-1200: $(POPPY_DIR)/top_1200.f metal-cases
	$(PYTHON) tb/run_bench.py --design designs/fme_top_1200.json --logs $(POPPY_DIR)/top_1200 \
	  -- $(POPPY) sim -f $< --top fme_top_tb $(POPPY_FLAGS)
