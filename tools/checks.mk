include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../checks.mk

LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

# FLAT TIMING IN THE LAYOUT TOOL
# laypnr takes OpenSTA's commands and reads the flat hierarchy in seconds, where sta
# takes minutes. CHECK_TIMER=sta on make's command line runs the open timer instead.
CHECK_TIMER = $(LAYPNR)

# LAYOUT DEF
# OpenROAD cannot read laypnr's databases, so the open checks read each level's DEF.
CHECK_LANE_DATABASE ?= $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).odb
CHECK_TOP_DATABASE ?= $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb

ifeq ($(CHECK_SOURCE),flow)
$(CHECK_DIR)/fme_lane.def: $(CHECK_LANE_DATABASE) $(CHECK_SCRIPTS)/layout_def.tcl
	@mkdir -p $(@D)
	@CHECK_DATABASE=$< CHECK_DEF=$@ $(LAYPNR) -no_init -exit -threads $(CHECK_THREADS) \
		$(CHECK_SCRIPTS)/layout_def.tcl > $(@D)/fme_lane_def.log 2>&1; \
		$(call check_verdict,,$(@D)/fme_lane_def.log)

$(CHECK_DIR)/fme_top.def $(CHECK_DIR)/fme_lane_abstract.lef &: $(CHECK_TOP_DATABASE) $(CHECK_SCRIPTS)/layout_def.tcl
	@mkdir -p $(@D)
	@CHECK_DATABASE=$< CHECK_DEF=$(@D)/fme_top.def CHECK_BLOCK_LEF=$(@D)/fme_lane_abstract.lef \
		$(LAYPNR) -no_init -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/layout_def.tcl \
		> $(@D)/fme_top_def.log 2>&1; $(call check_verdict,,$(@D)/fme_top_def.log)
endif

# FOUR-STATE RESET
# From an unknown start, after the resets at their minimum length, no control output of
# either level may be unknown. Each level runs as RTL and as its synthesized netlist,
# the top with the lane's netlist linked in.
CHECK_RESET := $(CHECKS_BUILD)/reset_known
CHECK_LANE_SYNTH ?= $(CHECK_LANE_BUILD)/synth/fme_lane.v
CHECK_TOP_SYNTH ?= $(CHECK_TOP_BUILD)/synth/fme_top.v
CHECK_RTL_ROOT ?= $(CHECKS_ROOT)
CHECK_POPPY_FLAGS := --seed 1 --threads 1 --build-threads $(CHECK_THREADS) --timescale 1ns/100fs
CHECK_RESET_RTL_MODELS := $(addprefix $(CHECKS_ROOT)/sim/,fakeram_256x64.sv fakeram7_128x64.sv icg_asap7.sv)
# The netlists take the kit's own sequential models, whose tables give X as the kit
# states it.
CHECK_RESET_CELL_MODELS := $(CHECK_COMBINATIONAL_MODELS) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix $(CHECKS_ROOT)/sim/,fakeram_256x64.sv fakeram7_128x64.sv)
check_rtl = $(addprefix $(CHECK_RTL_ROOT)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_ROOT)/designs/$(1).json))

# $(call reset_run,LEVEL,SOURCE,FILES,EXTRA FLAGS)
reset_run = mkdir -p $(CHECK_RESET)/$(1)_$(2); \
	$(POPPY) sim $(CHECK_POPPY_FLAGS) $(4) --cache $(CHECK_RESET)/$(1)_$(2)/cache --top reset_known_$(1)_tb \
	+source=$(2) $(3) $(CHECK_SCRIPTS)/reset_known_$(1)_tb.sv > $(CHECK_RESET)/$(1)_$(2)/run.log 2>&1

.PHONY: check-reset-known
checks: check-reset-known

check-reset-known:
	@mkdir -p $(CHECK_RESET)
	$(call rvt_copy,$(CHECK_LANE_SYNTH),$(CHECK_RESET)/fme_lane_synth.v)
	$(call rvt_copy,$(CHECK_TOP_SYNTH),$(CHECK_RESET)/fme_top_synth.v)
	@echo "four-state reset runs on the RTL in $(CHECK_RTL_ROOT) and on $(CHECK_LANE_SYNTH) and $(CHECK_TOP_SYNTH)"
	-@$(call reset_run,lane,rtl,$(CHECK_RESET_RTL_MODELS) $(call check_rtl,$(CHECK_LANE_DESIGN)))
	-@$(call reset_run,top,rtl,$(CHECK_RESET_RTL_MODELS) $(call check_rtl,$(CHECK_TOP_DESIGN)))
	-@$(call reset_run,lane,netlist,$(CHECK_RESET_CELL_MODELS) $(CHECK_RESET)/fme_lane_synth.v,-nospecify)
	-@$(call reset_run,top,netlist,$(CHECK_RESET_CELL_MODELS) $(CHECK_RESET)/fme_top_synth.v \
		$(CHECK_RESET)/fme_lane_synth.v,-nospecify)
	@$(call check_verdict,reset known|miss,$(foreach run,lane_rtl top_rtl lane_netlist top_netlist,\
		$(CHECK_RESET)/$(run)/run.log))

# GLOBAL ROUTE
# The routes that detailed routing starts from, as the layout flow saved them after its
# repairs at global route. Only laypnr reads its databases, and the routing layers are
# the level's own, so that the capacity is what the flow's router was given.
CHECK_GRT := $(CHECKS_BUILD)/global_route
CHECK_GRT_STAGE ?= 5_1_grt
CHECK_TOP_GRT_DATABASE ?= $(CHECK_TOP_RESULTS)/$(CHECK_GRT_STAGE).odb
check_config = $(shell sed -n 's/^export $(2) *= *//p' $(CHECKS_ROOT)/flow/fme_$(1)/config.mk)

# $(call route_session,LEVEL,DATABASE)
route_session = CHECK_DATABASE=$(2) CHECK_PLATFORM=$(CHECK_PLATFORM) \
	MIN_ROUTING_LAYER=$(call check_config,$(1),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call check_config,$(1),MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call check_config,$(1),MIN_CLK_ROUTING_LAYER) \
	$(LAYPNR) -no_init -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/global_route.tcl > $(CHECK_GRT)/$(1).log 2>&1

.PHONY: check-global-route
checks: check-global-route

check-global-route:
	@mkdir -p $(CHECK_GRT)
	@echo "global route of $(CHECK_LANE_RESULTS)/$(CHECK_GRT_STAGE).odb and $(CHECK_TOP_GRT_DATABASE)"
	-@$(call route_session,lane,$(CHECK_LANE_RESULTS)/$(CHECK_GRT_STAGE).odb)
	-@$(call route_session,top,$(CHECK_TOP_GRT_DATABASE))
	@$(call check_verdict,global route,$(CHECK_GRT)/lane.log $(CHECK_GRT)/top.log)
