ifndef FABRIC_RACE_MK
FABRIC_RACE_MK := 1

include tb/bench.mk
include eco.mk

FABRIC_RACE_DIR         ?= build/fabric_race
FABRIC_RACE_1060_DESIGN ?= designs/fme_top_1060.json
FABRIC_RACE_1200_DESIGN := designs/fme_top_1200.json
FABRIC_RACE_PLUSARGS    ?=
FABRIC_RACE_RUNS        := --plusargs +test=fabric_race --plusargs '+test=fabric_race +late_sync'

# FILE LISTS
# The design files name the twice-patched sources in build/metal/src. The race builds
# take them from the folder given, so that the control can build from a copy.
fabric_race_files = $(SIM_MODELS) $(patsubst build/metal/src/%,$(2)/%,$(call json_files,$(1),["files"]) \
	$(call json_files,$(1),["bench"]["files"])) tb/fme_late_sync.sv

FABRIC_RACE_1060_FILES := $(call fabric_race_files,$(FABRIC_RACE_1060_DESIGN),$(METAL_SRC))
FABRIC_RACE_1200_FILES := $(call fabric_race_files,$(FABRIC_RACE_1200_DESIGN),$(METAL_SRC))
FABRIC_RACE_INPUTS     := $(SIM_MODELS) rtl/grade_1200/fme_grade_pkg.sv tb/fme_late_sync.sv tb/fabric_race.mk tb/bench.mk

# VERILATOR BUILDS
# The patched bench exists only once metal-sources has run, so the builds depend on its
# stamp rather than on the file itself.
$(FABRIC_RACE_DIR)/verilator/1060/bench: $(METAL_SRC)/applied $(FABRIC_RACE_INPUTS) $(FABRIC_RACE_1060_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(FABRIC_RACE_1060_FILES)

$(FABRIC_RACE_DIR)/verilator/1200/bench: $(METAL_SRC)/applied $(FABRIC_RACE_INPUTS) $(FABRIC_RACE_1200_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench $(FABRIC_RACE_1200_FILES)

# RUNS
# Each grade runs the test as the simulation resolves the fabric reset's synchronizer,
# and again with +late_sync, where its first stage takes the reset one core edge late.
# FABRIC_RACE_PLUSARGS=+race_step_ps=250 must fail on the offsets' coverage.
.PHONY: bench-fabric-race bench-fabric-race-1060 bench-fabric-race-1200

# Both grades run, one after the other, even when the first fails. Each build takes four
# threads.
bench-fabric-race:
	$(MAKE) -k -j1 bench-fabric-race-1060 bench-fabric-race-1200

bench-fabric-race-1060: $(FABRIC_RACE_DIR)/verilator/1060/bench metal-cases
	$(PYTHON) tb/run_bench.py --design $(FABRIC_RACE_1060_DESIGN) $(FABRIC_RACE_RUNS) \
	  --logs $(FABRIC_RACE_DIR)/verilator/1060/logs -- $< +verilator+seed+1 $(FABRIC_RACE_PLUSARGS)

bench-fabric-race-1200: $(FABRIC_RACE_DIR)/verilator/1200/bench metal-cases
	$(PYTHON) tb/run_bench.py --design $(FABRIC_RACE_1200_DESIGN) $(FABRIC_RACE_RUNS) \
	  --logs $(FABRIC_RACE_DIR)/verilator/1200/logs -- $< +verilator+seed+1 $(FABRIC_RACE_PLUSARGS)

# CONTROL
# A window writer that offers a complete window one core edge after its last beat
# passes the plain runs. With the late first stage a good job can then pop a beat that
# the reset cleared and end with code 5, so both grades' late runs must fail on the
# test's own error lines. A failed build fails the target.
FABRIC_RACE_CONTROL := $(FABRIC_RACE_DIR)/control
FABRIC_RACE_FAULT   := tests/cases/faults/fabric_race/offer_one_edge.patch

.PHONY: bench-fabric-race-control

$(FABRIC_RACE_CONTROL)/src/applied: $(METAL_SRC)/applied $(FABRIC_RACE_FAULT)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(@D)/
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(FABRIC_RACE_FAULT)
	touch $@

$(FABRIC_RACE_CONTROL)/verilator/%/bench: $(FABRIC_RACE_CONTROL)/src/applied $(FABRIC_RACE_INPUTS) designs/fme_top_%.json
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module fme_top_tb -o bench \
	  $(call fabric_race_files,designs/fme_top_$*.json,$(FABRIC_RACE_CONTROL)/src)

define fabric_race_control_run
	rm -rf $(FABRIC_RACE_CONTROL)/verilator/$(1)/logs
	if $(PYTHON) tb/run_bench.py --design designs/fme_top_$(1).json --plusargs '+test=fabric_race +late_sync' \
	  --logs $(FABRIC_RACE_CONTROL)/verilator/$(1)/logs -- $(FABRIC_RACE_CONTROL)/verilator/$(1)/bench \
	  +verilator+seed+1 $(FABRIC_RACE_PLUSARGS); then \
	  echo "control: the $(1) top passed with the window offered after one edge"; exit 1; fi
	grep -h ', error (' $(FABRIC_RACE_CONTROL)/verilator/$(1)/logs/test=fabric_race,late_sync.log || true
	grep -h '^ERROR.*fabric race, .* resets ended with neither' $(FABRIC_RACE_CONTROL)/verilator/$(1)/logs/test=fabric_race,late_sync.log

endef

bench-fabric-race-control: $(FABRIC_RACE_CONTROL)/verilator/1060/bench $(FABRIC_RACE_CONTROL)/verilator/1200/bench metal-cases
	$(call fabric_race_control_run,1060)
	$(call fabric_race_control_run,1200)

endif
