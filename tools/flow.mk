FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MK))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4
FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
PYTHON_EXE ?= python3

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

LANE_RTL ?= $(filter-out $(FLOW_ROOT)/rtl/fme_top%.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))
TOP_RTL ?= $(wildcard $(FLOW_ROOT)/rtl/*.sv)

LANE_BUILD := $(FLOW_BUILD)/lane
TOP_BUILD := $(FLOW_BUILD)/top
LANE_RESULTS := $(LANE_BUILD)/results/asap7/fme_lane/base
TOP_RESULTS := $(TOP_BUILD)/results/asap7/fme_top/base

# DFFHQx4 has no scan twin, and the RVT cells are read only for the clock gate.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* *_ASAP7_75t_R

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PLATFORM_DIR=$(FLOW_PLATFORM) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
LANE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(FLOW_ROOT)/flow/fme_lane/config.mk WORK_HOME=$(LANE_BUILD) \
	SYNTH_NETLIST_FILES=$(LANE_BUILD)/synth/fme_lane.v
TOP_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(FLOW_ROOT)/flow/fme_top/config.mk WORK_HOME=$(TOP_BUILD) \
	SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth/fme_top.v LANE_VIEWS=$(LANE_BUILD)/views

# The layout flow copies the netlist afresh at every call, which would redo every stage.
# A new netlist therefore starts the level's layout from an empty folder, and later
# calls hold the copied netlist as it is, so each call restarts from the stage that
# changed.
LANE_KEEP = -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: flow-platform lane-synth lane-gp lane-place lane-views top-synth top-place

# PLATFORM
flow-platform: $(FLOW_PLATFORM)/config.mk
$(FLOW_PLATFORM)/config.mk: $(FLOW_ROOT)/scripts/setup_platform.tcl
	tclsh $< $(FLOW_PLATFORM)
	touch $@

# LANE
lane-synth: $(LANE_BUILD)/synth/fme_lane.v
$(LANE_BUILD)/synth/fme_lane.v: $(LANE_RTL) $(FLOW_ROOT)/flow/constraints/fme_lane_func.sdc \
		$(FLOW_ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/config.mk
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_lane out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(FLOW_ROOT)/flow/constraints/fme_lane_func.sdc \
		"files=$(LANE_RTL)" > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

$(LANE_RESULTS)/1_synth.odb: $(LANE_BUILD)/synth/fme_lane.v
	rm -rf $(LANE_BUILD)/results $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/objects
	$(LANE_LAYOUT) synth

lane-gp: $(LANE_RESULTS)/1_synth.odb
	$(LANE_LAYOUT) $(LANE_KEEP) $(LANE_RESULTS)/3_3_place_gp.odb

lane-place: $(LANE_RESULTS)/1_synth.odb
	$(LANE_LAYOUT) $(LANE_KEEP) place place_repair_timing

# One session a corner for the lane's views, from the stage in LANE_VIEW_STAGE.
LANE_VIEW_STAGE ?= 3_6_place_repair_timing
lane-views: $(foreach corner,slow typical fast,$(LANE_BUILD)/views/fme_lane_$(corner).lib)
$(LANE_BUILD)/views/fme_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(FLOW_ROOT)/flow/scripts/write_views.tcl
	$(LANE_LAYOUT) $(LANE_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_STAGE=$(LANE_VIEW_STAGE) VIEWS_DIR=$(LANE_BUILD)/views > /dev/null

# TOP
# The lane is a black box with its placed views.
top-synth: $(TOP_BUILD)/synth/fme_top.v
$(TOP_BUILD)/synth/fme_top.v: $(TOP_RTL) $(FLOW_ROOT)/flow/constraints/fme_top_func.sdc \
		$(FLOW_ROOT)/tools/synth.tcl $(LANE_BUILD)/views/fme_lane_slow.lib
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_top out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(FLOW_ROOT)/flow/constraints/fme_top_func.sdc "files=$(TOP_RTL)" \
		blocks=fme_lane block_libs=$(LANE_BUILD)/views/fme_lane_slow.lib \
		block_lefs=$(LANE_BUILD)/views/fme_lane.lef > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/fme_top.v
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	$(TOP_LAYOUT) synth

top-place: $(TOP_RESULTS)/1_synth.odb
	$(TOP_LAYOUT) $(TOP_KEEP) place place_repair_timing

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. Scan is held off and the
# scan outputs are taken off both designs.
LANE_EQ_STAGE ?= 3_place
LANE_EQ := $(realpath $(FLOW_BUILD))/lane/eqcheck
FLOW_SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(realpath $(FLOW_PLATFORM))/lib/NLDM/asap7sc7p5t_$(group))) \
	$(realpath $(FLOW_PLATFORM))/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FLOW_MACRO_LIBS = $(realpath $(FLOW_PLATFORM))/lib/NLDM/fakeram_256x64.lib $(realpath $(FLOW_PLATFORM))/lib/NLDM/fakeram7_128x64.lib
comma := ,

# The netlist's stage is brought up to date first, so that it and the reference come
# from the same RTL.
.PHONY: lane-eqcheck
lane-eqcheck: $(LANE_RESULTS)/1_synth.odb
	$(LANE_LAYOUT) $(LANE_KEEP) $(LANE_RESULTS)/$(LANE_EQ_STAGE).odb
	rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	$(GATESYN) ref --top fme_lane $(foreach lib,$(FLOW_SLOW_LIBS),--lib $(lib)) \
		$(foreach lib,$(FLOW_MACRO_LIBS),--lib $(lib)) --remove-port scan_out -o $(LANE_EQ)/in/reference.v \
		--findings $(LANE_EQ)/in/reference.findings $(LANE_RTL) > $(LANE_EQ)/reference.log 2>&1
	$(LANE_LAYOUT) $(LANE_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=eqcheck_netlist \
		NETLIST_STAGE=$(LANE_EQ_STAGE) NETLIST_FILE=$(LANE_EQ)/in/placed.v "NETLIST_DROP_PORTS=scan_out*" > /dev/null
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQ)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'fme_lane'" \
		"verilog_design2_top: 'fme_lane'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(FLOW_SLOW_LIBS) $(FLOW_MACRO_LIBS)))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['core_clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: 900" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(LANE_EQ)/job.yaml
	cd $(LANE_EQ) && $(EQCHECK) --config job.yaml

# CHECKS
# The gate on the placed design (unconstrained endpoints, constraints that match
# nothing, illegal macros, unconnected supplies), then the floorplan and scan targets.
LANE_CHECK_STAGE ?= 3_place
TOP_CHECK_STAGE ?= 3_6_place_repair_timing

.PHONY: lane-check top-check lane-def top-def flow-ci
lane-check:
	$(LANE_LAYOUT) $(LANE_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_STAGE=$(LANE_CHECK_STAGE) > $(LANE_BUILD)/check_placed.log 2>&1; status=$$?; \
		grep -E "^(FAIL|placed design check)" $(LANE_BUILD)/check_placed.log; exit $$status
	$(LANE_LAYOUT) $(LANE_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_STAGE=$(LANE_CHECK_STAGE) > $(LANE_BUILD)/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(FAIL|note|floorplan and scan)" $(LANE_BUILD)/check_floorplan.log; exit $$status

top-check:
	$(TOP_LAYOUT) $(TOP_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_STAGE=$(TOP_CHECK_STAGE) > $(TOP_BUILD)/check_placed.log 2>&1; status=$$?; \
		grep -E "^(FAIL|placed design check)" $(TOP_BUILD)/check_placed.log; exit $$status
	$(TOP_LAYOUT) $(TOP_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_STAGE=$(TOP_CHECK_STAGE) > $(TOP_BUILD)/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(FAIL|note|floorplan and scan)" $(TOP_BUILD)/check_floorplan.log; exit $$status

# DEF of a placed stage, for the early sign-off run.
lane-def:
	ODB_FILE=$(LANE_RESULTS)/$(LANE_CHECK_STAGE).odb DEF_FILE=$(LANE_RESULTS)/$(LANE_CHECK_STAGE).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
top-def:
	ODB_FILE=$(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb DEF_FILE=$(TOP_RESULTS)/$(TOP_CHECK_STAGE).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > /dev/null

# The lane from a clean build through placement, its checks and the equivalence
# check of the placed netlist, as CI runs them.
flow-ci:
	rm -rf $(LANE_BUILD)
	$(MAKE) -f $(FLOW_MK) lane-synth
	$(MAKE) -f $(FLOW_MK) $(LANE_RESULTS)/1_synth.odb
	$(LANE_LAYOUT) $(LANE_KEEP) place
	$(MAKE) -f $(FLOW_MK) lane-check lane-def LANE_CHECK_STAGE=3_place
	$(MAKE) -f $(FLOW_MK) lane-eqcheck LANE_EQ_STAGE=3_place

# WITHDRAWN MACRO
# No netlist, LEF or GDS that the flow reads or writes may name the 256x128 SRAM.
.PHONY: check-withdrawn
check-withdrawn: $(FLOW_PLATFORM)/config.mk
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_no_256x128.py $(FLOW_PLATFORM)/lef $(FLOW_PLATFORM)/gds \
		$(wildcard $(LANE_BUILD)/synth/*.v $(TOP_BUILD)/synth/*.v $(LANE_BUILD)/views/*.lef \
		$(LANE_RESULTS)/*.def $(TOP_RESULTS)/*.def $(LANE_RESULTS)/*.gds $(TOP_RESULTS)/*.gds)
