ifndef FABRIC_RACE_MK
FABRIC_RACE_MK := 1

include tb/bench.mk
include eco.mk

FABRIC_RACE_DIR         ?= build/fabric_race
FABRIC_RACE_1060_DESIGN ?= designs/fme_top_1060.json
FABRIC_RACE_1200_DESIGN := designs/fme_top_1200.json
FABRIC_RACE_PLUSARGS    ?=

# FILE LISTS
fabric_race_files = $(SIM_MODELS) $(call json_files,$(1),["files"]) $(call json_files,$(1),["bench"]["files"])

FABRIC_RACE_1060_FILES := $(call fabric_race_files,$(FABRIC_RACE_1060_DESIGN))
FABRIC_RACE_1200_FILES := $(call fabric_race_files,$(FABRIC_RACE_1200_DESIGN))
FABRIC_RACE_INPUTS     := $(METAL_SRC)/applied $(SIM_MODELS) rtl/grade_1200/fme_grade_pkg.sv tb/fabric_race.mk tb/bench.mk

# VERILATOR BUILDS
# The patched bench exists only once metal-sources has run, so the builds depend on its
# stamp rather than on the file itself.
$(FABRIC_RACE_DIR)/verilator/1060/bench: $(FABRIC_RACE_INPUTS) $(FABRIC_RACE_1060_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(FABRIC_RACE_1060_FILES)

$(FABRIC_RACE_DIR)/verilator/1200/bench: $(FABRIC_RACE_INPUTS) $(FABRIC_RACE_1200_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(FABRIC_RACE_1200_FILES)

# RUNS
# FABRIC_RACE_PLUSARGS=+race_step_ps=250 must fail on the offsets' coverage.
.PHONY: bench-fabric-race bench-fabric-race-1060 bench-fabric-race-1200

# Both grades run, one after the other, even when the first fails. Each build takes four
# threads.
bench-fabric-race:
	$(MAKE) -k -j1 bench-fabric-race-1060 bench-fabric-race-1200

bench-fabric-race-1060: $(FABRIC_RACE_DIR)/verilator/1060/bench metal-cases
	$(PYTHON) tb/run_bench.py --design $(FABRIC_RACE_1060_DESIGN) --plusargs +test=fabric_race \
	  --logs $(FABRIC_RACE_DIR)/verilator/1060/logs -- $< +verilator+seed+1 $(FABRIC_RACE_PLUSARGS)

bench-fabric-race-1200: $(FABRIC_RACE_DIR)/verilator/1200/bench metal-cases
	$(PYTHON) tb/run_bench.py --design $(FABRIC_RACE_1200_DESIGN) --plusargs +test=fabric_race \
	  --logs $(FABRIC_RACE_DIR)/verilator/1200/logs -- $< +verilator+seed+1 $(FABRIC_RACE_PLUSARGS)

endif
