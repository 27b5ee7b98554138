FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MK))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
PYTHON_EXE ?= python3

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# SPEED GRADE
# GRADE = 1200 builds the 1.2 GHz grade in folders of its own, from its design files,
# with constraints that set the grade's period and port budgets ahead of the common
# ones. The top of either grade is synthesized from the twice-patched RTL of release
# 1.3's sources with the grade's package, as its design file lists them.
GRADE ?= 1060
ifeq ($(GRADE),1060)
GRADE_SUFFIX :=
FLOW_SDC_DIR := $(FLOW_ROOT)/flow/constraints
else ifeq ($(GRADE),1200)
GRADE_SUFFIX := _1200
FLOW_SDC_DIR := $(FLOW_BUILD)/constraints_1200
else
$(error GRADE is 1060 or 1200, not $(GRADE))
endif
design_files = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/$(1).json'))['files']))"))
LANE_SDC := $(FLOW_SDC_DIR)/fme_lane_func.sdc
TOP_SDC := $(FLOW_SDC_DIR)/fme_top_func.sdc

# The lane's sources are those of its design file, so that a change to the top's RTL
# leaves the lane as it is. The names are the flow's own, since the benches' make
# include has a LANE_RTL and a TOP_RTL of its own.
FLOW_LANE_RTL ?= $(call design_files,fme_lane$(GRADE_SUFFIX))
FLOW_TOP_RTL ?= $(call design_files,fme_top_$(GRADE))

LANE_BUILD := $(FLOW_BUILD)/lane$(GRADE_SUFFIX)
TOP_BUILD := $(FLOW_BUILD)/top$(GRADE_SUFFIX)
LANE_RESULTS := $(LANE_BUILD)/results/asap7/fme_lane/base
TOP_RESULTS := $(TOP_BUILD)/results/asap7/fme_top/base

# DFFHQx4 has no scan twin, and the RVT cells are read only for the clock gate.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* *_ASAP7_75t_R

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PLATFORM_DIR=$(FLOW_PLATFORM) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
LANE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(FLOW_ROOT)/flow/fme_lane/config.mk WORK_HOME=$(LANE_BUILD) \
	SYNTH_NETLIST_FILES=$(LANE_BUILD)/synth/fme_lane.v $(if $(GRADE_SUFFIX),SDC_FILE=$(LANE_SDC))
TOP_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(FLOW_ROOT)/flow/fme_top/config.mk WORK_HOME=$(TOP_BUILD) \
	SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth/fme_top.v LANE_VIEWS=$(LANE_BUILD)/views LANE_RESULTS=$(LANE_RESULTS) \
	$(if $(GRADE_SUFFIX),SDC_FILE=$(TOP_SDC))

# The layout flow copies the netlist afresh at every call, which would redo every stage.
# A new netlist therefore starts the level's layout from an empty folder, and later
# calls hold the copied netlist as it is, so each call restarts from the stage that
# changed.
LANE_KEEP = -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: flow-platform lane-synth lane-gp lane-place lane-cts lane-grt lane-route lane-final lane-views \
	top-synth top-place top-cts top-grt top-route top-final

# PLATFORM
flow-platform: $(FLOW_PLATFORM)/config.mk
$(FLOW_PLATFORM)/config.mk: $(FLOW_ROOT)/scripts/setup_platform.tcl
	tclsh $< $(FLOW_PLATFORM)
	touch $@

# GRADE CONSTRAINTS
# The 1.2 GHz grade's functional constraints are its grade file followed by the common
# file, and its shift constraints are the common ones. Both are written anew only when
# their content changes.
ifeq ($(GRADE),1200)
$(FLOW_SDC_DIR)/%_func.sdc: flow-always
	mkdir -p $(@D)
	cat $(FLOW_ROOT)/flow/constraints/grade_1200.sdc $(FLOW_ROOT)/flow/constraints/$*_func.sdc > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_SDC_DIR)/%_shift.sdc: flow-always
	mkdir -p $(@D)
	cp $(FLOW_ROOT)/flow/constraints/$*_shift.sdc $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: grade-constraints
grade-constraints: $(foreach level,lane top,$(foreach mode,func shift,$(FLOW_SDC_DIR)/fme_$(level)_$(mode).sdc))
$(LANE_BUILD)/synth.inputs $(TOP_BUILD)/synth.inputs: grade-constraints
endif

# CONTENT STAMPS
# Synthesis is redone when the content of its inputs changes, not their dates. Each
# stamp holds the inputs' checksums and is rewritten only when one of them differs.
.PHONY: flow-always
$(FLOW_BUILD)/%.inputs: flow-always
	mkdir -p $(dir $@)
	sha256sum $(STAMP_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_BUILD)/synth.inputs: STAMP_FILES = $(FLOW_LANE_RTL) $(LANE_SDC) $(FLOW_ROOT)/tools/synth.tcl
$(TOP_BUILD)/synth.inputs: STAMP_FILES = $(FLOW_TOP_RTL) $(TOP_SDC) \
	$(FLOW_ROOT)/tools/synth.tcl $(LANE_BUILD)/views/fme_lane_slow.lib $(LANE_BUILD)/views/fme_lane.lef

# LANE
lane-synth: $(LANE_BUILD)/synth/fme_lane.v
$(LANE_BUILD)/synth/fme_lane.v: $(LANE_BUILD)/synth.inputs $(FLOW_PLATFORM)/config.mk
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_lane out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(LANE_SDC) \
		"files=$(FLOW_LANE_RTL)" > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

$(LANE_RESULTS)/1_synth.odb: $(LANE_BUILD)/synth/fme_lane.v
	rm -rf $(LANE_BUILD)/results $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/objects
	$(LANE_LAYOUT) synth

lane-gp: $(LANE_RESULTS)/1_synth.odb
	$(LANE_LAYOUT) $(LANE_KEEP) $(LANE_RESULTS)/3_3_place_gp.odb

LANE_PLACE_INPUTS = $(FLOW_ROOT)/flow/fme_lane/config.mk \
	$(foreach hook,outline pins macros pdn pre_resize,$(FLOW_ROOT)/flow/fme_lane/$(hook).tcl) \
	$(foreach hook,macro_util scan_swap spare_cells scan_stitch port_buffers release_density dont_use,$(FLOW_ROOT)/flow/scripts/$(hook).tcl)
$(LANE_BUILD)/place.inputs: STAMP_FILES = $(LANE_PLACE_INPUTS)

lane-place: $(LANE_RESULTS)/1_synth.odb $(LANE_BUILD)/place.inputs
	if [ $(LANE_BUILD)/place.inputs -nt $(LANE_RESULTS)/2_1_floorplan.odb ]; then rm -f $(LANE_RESULTS)/2_1_floorplan.odb; fi
	$(LANE_LAYOUT) $(LANE_KEEP) place place_repair_timing

# The tree step reads 3_place.odb, which the flow copies from detailed placement. The
# placement repair's result takes its place, with its own date, so that the tree is
# rebuilt only when the repair changed. The layout flow does not follow its hooks and
# settings, so a stage whose stamp is newer than its database is dropped and redone.
LANE_CTS_INPUTS = $(FLOW_ROOT)/flow/fme_lane/config.mk $(FLOW_ROOT)/flow/fme_lane/layer_rc.tcl \
	$(foreach hook,pre_cts post_cts scan_stitch,$(FLOW_ROOT)/flow/scripts/$(hook).tcl)
$(LANE_BUILD)/cts.inputs: STAMP_FILES = $(LANE_CTS_INPUTS)
$(LANE_BUILD)/route.inputs: STAMP_FILES = $(FLOW_ROOT)/flow/fme_lane/config.mk

lane-cts: lane-place $(LANE_BUILD)/cts.inputs
	cp -p $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	if [ $(LANE_BUILD)/cts.inputs -nt $(LANE_RESULTS)/4_1_cts.odb ]; then rm -f $(LANE_RESULTS)/4_1_cts.odb; fi
	$(LANE_LAYOUT) $(LANE_KEEP) cts

lane-grt: lane-cts $(LANE_BUILD)/route.inputs
	if [ $(LANE_BUILD)/route.inputs -nt $(LANE_RESULTS)/5_1_grt.odb ]; then rm -f $(LANE_RESULTS)/5_1_grt.odb; fi
	$(LANE_LAYOUT) $(LANE_KEEP) $(LANE_RESULTS)/5_1_grt.odb

lane-route: lane-grt
	$(LANE_LAYOUT) $(LANE_KEEP) route

lane-final: lane-route
	$(LANE_LAYOUT) $(LANE_KEEP) finish

# One session a corner for the lane's views, from the stage in LANE_VIEW_STAGE. The
# routed stage, 6_final, gives them on the sign-off run's extraction of that corner,
# with the netlist and SPEF, so they wait for the level's sign-off run.
LANE_VIEW_STAGE ?= 6_final
SIGNOFF_OUT ?= build/signoff
view_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
# $(call view_spef,LEVEL,STAGE,CORNER)
view_spef = $(if $(filter 6_final,$(2)),$(abspath $(SIGNOFF_OUT))/$(1)/parasitics/$(call view_corner,$(3)).spef)
.SECONDEXPANSION:
lane-views: $(foreach corner,slow typical fast,$(LANE_BUILD)/views/fme_lane_$(corner).lib)
$(LANE_BUILD)/views/fme_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(FLOW_ROOT)/flow/scripts/write_views.tcl \
		$$(call view_spef,fme_lane$(GRADE_SUFFIX),$(LANE_VIEW_STAGE),$$*)
	$(LANE_LAYOUT) $(LANE_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_STAGE=$(LANE_VIEW_STAGE) VIEWS_DIR=$(LANE_BUILD)/views \
		VIEW_SPEF=$(call view_spef,fme_lane$(GRADE_SUFFIX),$(LANE_VIEW_STAGE),$*) > /dev/null

# The top's views for chip integration, likewise one corner a session, on the top's
# sign-off extraction.
TOP_VIEW_STAGE ?= 6_final
TOP_TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,\
	$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	$(LANE_BUILD)/views/fme_lane_typical.lib
top-views: $(foreach corner,slow typical fast,$(TOP_BUILD)/views/fme_top_$(corner).lib)
$(TOP_BUILD)/views/fme_top_%.lib: $(TOP_RESULTS)/$(TOP_VIEW_STAGE).odb $(FLOW_ROOT)/flow/scripts/write_views.tcl \
		$$(call view_spef,fme_top$(GRADE_SUFFIX),$(TOP_VIEW_STAGE),$$*)
	$(TOP_LAYOUT) $(TOP_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_STAGE=$(TOP_VIEW_STAGE) VIEWS_DIR=$(TOP_BUILD)/views "TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)" \
		VIEW_SPEF=$(call view_spef,fme_top$(GRADE_SUFFIX),$(TOP_VIEW_STAGE),$*) > /dev/null

# RELEASE 1.1 ECO
# The patched top is synthesized as the release top was, against the lane's views. The
# ECO stage then edits the release top's routed database in the layout variant eco,
# and the flow's final report and GDS merge finish that variant.
ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_RTL = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/fme_top_eco.json'))['files']))"))
ECO_RESULTS := $(TOP_BUILD)/results/asap7/fme_top/eco
ECO_LAYOUT = $(TOP_LAYOUT) FLOW_VARIANT=eco
ECO_LIBERTY = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*) $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram7_128x64.lib $(LANE_BUILD)/views/fme_lane_slow.lib

.PHONY: eco-synth eco-edits eco-layout eco-final eco-views
$(ECO_BUILD)/synth.inputs: STAMP_FILES = $(ECO_RTL) $(FLOW_ROOT)/flow/constraints/fme_top_func.sdc \
	$(FLOW_ROOT)/tools/synth.tcl $(LANE_BUILD)/views/fme_lane_slow.lib $(LANE_BUILD)/views/fme_lane.lef
$(ECO_BUILD)/synth.inputs: flow-always $(ECO_BUILD)/src/applied
	mkdir -p $(dir $@)
	sha256sum $(STAMP_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO_BUILD)/synth/fme_top.v
$(ECO_BUILD)/synth/fme_top.v: $(ECO_BUILD)/synth.inputs $(FLOW_PLATFORM)/config.mk
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_top out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(FLOW_ROOT)/flow/constraints/fme_top_func.sdc "files=$(ECO_RTL)" \
		blocks=fme_lane block_libs=$(LANE_BUILD)/views/fme_lane_slow.lib \
		block_lefs=$(LANE_BUILD)/views/fme_lane.lef > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

eco-edits: $(ECO_BUILD)/edits.txt
$(ECO_BUILD)/edits.txt: $(ECO_BUILD)/synth/fme_top.v $(TOP_RESULTS)/6_final.v $(FLOW_ROOT)/scripts/eco_cones.py
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/eco_cones.py --synth $< --start $(TOP_RESULTS)/6_final.v \
		--liberty $(ECO_LIBERTY) --out $@

# The stage starts from copies of the release top's final database and SDC, and reads
# the top's sign-off extraction for its start figures.
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/edits.txt $(TOP_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco/eco.tcl \
		$(SIGNOFF_OUT)/fme_top/parasitics/SS.spef $(SIGNOFF_OUT)/fme_top/parasitics/FF.spef
	rm -rf $(ECO_RESULTS) $(TOP_BUILD)/logs/asap7/fme_top/eco $(TOP_BUILD)/reports/asap7/fme_top/eco \
		$(TOP_BUILD)/objects/asap7/fme_top/eco
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_LAYOUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco ECO_EDITS=$< \
		ECO_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/fme_top/parasitics/SS.spef \
		ECO_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/fme_top/parasitics/FF.spef > $(ECO_BUILD)/eco.log 2>&1 \
		|| (grep -E "^eco:|Error" $(ECO_BUILD)/eco.log | tail -20; exit 1)
	grep -E "^eco:" $(ECO_BUILD)/eco.log | cut -c1-200
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_LAYOUT) do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 || (tail -20 $(ECO_BUILD)/final.log; exit 1)

# The ECO top's views, one corner a session, on its own sign-off extraction.
ECO_VIEWS := $(TOP_BUILD)/eco_views
eco-views: $(foreach corner,slow typical fast,$(ECO_VIEWS)/fme_top_$(corner).lib)
$(ECO_VIEWS)/fme_top_%.lib: $(ECO_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/scripts/write_views.tcl \
		$$(call view_spef,fme_top_eco,6_final,$$*)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_STAGE=6_final VIEWS_DIR=$(ECO_VIEWS) "TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)" \
		VIEW_SPEF=$(call view_spef,fme_top_eco,6_final,$*) > /dev/null

# RELEASE 1.3 METAL-ONLY CHANGE
# The twice-patched top is synthesized for the sign-off's equivalence check only. The
# change itself is made on the release 1.2 ECO top: its netlist gives the nets that the
# flag joins, a routing session on its DEF routes the nets whose pins change, and those
# routes are spliced into that DEF, which the flow's final report and GDS merge finish
# in the layout variant metal.
METAL_BUILD ?= $(FLOW_ROOT)/build/metal
METAL_RTL = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/fme_top_metal.json'))['files']))"))
METAL_RESULTS := $(TOP_BUILD)/results/asap7/fme_top/metal
METAL_LAYOUT = $(TOP_LAYOUT) FLOW_VARIANT=metal

.PHONY: metal-synth metal-nets metal-layout metal-final metal-views
$(METAL_BUILD)/synth.inputs: STAMP_FILES = $(METAL_RTL) $(FLOW_ROOT)/flow/constraints/fme_top_func.sdc \
	$(FLOW_ROOT)/tools/synth.tcl $(LANE_BUILD)/views/fme_lane_slow.lib $(LANE_BUILD)/views/fme_lane.lef
$(METAL_BUILD)/synth.inputs: flow-always $(METAL_BUILD)/src/applied
	mkdir -p $(dir $@)
	sha256sum $(STAMP_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

metal-synth: $(METAL_BUILD)/synth/fme_top.v
$(METAL_BUILD)/synth/fme_top.v: $(METAL_BUILD)/synth.inputs $(FLOW_PLATFORM)/config.mk
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_top out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(FLOW_ROOT)/flow/constraints/fme_top_func.sdc "files=$(METAL_RTL)" \
		blocks=fme_lane block_libs=$(LANE_BUILD)/views/fme_lane_slow.lib \
		block_lefs=$(LANE_BUILD)/views/fme_lane.lef > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

metal-nets: $(METAL_BUILD)/nets.txt
$(METAL_BUILD)/nets.txt: $(ECO_RESULTS)/6_final.v $(FLOW_ROOT)/flow/eco/metal_nets.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/eco/metal_nets.py --netlist $< --liberty $(ECO_LIBERTY) --out $@

metal-layout: $(METAL_RESULTS)/6_1_fill.odb
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_BUILD)/nets.txt $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_1_fill.sdc \
		$(FLOW_ROOT)/flow/eco/metal.tcl $(FLOW_ROOT)/flow/eco/splice_nets.py $(FLOW_ROOT)/flow/eco/metal_load.tcl
	rm -rf $(METAL_RESULTS) $(TOP_BUILD)/logs/asap7/fme_top/metal $(TOP_BUILD)/reports/asap7/fme_top/metal \
		$(TOP_BUILD)/objects/asap7/fme_top/metal $(METAL_BUILD)/route
	mkdir -p $(METAL_RESULTS) $(METAL_BUILD)/route
	$(METAL_LAYOUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/metal.tcl RUN_LOG_NAME_STEM=metal \
		METAL_START_DEF=$(ECO_RESULTS)/6_final.def METAL_NETS=$< METAL_REPORTS=$(METAL_BUILD)/route \
		METAL_SPLICE=$(METAL_BUILD)/route/splice.txt METAL_ROUTED_DEF=$(METAL_BUILD)/route/routed.def \
		> $(METAL_BUILD)/metal.log 2>&1 || (grep -E "^metal:|Error|ERROR" $(METAL_BUILD)/metal.log | tail -20; exit 1)
	grep -E "^metal:" $(METAL_BUILD)/metal.log | cut -c1-240
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/eco/splice_nets.py --start $(ECO_RESULTS)/6_final.def \
		--routed $(METAL_BUILD)/route/routed.def --splice $(METAL_BUILD)/route/splice.txt --port 'res_data[62]' \
		--out $(METAL_BUILD)/route/spliced.def | tee $(METAL_BUILD)/splice.log
	$(METAL_LAYOUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/metal_load.tcl RUN_LOG_NAME_STEM=metal_load \
		METAL_DEF=$(METAL_BUILD)/route/spliced.def > $(METAL_BUILD)/load.log 2>&1 \
		|| (grep -E "^metal:|Error|ERROR" $(METAL_BUILD)/load.log | tail -20; exit 1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc

metal-final: $(METAL_RESULTS)/6_final.gds
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_LAYOUT) do-6_report do-gds > $(METAL_BUILD)/final.log 2>&1 || (tail -20 $(METAL_BUILD)/final.log; exit 1)

# The changed top's views, one corner a session, on its own sign-off extraction.
METAL_VIEWS := $(TOP_BUILD)/metal_views
metal-views: $(foreach corner,slow typical fast,$(METAL_VIEWS)/fme_top_$(corner).lib)
$(METAL_VIEWS)/fme_top_%.lib: $(METAL_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/scripts/write_views.tcl \
		$$(call view_spef,fme_top_metal,6_final,$$*)
	$(METAL_LAYOUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_STAGE=6_final VIEWS_DIR=$(METAL_VIEWS) "TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)" \
		VIEW_SPEF=$(call view_spef,fme_top_metal,6_final,$*) > /dev/null

# PICTURES
# The routed layout as a PNG, drawn by OpenROAD from the final DEF.
FLOW_TECH_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: top-views lane-image top-image
lane-image:
	IMAGE_LEFS="$(FLOW_TECH_LEFS) $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef" \
	IMAGE_DEF=$(LANE_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_BUILD)/fme_lane_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/layout_image.tcl > $(LANE_BUILD)/image.log 2>&1
top-image:
	IMAGE_LEFS="$(FLOW_TECH_LEFS) $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(LANE_BUILD)/views/fme_lane.lef" \
	IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_BUILD)/fme_top_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1

# TOP
# The lane is a black box with its placed views.
top-synth: $(TOP_BUILD)/synth/fme_top.v
$(TOP_BUILD)/synth/fme_top.v: $(TOP_BUILD)/synth.inputs $(FLOW_PLATFORM)/config.mk
	mkdir -p $(dir $@)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl top=fme_top out=$(dir $@) platform=$(FLOW_PLATFORM) \
		threads=$(FLOW_THREADS) sdc=$(TOP_SDC) "files=$(FLOW_TOP_RTL)" \
		blocks=fme_lane block_libs=$(LANE_BUILD)/views/fme_lane_slow.lib \
		block_lefs=$(LANE_BUILD)/views/fme_lane.lef > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040|^cells|^worst" $(dir $@)synth.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/fme_top.v
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	$(TOP_LAYOUT) synth

TOP_PLACE_INPUTS = $(FLOW_ROOT)/flow/fme_top/config.mk \
	$(foreach hook,outline pins macros pdn layer_rc,$(FLOW_ROOT)/flow/fme_top/$(hook).tcl) \
	$(FLOW_ROOT)/flow/fme_top/pre_repair.tcl \
	$(foreach hook,macro_util scan_swap spare_cells scan_stitch port_buffers dont_use,$(FLOW_ROOT)/flow/scripts/$(hook).tcl)
$(TOP_BUILD)/place.inputs: STAMP_FILES = $(TOP_PLACE_INPUTS)
$(TOP_BUILD)/cts.inputs: STAMP_FILES = $(FLOW_ROOT)/flow/fme_top/config.mk $(FLOW_ROOT)/flow/fme_top/layer_rc.tcl \
	$(foreach hook,pre_cts post_cts scan_stitch,$(FLOW_ROOT)/flow/scripts/$(hook).tcl)
$(TOP_BUILD)/route.inputs: STAMP_FILES = $(FLOW_ROOT)/flow/fme_top/config.mk

top-place: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/place.inputs
	if [ $(TOP_BUILD)/place.inputs -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then rm -f $(TOP_RESULTS)/2_1_floorplan.odb; fi
	$(TOP_LAYOUT) $(TOP_KEEP) place place_repair_timing

top-cts: top-place $(TOP_BUILD)/cts.inputs
	cp -p $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	if [ $(TOP_BUILD)/cts.inputs -nt $(TOP_RESULTS)/4_1_cts.odb ]; then rm -f $(TOP_RESULTS)/4_1_cts.odb; fi
	$(TOP_LAYOUT) $(TOP_KEEP) cts

top-grt: top-cts $(TOP_BUILD)/route.inputs
	if [ $(TOP_BUILD)/route.inputs -nt $(TOP_RESULTS)/5_1_grt.odb ]; then rm -f $(TOP_RESULTS)/5_1_grt.odb; fi
	$(TOP_LAYOUT) $(TOP_KEEP) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_LAYOUT) $(TOP_KEEP) route

top-final: top-route
	$(TOP_LAYOUT) $(TOP_KEEP) finish

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. Scan is held off and the
# scan outputs are taken off both designs.
LANE_EQ_STAGE ?= 3_place
LANE_EQ := $(realpath $(FLOW_BUILD))/lane$(GRADE_SUFFIX)/eqcheck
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
		--findings $(LANE_EQ)/in/reference.findings $(FLOW_LANE_RTL) > $(LANE_EQ)/reference.log 2>&1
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

# RELEASE 1.5 ABSTRACTS
# The drop-in references in tests/cases/dropin are the abstracts of release 1.5's 1.2 GHz
# lane and top, whose pins and outline release 1.5 held equal to its 1.06 GHz grade's.
# They are written from the final databases of a build of commit a6b4a7c, named by
# DROPIN_SOURCE (that checkout's root), made there with make flow-platform metal-cases,
# make GRADE=1200 lane-final, and make GRADE=1200 lane-views top-final
# LANE_VIEW_STAGE=3_place.
DROPIN_SOURCE ?=
DROPIN_CASES := $(FLOW_ROOT)/tests/cases/dropin
.PHONY: dropin-reference
dropin-reference:
	test -n "$(DROPIN_SOURCE)" || (echo "dropin-reference: DROPIN_SOURCE names no build of a6b4a7c"; exit 1)
	test "$$(git -C $(DROPIN_SOURCE) rev-parse --short=7 HEAD)" = a6b4a7c \
		|| (echo "dropin-reference: $(DROPIN_SOURCE) is not at a6b4a7c"; exit 1)
	mkdir -p $(DROPIN_CASES)
	$(foreach level,lane top,ABSTRACT_DB=$(DROPIN_SOURCE)/build/flow/$(level)_1200/results/asap7/fme_$(level)/base/6_final.odb \
		ABSTRACT_LEF=$(DROPIN_CASES)/fme_$(level).lef.written $(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
		&& grep -v '^# generated-by' $(DROPIN_CASES)/fme_$(level).lef.written > $(DROPIN_CASES)/fme_$(level).lef \
		&& rm $(DROPIN_CASES)/fme_$(level).lef.written &&) true

# WITHDRAWN MACRO
# No netlist, LEF or GDS that the flow reads or writes may name the 256x128 SRAM.
.PHONY: check-withdrawn
check-withdrawn: $(FLOW_PLATFORM)/config.mk
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_no_256x128.py $(FLOW_PLATFORM)/lef $(FLOW_PLATFORM)/gds \
		$(wildcard $(LANE_BUILD)/synth/*.v $(TOP_BUILD)/synth/*.v $(LANE_BUILD)/views/*.lef $(TOP_BUILD)/views/*.lef \
		$(LANE_RESULTS)/*.def $(TOP_RESULTS)/*.def $(LANE_RESULTS)/*.gds $(TOP_RESULTS)/*.gds \
		$(ECO_BUILD)/synth/*.v $(ECO_RESULTS)/*.def $(ECO_RESULTS)/*.gds $(ECO_VIEWS)/*.lef \
		$(METAL_BUILD)/synth/*.v $(METAL_RESULTS)/*.def $(METAL_RESULTS)/*.gds $(METAL_VIEWS)/*.lef)
