ifndef CHECKS_MK
CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(CHECKS_MK)))
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_SCRIPTS ?= $(CHECKS_ROOT)/scripts/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(CHECKS_ROOT)/build/flow/platform/asap7
CHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SDC_DIR ?= $(CHECKS_ROOT)/flow/constraints

PYTHON ?= python3
OPENROAD ?= openroad
VERILATOR ?= verilator
CHECK_TIMER ?= sta

.PHONY: checks check-flat-timing check-insertion-delay check-scan-shift check-scan-shift-lane check-scan-shift-top \
	check-slvt check-utilization check-channel

checks: check-flat-timing check-insertion-delay check-scan-shift check-slvt check-utilization check-channel

# INPUTS
# CHECK_SOURCE = flow reads the stage CHECK_STAGE of the layout flow. Its DEF is written
# here, and so are its netlists and parasitics: the flow's extracted ones where the
# stage has them, else estimated from placement. CHECK_SOURCE = signoff reads the final
# netlists, DEFs and extracted parasitics that the sign-off run wrote.
CHECK_SOURCE ?= flow
CHECK_STAGE ?= 6_final
CHECK_FLOW_BUILD ?= $(CHECKS_ROOT)/build/flow
CHECK_LANE_BUILD ?= $(CHECK_FLOW_BUILD)/lane
CHECK_TOP_BUILD ?= $(CHECK_FLOW_BUILD)/top
CHECK_LANE_RESULTS ?= $(CHECK_LANE_BUILD)/results/asap7/fme_lane/base
CHECK_TOP_RESULTS ?= $(CHECK_TOP_BUILD)/results/asap7/fme_top/base
CHECK_LANE_LIB ?= $(CHECK_LANE_BUILD)/views/fme_lane_slow.lib
CHECK_SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/signoff
CHECK_SPEF_CORNERS ?= slow=SS fast=FF

# CHECK_TOP_SIGNOFF names the sign-off run of the top and CHECK_LANE_SIGNOFF that of the
# lane, fme_top_1200 and fme_lane_1200 for the 1.2 GHz grade. The 1.06 GHz top's design
# file is fme_top_1060, since fme_top describes release 1.0's RTL for its own benches.
CHECK_TOP_SIGNOFF ?= fme_top
CHECK_TOP_DESIGN ?= $(if $(filter fme_top,$(CHECK_TOP_SIGNOFF)),fme_top_1060,$(CHECK_TOP_SIGNOFF))
CHECK_LANE_SIGNOFF ?= fme_lane
CHECK_LANE_DESIGN ?= $(CHECK_LANE_SIGNOFF)

ifeq ($(CHECK_SOURCE),signoff)
CHECK_DIR := $(CHECKS_BUILD)/signoff
CHECK_LANE_LEF ?= $(CHECK_LANE_BUILD)/views/fme_lane.lef
CHECK_LANE_DEF ?= $(CHECK_SIGNOFF_OUT)/$(CHECK_LANE_SIGNOFF)/layout/final.def
CHECK_TOP_DEF ?= $(CHECK_SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/layout/final.def
CHECK_LANE_NETLIST ?= $(CHECK_SIGNOFF_OUT)/$(CHECK_LANE_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/layout/final.v
check_run = $(if $(filter fme_top,$(1)),$(CHECK_TOP_SIGNOFF),$(CHECK_LANE_SIGNOFF))
check_spef = $(CHECK_SIGNOFF_OUT)/$(call check_run,$(1))/parasitics/$(patsubst $(2)=%,%,$(filter $(2)=%,$(CHECK_SPEF_CORNERS))).spef
CHECK_CLOCK_TREE ?= 1
CHECK_ORIGIN := final netlists and extracted parasitics of the sign-off run
CHECK_NETLIST_ORIGIN := final netlists of the sign-off run
else ifeq ($(CHECK_SOURCE),flow)
CHECK_DIR := $(CHECKS_BUILD)/$(CHECK_STAGE)
CHECK_LANE_LEF ?= $(CHECK_DIR)/fme_lane_abstract.lef
CHECK_LANE_DEF ?= $(CHECK_DIR)/fme_lane.def
CHECK_TOP_DEF ?= $(CHECK_DIR)/fme_top.def
CHECK_LANE_NETLIST ?= $(CHECK_DIR)/fme_lane.v
CHECK_TOP_NETLIST ?= $(CHECK_DIR)/fme_top.v
check_spef = $(CHECK_DIR)/$(1).spef
CHECK_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),0,1)
CHECK_PARASITICS ?= $(if $(wildcard $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).spef),extracted,estimated)
CHECK_ORIGIN := $(CHECK_STAGE) netlists with $(CHECK_PARASITICS) parasitics
CHECK_NETLIST_ORIGIN := $(CHECK_STAGE) netlists
else
$(error CHECK_SOURCE is flow or signoff, not $(CHECK_SOURCE))
endif

# The verdict of every check is the PASS or FAIL line that its script prints last. A log
# without one, from a session that stopped, is a failure.
check_verdict = $(PYTHON) $(CHECK_SCRIPTS)/verdict.py --figures '$(1)' $(2)

# NETLISTS AND PARASITICS OF A FLOW STAGE
# Copied where the flow extracted them, so that a later flow run cannot change them under
# a check. Otherwise written from the stage's DEF with parasitics estimated from
# placement.
ifeq ($(CHECK_SOURCE)-$(CHECK_PARASITICS),flow-extracted)
$(CHECK_DIR)/fme_lane.v $(CHECK_DIR)/fme_lane.spef &: $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).v \
		$(CHECK_LANE_RESULTS)/$(CHECK_STAGE).spef
	@mkdir -p $(CHECK_DIR)
	cp $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).v $(CHECK_DIR)/fme_lane.v
	cp $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).spef $(CHECK_DIR)/fme_lane.spef

$(CHECK_DIR)/fme_top.v $(CHECK_DIR)/fme_top.spef &: $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).v \
		$(CHECK_TOP_RESULTS)/$(CHECK_STAGE).spef
	@mkdir -p $(CHECK_DIR)
	cp $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).v $(CHECK_DIR)/fme_top.v
	cp $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).spef $(CHECK_DIR)/fme_top.spef
else ifeq ($(CHECK_SOURCE)-$(CHECK_PARASITICS),flow-estimated)
$(CHECK_DIR)/fme_lane.v $(CHECK_DIR)/fme_lane.spef &: $(CHECK_LANE_DEF) $(CHECK_SCRIPTS)/timing_inputs.tcl
	@mkdir -p $(CHECK_DIR)
	@CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_DEF=$(CHECK_LANE_DEF) CHECK_NETLIST=$(CHECK_DIR)/fme_lane.v \
		CHECK_SPEF=$(CHECK_DIR)/fme_lane.spef $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
		$(CHECK_SCRIPTS)/timing_inputs.tcl > $(CHECK_DIR)/fme_lane_inputs.log 2>&1; \
		$(call check_verdict,,$(CHECK_DIR)/fme_lane_inputs.log)

$(CHECK_DIR)/fme_top.v $(CHECK_DIR)/fme_top.spef &: $(CHECK_TOP_DEF) $(CHECK_LANE_LEF) $(CHECK_SCRIPTS)/timing_inputs.tcl
	@mkdir -p $(CHECK_DIR)
	@CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_DEF=$(CHECK_TOP_DEF) CHECK_BLOCK_LEFS=$(CHECK_LANE_LEF) \
		CHECK_BLOCK_LIBS=$(CHECK_LANE_LIB) CHECK_NETLIST=$(CHECK_DIR)/fme_top.v \
		CHECK_SPEF=$(CHECK_DIR)/fme_top.spef $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
		$(CHECK_SCRIPTS)/timing_inputs.tcl > $(CHECK_DIR)/fme_top_inputs.log 2>&1; \
		$(call check_verdict,,$(CHECK_DIR)/fme_top_inputs.log)
endif

CHECK_TIMING_INPUTS := $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(foreach corner,slow fast, \
	$(call check_spef,fme_lane,$(corner)) $(call check_spef,fme_top,$(corner)))

# $(call timing_session,SCRIPT,LEVEL,MODE,CORNER,LOG)
timing_session = CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) \
	CHECK_SDC=$(CHECK_SDC_DIR)/fme_$(2)_$(3).sdc CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	CHECK_TOP_SPEF=$(call check_spef,fme_top,$(4)) CHECK_LANE_SPEF=$(call check_spef,fme_lane,$(4)) \
	CHECK_REPORTS=$(dir $(5)) $(CHECK_TIMER) -no_init -exit -threads $(CHECK_THREADS) \
	$(CHECK_SCRIPTS)/$(1) > $(5) 2>&1

# FLAT TIMING
# The top with the four lanes linked in, in both modes at both corners.
CHECK_FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat/$(mode)_$(corner).log))
check-flat-timing: $(CHECK_TIMING_INPUTS)
	@mkdir -p $(CHECK_DIR)/flat
	@echo "flat timing on the $(CHECK_ORIGIN)"
	-@$(foreach mode,func shift,$(foreach corner,slow fast,\
		$(call timing_session,flat_timing.tcl,top,$(mode),$(corner),$(CHECK_DIR)/flat/$(mode)_$(corner).log);))
	@$(call check_verdict,flat timing|crossing,$(CHECK_FLAT_LOGS))

# INSERTION DELAY
# From the top's clock pin over both levels, and inside the lane from its own pin.
CHECK_INSERTION_LOGS := $(foreach level,top lane,$(foreach corner,slow fast,$(CHECK_DIR)/insertion/$(level)_$(corner).log))
check-insertion-delay: $(CHECK_TIMING_INPUTS)
	@mkdir -p $(CHECK_DIR)/insertion
	@echo "insertion delay on the $(CHECK_ORIGIN)"
	-@$(foreach level,top lane,$(foreach corner,slow fast,\
		$(call timing_session,insertion_delay.tcl,$(level),func,$(corner),$(CHECK_DIR)/insertion/$(level)_$(corner).log);))
	@$(call check_verdict,insertion delay,$(CHECK_INSERTION_LOGS))

# SCAN SHIFT
# Each level's netlist with the kit's models of the combinational cells. Their functions
# do not depend on the threshold voltage and the kit models RVT alone, so a copy of the
# netlist names the RVT cells. The kit's sequential models are tables that Verilator
# updates in its own order, so behind a clock tree a flop took its neighbour's new value
# and every chain read as broken. The scan flops and the reset flop therefore take our
# models with non-blocking updates. The top's build takes about 5 minutes at 4 threads.
CHECK_SCAN := $(CHECK_DIR)/scan
CHECK_COMBINATIONAL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(CHECK_CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
CHECK_SCAN_MODELS := $(CHECK_COMBINATIONAL_MODELS) $(CHECK_CELL_MODELS)/dff.v $(CHECK_SCRIPTS)/scan_cells.v \
	$(addprefix $(CHECKS_ROOT)/sim/,icg_asap7.sv fakeram_256x64.sv fakeram7_128x64.sv)
CHECK_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j $(CHECK_THREADS)
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# A bench is rebuilt when the content of its inputs changes, so that a netlist named on
# make's command line is never left older than the bench built from another.
.PHONY: check-always
$(CHECK_SCAN)/%.inputs: check-always
	@mkdir -p $(@D)
	@sha256sum $(CHECK_SCAN_INPUTS) > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_SCAN)/lane.inputs: CHECK_SCAN_INPUTS = $(CHECK_LANE_NETLIST)
$(CHECK_SCAN)/top.inputs: CHECK_SCAN_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

$(CHECK_SCAN)/lane/bench: $(CHECK_SCAN)/lane.inputs $(CHECK_LANE_NETLIST) $(CHECK_SCRIPTS)/scan_chains.py $(CHECK_SCRIPTS)/scan_shift_checker.sv \
		$(CHECK_SCRIPTS)/scan_shift_lane_tb.sv $(CHECK_SCRIPTS)/scan_cells.v
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --netlist $(CHECK_LANE_NETLIST) --top fme_lane --chains 8 \
		--table $(@D)/scan_chains.svh > $(@D)/chains.log; status=$$?; grep -v '^chain ' $(@D)/chains.log; exit $$status
	$(call rvt_copy,$(CHECK_LANE_NETLIST),$(@D)/fme_lane.v)
	$(VERILATOR) $(CHECK_VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module scan_shift_lane_tb -o ../bench -I$(@D) \
		$(CHECK_SCRIPTS)/scan_shift_checker.sv $(CHECK_SCRIPTS)/scan_shift_lane_tb.sv $(@D)/fme_lane.v \
		$(CHECK_SCAN_MODELS) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(CHECK_SCAN)/top/bench: $(CHECK_SCAN)/top.inputs $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_SCRIPTS)/scan_chains.py \
		$(CHECK_SCRIPTS)/scan_shift_checker.sv $(CHECK_SCRIPTS)/scan_shift_top_tb.sv $(CHECK_SCRIPTS)/scan_cells.v
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --netlist $(CHECK_TOP_NETLIST) --top fme_top --chains 40 \
		--block $(CHECK_LANE_NETLIST) --table $(@D)/scan_chains.svh > $(@D)/chains.log; status=$$?; \
		grep -v '^chain ' $(@D)/chains.log; exit $$status
	$(call rvt_copy,$(CHECK_TOP_NETLIST),$(@D)/fme_top.v)
	$(call rvt_copy,$(CHECK_LANE_NETLIST),$(@D)/fme_lane.v)
	$(VERILATOR) $(CHECK_VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module scan_shift_top_tb -o ../bench -I$(@D) \
		$(CHECK_SCRIPTS)/scan_shift_checker.sv $(CHECK_SCRIPTS)/scan_shift_top_tb.sv \
		$(@D)/fme_top.v $(@D)/fme_lane.v $(CHECK_SCAN_MODELS) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

check-scan-shift: check-scan-shift-lane check-scan-shift-top

check-scan-shift-lane check-scan-shift-top: check-scan-shift-%: $(CHECK_SCAN)/%/bench
	@echo "scan shift on the $(CHECK_NETLIST_ORIGIN)"
	-$(CHECK_SCAN)/$*/bench +verilator+rand+reset+2 +verilator+seed+1 > $(CHECK_SCAN)/$*/shift.log 2>&1
	@$(call check_verdict,scan shift|miss,$(CHECK_SCAN)/$*/shift.log)

# FLOORPLAN FIGURES
# SLVT share, lane utilization and the channels between the lanes, from the layouts.
# $(call floorplan_session,SCRIPT,LOG NAME,FIGURE LINES)
floorplan_session = mkdir -p $(CHECK_DIR)/floorplan; \
	CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_LANE_DEF=$(CHECK_LANE_DEF) CHECK_TOP_DEF=$(CHECK_TOP_DEF) \
	CHECK_LANE_LEF=$(CHECK_LANE_LEF) $(OPENROAD) -no_init -exit -threads 1 $(CHECK_SCRIPTS)/$(1) \
	> $(CHECK_DIR)/floorplan/$(2).log 2>&1; $(call check_verdict,$(3),$(CHECK_DIR)/floorplan/$(2).log)

check-slvt: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF) $(CHECK_LANE_LEF)
	@$(call floorplan_session,slvt_share.tcl,slvt,SLVT share)

check-utilization: $(CHECK_LANE_DEF)
	@$(call floorplan_session,partition_utilization.tcl,utilization,partition utilization)

check-channel: $(CHECK_TOP_DEF) $(CHECK_LANE_LEF)
	@$(call floorplan_session,channel_width.tcl,channel,channel width)

# TIMING MODEL
# The top's Liberty view at SS and FF against flat timing of both levels. The views' own
# configuration, the top's netlist and parasitics with the lane's view, is timed as well
# and must give the model's figures, so that the check counts what the model writer
# counts. CHECK_TOP_MODELS names another folder of models, such as a planted copy.
.PHONY: check-timing-model
checks: check-timing-model

CHECK_TOP_VIEWS ?= $(CHECK_TOP_BUILD)/views
CHECK_LANE_VIEWS ?= $(CHECK_LANE_BUILD)/views
CHECK_TOP_MODELS ?= $(CHECK_TOP_VIEWS)
CHECK_MODEL_TOP_NETLIST ?= $(CHECK_TOP_VIEWS)/fme_top.v
CHECK_MODEL_TOP_SPEF ?= $(CHECK_TOP_VIEWS)/fme_top.spef
CHECK_MODEL_TOLERANCE ?= 5
CHECK_MODEL_SCAN_TOLERANCE ?= 10
CHECK_MODEL := $(CHECK_DIR)/timing_model

# $(call model_session,CORNER)
model_session = CHECK_MODEL_SOURCE=views CHECK_FIGURES=$(CHECK_MODEL)/views_$(1).txt CHECK_CORNER=$(1) \
	CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_SDC=$(CHECK_SDC_DIR)/fme_top_func.sdc \
	CHECK_TOP_NETLIST=$(CHECK_MODEL_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_MODEL_TOP_SPEF) \
	CHECK_LANE_LIB=$(CHECK_LANE_VIEWS)/fme_lane_$(1).lib $(CHECK_TIMER) -no_init -exit -threads $(CHECK_THREADS) \
	$(CHECK_SCRIPTS)/timing_model.tcl > $(CHECK_MODEL)/views_$(1).log 2>&1

# $(call model_compare,CORNER)
model_compare = $(PYTHON) $(CHECK_SCRIPTS)/timing_model.py --corner $(1) --tolerance $(CHECK_MODEL_TOLERANCE) \
	--scan-tolerance $(CHECK_MODEL_SCAN_TOLERANCE) \
	--model $(CHECK_TOP_MODELS)/fme_top_$(1).lib --lane-model $(CHECK_LANE_VIEWS)/fme_lane_$(1).lib \
	--views $(CHECK_MODEL)/views_$(1).txt --flat $(CHECK_MODEL)/flat_$(1).txt > $(CHECK_MODEL)/compare_$(1).log 2>&1

CHECK_MODEL_LOGS := $(foreach corner,slow fast,$(foreach step,views flat compare,$(CHECK_MODEL)/$(step)_$(corner).log))
check-timing-model: $(CHECK_TIMING_INPUTS)
	@rm -rf $(CHECK_MODEL) && mkdir -p $(CHECK_MODEL)
	@echo "timing model $(CHECK_TOP_MODELS)/fme_top_{slow,fast}.lib against flat timing on the $(CHECK_ORIGIN)"
	-@$(foreach corner,slow fast,$(call model_session,$(corner)); \
		CHECK_MODEL_SOURCE=flat CHECK_FIGURES=$(CHECK_MODEL)/flat_$(corner).txt \
		$(call timing_session,timing_model.tcl,top,func,$(corner),$(CHECK_MODEL)/flat_$(corner).log); \
		$(call model_compare,$(corner));)
	@$(call check_verdict,timing model,$(CHECK_MODEL_LOGS))

# LEF ABSTRACTS
# Each level's abstract, as the flow writes it for chip integration, against that level's
# final DEF: size, signal pins, obstructions over the routing and the supply pins.
CHECK_LANE_VIEW_LEF ?= $(CHECK_LANE_BUILD)/views/fme_lane.lef
CHECK_TOP_VIEW_LEF ?= $(CHECK_TOP_BUILD)/views/fme_top.lef
CHECK_TECH_LEF ?= $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_ABSTRACTS := $(CHECK_DIR)/lef_abstract
check_level_def = $(if $(filter fme_lane,$(1)),$(CHECK_LANE_DEF),$(CHECK_TOP_DEF))

# $(call abstract_session,LEVEL,LEF,LOG)
abstract_session = $(PYTHON) $(CHECK_SCRIPTS)/lef_abstract.py --level $(1) --lef $(2) \
	--def $(call check_level_def,$(1)) --tech-lef $(CHECK_TECH_LEF) > $(3) 2>&1

.PHONY: check-lef-abstract check-lef-abstract-planted
checks: check-lef-abstract

check-lef-abstract: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_ABSTRACTS)
	@echo "LEF abstracts $(CHECK_LANE_VIEW_LEF) and $(CHECK_TOP_VIEW_LEF) against $(CHECK_LANE_DEF) and $(CHECK_TOP_DEF)"
	-@$(call abstract_session,fme_lane,$(CHECK_LANE_VIEW_LEF),$(CHECK_ABSTRACTS)/fme_lane.log)
	-@$(call abstract_session,fme_top,$(CHECK_TOP_VIEW_LEF),$(CHECK_ABSTRACTS)/fme_top.log)
	@$(call check_verdict,LEF abstract,$(CHECK_ABSTRACTS)/fme_lane.log $(CHECK_ABSTRACTS)/fme_top.log)

# Copies of both abstracts with one fault each. Every copy must fail the check, so the
# target fails on a copy that passes. Run it on a pair of layouts whose abstracts pass.
CHECK_PLANTED := $(CHECKS_BUILD)/planted/lef_abstract
CHECK_PLANTS := pin_moved obstruction_dropped supply_dropped
check-lef-abstract-planted: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	@rm -rf $(CHECK_PLANTED) && mkdir -p $(CHECK_PLANTED)
	@$(PYTHON) $(CHECK_SCRIPTS)/planted_lef.py --lef $(CHECK_LANE_VIEW_LEF) --tech-lef $(CHECK_TECH_LEF) \
		--supply-layer M5 --out $(CHECK_PLANTED)
	@$(PYTHON) $(CHECK_SCRIPTS)/planted_lef.py --lef $(CHECK_TOP_VIEW_LEF) --tech-lef $(CHECK_TECH_LEF) \
		--supply-layer M8 --out $(CHECK_PLANTED)
	@passed=0; $(foreach level,fme_lane fme_top,$(foreach plant,$(CHECK_PLANTS),\
		$(call abstract_session,$(level),$(CHECK_PLANTED)/$(level)_$(plant).lef,$(CHECK_PLANTED)/$(level)_$(plant).log); \
		echo "planted $(level) $(plant):"; grep -h '^miss:\|^PASS\|^FAIL' $(CHECK_PLANTED)/$(level)_$(plant).log; \
		tail -n 1 $(CHECK_PLANTED)/$(level)_$(plant).log | grep -q '^FAIL' || passed=$$((passed + 1));)) \
	if [ $$passed -eq 0 ]; then echo "PASS LEF abstract planted: every copy fails"; \
	else echo "FAIL LEF abstract planted: $$passed copies pass"; exit 1; fi

# DROP-IN ABSTRACTS
# One grade's abstracts against the other's: size, pin names, directions, layers and pin
# shapes, supply pins included, so that the chip's floorplan takes either grade. The
# obstructions follow each grade's own routing and are not compared.
CHECK_DROPIN := $(CHECKS_BUILD)/lef_dropin
CHECK_DROPIN_LANE_REFERENCE ?= $(CHECK_LANE_VIEW_LEF)
CHECK_DROPIN_TOP_REFERENCE ?= $(CHECK_TOP_VIEW_LEF)

# $(call dropin_session,LEVEL,LEF,REFERENCE,LOG)
dropin_session = $(PYTHON) $(CHECK_SCRIPTS)/lef_dropin.py --lef $(2) --reference $(3) --macro $(1) > $(4) 2>&1

.PHONY: check-lef-dropin check-lef-dropin-planted
check-lef-dropin:
	@mkdir -p $(CHECK_DROPIN)
	@echo "abstracts $(CHECK_LANE_VIEW_LEF) and $(CHECK_TOP_VIEW_LEF) against $(CHECK_DROPIN_LANE_REFERENCE) and $(CHECK_DROPIN_TOP_REFERENCE)"
	-@$(call dropin_session,fme_lane,$(CHECK_LANE_VIEW_LEF),$(CHECK_DROPIN_LANE_REFERENCE),$(CHECK_DROPIN)/fme_lane.log)
	-@$(call dropin_session,fme_top,$(CHECK_TOP_VIEW_LEF),$(CHECK_DROPIN_TOP_REFERENCE),$(CHECK_DROPIN)/fme_top.log)
	@$(call check_verdict,LEF drop-in,$(CHECK_DROPIN)/fme_lane.log $(CHECK_DROPIN)/fme_top.log)

# Copies of both references with one pin moved by a track and one pin renamed. Every copy
# must fail the comparison.
CHECK_DROPIN_PLANTED := $(CHECKS_BUILD)/planted/lef_dropin
CHECK_DROPIN_PAIRS := fme_lane:$(CHECK_DROPIN_LANE_REFERENCE) fme_top:$(CHECK_DROPIN_TOP_REFERENCE)
dropin_level = $(word 1,$(subst :, ,$(1)))
dropin_reference = $(word 2,$(subst :, ,$(1)))
check-lef-dropin-planted:
	@rm -rf $(CHECK_DROPIN_PLANTED) && mkdir -p $(CHECK_DROPIN_PLANTED)
	@$(PYTHON) $(CHECK_SCRIPTS)/planted_lef.py --lef $(CHECK_DROPIN_LANE_REFERENCE) --tech-lef $(CHECK_TECH_LEF) \
		--supply-layer M5 --out $(CHECK_DROPIN_PLANTED)
	@$(PYTHON) $(CHECK_SCRIPTS)/planted_lef.py --lef $(CHECK_DROPIN_TOP_REFERENCE) --tech-lef $(CHECK_TECH_LEF) \
		--supply-layer M8 --out $(CHECK_DROPIN_PLANTED)
	@passed=0; $(foreach pair,$(CHECK_DROPIN_PAIRS),$(foreach plant,pin_moved pin_renamed,\
		$(call dropin_session,$(call dropin_level,$(pair)),$(CHECK_DROPIN_PLANTED)/$(call dropin_level,$(pair))_$(plant).lef,$(call dropin_reference,$(pair)),$(CHECK_DROPIN_PLANTED)/$(call dropin_level,$(pair))_$(plant).log); \
		echo "planted $(call dropin_level,$(pair)) $(plant):"; \
		grep -h '^miss:\|^PASS\|^FAIL' $(CHECK_DROPIN_PLANTED)/$(call dropin_level,$(pair))_$(plant).log; \
		tail -n 1 $(CHECK_DROPIN_PLANTED)/$(call dropin_level,$(pair))_$(plant).log | grep -q '^FAIL' || passed=$$((passed + 1));)) \
	if [ $$passed -eq 0 ]; then echo "PASS LEF drop-in planted: every copy fails"; \
	else echo "FAIL LEF drop-in planted: $$passed copies pass"; exit 1; fi

# MASKS
# The layer/datatype pairs on which two streams of the top differ, against the layers
# that a metal-only change may alter. Layer names are read from the kit's technology
# file at run time.
.PHONY: check-masks

MASKS_BEFORE ?= $(CHECK_FLOW_BUILD)/top/results/asap7/fme_top/eco/6_final.gds
MASKS_AFTER ?= $(CHECK_FLOW_BUILD)/top/results/asap7/fme_top/metal/6_final.gds
MASKS_ALLOW ?= V1 M2 V2 M3 V3 M4
MASKS_PLATFORM ?= $(CHECK_PLATFORM)
MASKS_LAYER_MAP ?= $(MASKS_PLATFORM)/KLayout/asap7.lyt
MASKS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

check-masks:
	@mkdir -p $(CHECKS_BUILD)
	@echo "masks of $(MASKS_AFTER) against $(MASKS_BEFORE)"
	-@$(MASKS_PYTHON) $(CHECKS_ROOT)/scripts/gds_layer_diff.py --before $(MASKS_BEFORE) --after $(MASKS_AFTER) \
		--allow $(MASKS_ALLOW) --layer-map $(MASKS_LAYER_MAP) --out $(CHECKS_BUILD)/masks.csv \
		--threads $(CHECK_THREADS) > $(CHECKS_BUILD)/masks.log 2>&1
	@$(call check_verdict,masks|differs,$(CHECKS_BUILD)/masks.log)
endif
