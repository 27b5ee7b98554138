ifndef DECISION_PROBE_MK
DECISION_PROBE_MK := 1

include tb/bench.mk
include eco.mk

DECISION_DIR       ?= build/decision_probe
DECISION_RUNS      := --plusargs +test=workload --plusargs '+test=random +seed=1'
DECISION_PLUSARGS  ?=

# FILE LISTS
# The twice-patched top bench of each grade, with the probe bound into its four lanes.
decision_files = $(SIM_MODELS) $(call json_files,$(1),["files"]) $(call json_files,$(1),["bench"]["files"]) \
	tb/fme_decision_probe.sv

DECISION_1200_FILES := $(call decision_files,designs/fme_top_1200.json)
DECISION_1060_FILES := $(call decision_files,designs/fme_top_1060.json)
DECISION_INPUTS     := $(METAL_SRC)/applied $(SIM_MODELS) rtl/grade_1200/fme_grade_pkg.sv tb/fme_decision_probe.sv \
	tb/decision_probe.mk tb/bench.mk

# VERILATOR BUILDS
# The patched files exist only once metal-sources has run, so the builds depend on
# its stamp rather than on the files themselves.
$(DECISION_DIR)/verilator/1200/bench: $(DECISION_INPUTS) designs/fme_top_1200.json
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(DECISION_1200_FILES)

$(DECISION_DIR)/verilator/1060/bench: $(DECISION_INPUTS) designs/fme_top_1060.json
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(DECISION_1060_FILES)

# RUNS
# Every case of the top bench holds good halves and whole jobs, so both runs time
# merged decisions. DECISION_PLUSARGS=+decision_bound=7 must fail on the 1.2 GHz grade,
# and a copy of the cost merge whose picks last two cycles failed the pick count.
.PHONY: bench-decision-1200 bench-decision-1060

bench-decision-1200: $(DECISION_DIR)/verilator/1200/bench metal-cases
	$(PYTHON) tb/run_bench.py --design designs/fme_top_1200.json $(DECISION_RUNS) \
	  --logs $(DECISION_DIR)/verilator/1200/logs -- $< +verilator+seed+1 $(DECISION_PLUSARGS)

bench-decision-1060: $(DECISION_DIR)/verilator/1060/bench metal-cases
	$(PYTHON) tb/run_bench.py --design designs/fme_top_1060.json $(DECISION_RUNS) \
	  --logs $(DECISION_DIR)/verilator/1060/logs -- $< +verilator+seed+1 $(DECISION_PLUSARGS)

endif
