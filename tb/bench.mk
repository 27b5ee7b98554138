ifndef BENCH_MK
BENCH_MK := 1

BENCH_DIR ?= build/bench
PYTHON    ?= python3
VERILATOR ?= verilator

# FILE LISTS
# The RTL of each level is listed once, in its design description.
json_files = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d$(2)))' $(1))

SIM_MODELS          := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/icg_asap7.sv
LANE_RTL            := $(call json_files,designs/fme_lane.json,["files"])
TOP_RTL             := $(call json_files,designs/fme_top.json,["files"])
LANE_BENCH_FILES    := $(SIM_MODELS) $(LANE_RTL) tb/fme_lane_tb.sv
TOP_BENCH_FILES     := $(SIM_MODELS) $(TOP_RTL) tb/fme_top_tb.sv
LATENCY_BENCH_FILES := $(SIM_MODELS) $(LANE_RTL) tb/fme_latency_tb.sv
LATENCY_RUNS        := +test=quad +test=merged
BENCH_INCLUDES      := tb/fme_lane_host.svh tb/bench.mk

# VERILATOR BUILDS
# The same options as the sign-off's bench build, with the thread count pinned.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   -Wno-MODDUP --x-initial unique --x-assign unique -j 4 -Itb -Irtl

$(BENCH_DIR)/verilator/lane/bench: $(LANE_BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_lane_tb -o bench $(LANE_BENCH_FILES)

$(BENCH_DIR)/verilator/top/bench: $(TOP_BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(TOP_BENCH_FILES)

$(BENCH_DIR)/verilator/latency/bench: $(LATENCY_BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_latency_tb -o bench $(LATENCY_BENCH_FILES)

# RUNS
.PHONY: bench bench-lane bench-top bench-latency

bench: bench-lane bench-top bench-latency

bench-lane: $(BENCH_DIR)/verilator/lane/bench
	$(PYTHON) tb/run_bench.py --design designs/fme_lane.json --logs $(BENCH_DIR)/verilator/lane/logs -- $< +verilator+seed+1

bench-top: $(BENCH_DIR)/verilator/top/bench
	$(PYTHON) tb/run_bench.py --design designs/fme_top.json --logs $(BENCH_DIR)/verilator/top/logs -- $< +verilator+seed+1

bench-latency: $(BENCH_DIR)/verilator/latency/bench
	$(PYTHON) tb/run_bench.py $(addprefix --plusargs ,$(LATENCY_RUNS)) --period 0.943 \
	  --logs $(BENCH_DIR)/verilator/latency/logs -- $< +verilator+seed+1

endif
