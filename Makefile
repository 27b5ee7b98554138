.DEFAULT_GOAL := help

include model.mk
include eco.mk
include tools/sim.mk
include tools/flow.mk
include tools/checks.mk
include formal/formal.mk
include tb/decision_probe.mk
include tb/fabric_race.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CI_OUT ?= build/ci

.PHONY: help cases-check function-lane function-top function-top-eco function-top-metal early-lane early-top \
	early-top-eco early-top-metal function-lane-1200 function-top-1200 early-lane-1200 early-top-1200 ci

help:
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make bench      every bench run in the open simulator"
	@echo "make sim        every bench run in the project's simulator"
	@echo "make cases      regenerate tests/cases from the model"
	@echo "make mutant-formal  prove the surviving mutants equal to the RTL"

# MODEL AND CASES
# The committed cases must be what the generator writes now. The last-word case comes
# from release 1.3's generator and is held to it by metal-cases-check. The fault patches
# in tests/cases/faults are written by hand.
cases-check: model-test
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -r -x last_word -x faults tests/cases $(CI_OUT)/cases

# FUNCTION
function-lane:
	$(SIGNOFF) run signoff/fme_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lane

function-top:
	$(SIGNOFF) run signoff/fme_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

# Release 1.1: the patched RTL with the patched bench and the patched model's cases.
function-top-eco: eco-cases
	$(SIGNOFF) run signoff/fme_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top_eco

# Release 1.3: release 1.1's patches and the last-word patches, with the twice-patched
# bench and model.
function-top-metal: metal-cases-check
	$(SIGNOFF) run signoff/fme_top_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top_metal

# The 1.2 GHz grade: the lane's RTL with the grade's clock, and the twice-patched top with
# the grade's package.
function-lane-1200:
	$(SIGNOFF) run signoff/fme_lane_1200.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lane_1200

function-top-1200: metal-cases
	$(SIGNOFF) run signoff/fme_top_1200.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top_1200

# EARLY SIGN-OFF
# The lane is judged on its placed DEF, the top on its netlist synthesized against the
# lane's placed views.
early-lane:
	$(MAKE) lane-def LANE_CHECK_STAGE=3_place
	$(SIGNOFF) run signoff/fme_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(CI_OUT)/early_lane

early-top:
	$(MAKE) lane-views top-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top.toml --early $(TOP_BUILD)/synth/fme_top.v --out $(CI_OUT)/early_top

early-top-eco: early-top
	$(MAKE) eco-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top_eco.toml --early $(ECO_BUILD)/synth/fme_top.v --out $(CI_OUT)/early_top_eco

early-top-metal: early-top-eco
	$(MAKE) metal-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top_metal.toml --early $(METAL_BUILD)/synth/fme_top.v --out $(CI_OUT)/early_top_metal

# The 1.2 GHz grade's lane through placement in its own folders, and its top synthesized
# against that lane's placed views.
early-lane-1200:
	$(MAKE) GRADE=1200 flow-ci
	$(MAKE) GRADE=1200 lane-def LANE_CHECK_STAGE=3_place
	$(SIGNOFF) run signoff/fme_lane_1200.toml --early build/flow/lane_1200/results/asap7/fme_lane/base/3_place.def \
		--out $(CI_OUT)/early_lane_1200

early-top-1200: early-lane-1200 metal-sources
	$(MAKE) GRADE=1200 lane-views top-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top_1200.toml --early build/flow/top_1200/synth/fme_top.v --out $(CI_OUT)/early_top_1200

# CI
# Two streams side by side: the function checks, release 1.3's and the 1.2 GHz grade's
# among them, with the decision latency of both grades' tops, and the lane's flow with
# the early sign-off runs that need its placed views, then the ECO level's function
# checks and the 1.2 GHz grade's flow and early runs. Each stream runs its targets in
# order.
.PHONY: ci-function ci-layout
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 cases-check function-lane function-top bench-latency function-top-metal function-lane-1200 \
		function-top-1200 bench-decision-1200 bench-decision-1060

ci-layout:
	$(MAKE) -j1 flow-ci early-lane early-top early-top-eco early-top-metal function-top-eco early-top-1200 \
		check-withdrawn check-withdrawn-1200

# HAND-OFF
# The views that chip integration takes, from the signed-off databases: the top's
# layout, abstract, timing models, netlist and parasitics with its constraints, the
# partition abstract (the lane's LEF, timing models, final netlist, parasitics and
# layout), the memory list, the spare cell list of both levels, and a manifest with every
# view's checksum, the commit and each level's sign-off run. build/handoff_1_5 holds
# release 1.5 in one folder for each grade. grade_1060 is the shipped 1.06 GHz engine,
# release 1.4's views: the new base of both levels, with release 1.1's ECO and release
# 1.3's metal-only change, and the list of masks that the metal-only change alters,
# which the changed top's own checks write beforehand. grade_1200 is the 1.2 GHz engine.
# Releases 1.0 to 1.4 are built from their own commits.
HANDOFF_1_5 ?= build/handoff_1_5
RELEASE_1_4 ?= 43a675c
RELEASE_1_3 ?= 53f2722
RELEASE_1_2 ?= 4ae7dc2
RELEASE_1_1 ?= 2d22765
RELEASE_1_0 ?= 14aad51
MASKS_CSV ?= $(METAL_CHECKS_BUILD)/masks.csv
SPARE_LEFS = $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# $(call handoff_views,FOLDER,TOP RESULTS,TOP VIEWS,LANE BUILD,CONSTRAINTS,SPARE LIST OPTIONS)
define handoff_views
	rm -rf $(1) && mkdir -p $(1)
	cp $(2)/6_final.gds $(1)/fme_top.gds
	cp $(3)/fme_top.lef $(3)/fme_top.v $(3)/fme_top.spef $(3)/fme_top_*.lib $(1)/
	cp $(5)/fme_top_func.sdc $(5)/fme_top_shift.sdc $(1)/
	cp $(4)/views/fme_lane.lef $(4)/views/fme_lane.v $(4)/views/fme_lane.spef $(4)/views/fme_lane_*.lib $(1)/
	cp $(4)/results/asap7/fme_lane/base/6_final.gds $(1)/fme_lane.gds
	$(PYTHON) scripts/memory_list.py --top-netlist $(3)/fme_top.v --lane-netlist $(4)/views/fme_lane.v \
		--top-def $(2)/6_final.def --lane-def $(4)/results/asap7/fme_lane/base/6_final.def \
		--lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef --lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef \
		--out $(1)/memories.csv
	$(PYTHON) scripts/spare_list.py $(addprefix --lef ,$(SPARE_LEFS)) \
		--level fme_lane=$(4)/results/asap7/fme_lane/base/6_final.def --level fme_top=$(2)/6_final.def \
		$(foreach lane,0 1 2 3,--under fme_lane=u_lane$(lane)) $(6) --out $(1)/spares.csv
endef

# $(call handoff_sources,TOP RESULTS,LANE BUILD,CONSTRAINTS)
handoff_sources = fme_top.gds=$(1)/6_final.gds fme_lane.gds=$(2)/results/asap7/fme_lane/base/6_final.gds \
	fme_lane.lef=$(2)/views/fme_lane.lef \
	$(foreach corner,slow typical fast,fme_lane_$(corner).lib=$(2)/views/fme_lane_$(corner).lib) \
	$(foreach mode,func shift,fme_top_$(mode).sdc=$(3)/fme_top_$(mode).sdc)

HANDOFF_RELEASES = --release "1.3=commit $(RELEASE_1_3), release 1.2's ECO top with the last-word flag, a metal-only change" \
	--release "1.2=commit $(RELEASE_1_2), new base layouts of both levels with spare cells, and release 1.1's ECO on the new base top" \
	--release "1.1=commit $(RELEASE_1_1), the same ECO on the release 1.0 top" \
	--release "1.0=commit $(RELEASE_1_0)"

.PHONY: handoff-1-5
handoff-1-5: metal-views
	@test -f $(MASKS_CSV) || (echo "FAIL hand-off 1.5: no changed-mask list at $(MASKS_CSV) (make check-masks)"; exit 1)
	$(call handoff_views,$(HANDOFF_1_5)/grade_1060,build/flow/top/results/asap7/fme_top/metal,build/flow/top/metal_views,build/flow/lane,flow/constraints,--used fme_top)
	cp $(MASKS_CSV) $(HANDOFF_1_5)/grade_1060/masks.csv
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_1_5)/grade_1060 --root . --view masks.csv \
		--release "1.5=this build: the 1.06 GHz grade, release 1.4's views" \
		--release "1.4=commit $(RELEASE_1_4), power recovery on a new base of both levels, with release 1.1's ECO and release 1.3's metal-only change made again on it" \
		$(HANDOFF_RELEASES) \
		--report fme_lane=$(SIGNOFF_OUT)/fme_lane/report.json --report fme_top=$(SIGNOFF_OUT)/fme_top/report.json \
		--report fme_top_eco=$(SIGNOFF_OUT)/fme_top_eco/report.json \
		--report fme_top_metal=$(SIGNOFF_OUT)/fme_top_metal/report.json \
		$(addprefix --source ,$(call handoff_sources,build/flow/top/results/asap7/fme_top/metal,build/flow/lane,flow/constraints))
	$(call handoff_views,$(HANDOFF_1_5)/grade_1200,build/flow/top_1200/results/asap7/fme_top/base,build/flow/top_1200/views,build/flow/lane_1200,build/flow/constraints_1200)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_1_5)/grade_1200 --root . \
		--release "1.5=this build: the 1.2 GHz grade, release 1.3's function from synthesis at 833 ps, with release 1.4's outlines and pins" \
		--report fme_lane_1200=$(SIGNOFF_OUT)/fme_lane_1200/report.json \
		--report fme_top_1200=$(SIGNOFF_OUT)/fme_top_1200/report.json \
		$(addprefix --source ,$(call handoff_sources,build/flow/top_1200/results/asap7/fme_top/base,build/flow/lane_1200,build/flow/constraints_1200))

# RELEASE 1.3 FAULTS
# The top bench of release 1.3 against four faulty copies of its last-word flag, on
# release 1.3's top and on the 1.2 GHz grade's, which builds the flag from synthesis.
.PHONY: last-word-faults
last-word-faults: metal-cases
	$(PYTHON) scripts/last_word_faults.py
	$(PYTHON) scripts/last_word_faults.py --target sim-top-1200 --out build/faults/last_word_1200

# POWER BREAKDOWN
# Each level's sign-off power grouped by unit and cell class, with the share of each
# unit's flops behind a clock gate and each gate's enable duty on the workload. The tops
# count each lane at the lane's own run's figure, and the 1.2 GHz grade's macros count
# their figures at its clock.
POWER_OUT ?= build/power
POWER_MACROS := --macro-mw fakeram_256x64=2.6 --macro-mw fakeram7_128x64=1.4
POWER_MACROS_1200 := --macro-mw fakeram_256x64=2.95 --macro-mw fakeram7_128x64=1.59
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --level fme_lane --instances $(SIGNOFF_OUT)/fme_lane/power/instances.tsv \
		--def $(LANE_RESULTS)/6_final.def --activity $(SIGNOFF_OUT)/fme_lane/activity/activity.tcl \
		--report $(SIGNOFF_OUT)/fme_lane/report.json --clock core_clk $(POWER_MACROS) > $(POWER_OUT)/fme_lane.txt
	$(foreach level,fme_top:$(TOP_RESULTS) fme_top_eco:$(ECO_RESULTS) fme_top_metal:$(METAL_RESULTS),\
		$(PYTHON) scripts/power_breakdown.py --level $(word 1,$(subst :, ,$(level))) \
		--instances $(SIGNOFF_OUT)/$(word 1,$(subst :, ,$(level)))/power/instances.tsv \
		--def $(word 2,$(subst :, ,$(level)))/6_final.def \
		--activity $(SIGNOFF_OUT)/$(word 1,$(subst :, ,$(level)))/activity/activity.tcl \
		--report $(SIGNOFF_OUT)/$(word 1,$(subst :, ,$(level)))/report.json --clock core_clk --clock fabric_clk \
		$(POWER_MACROS) --block-report fme_lane=$(SIGNOFF_OUT)/fme_lane/report.json \
		> $(POWER_OUT)/$(word 1,$(subst :, ,$(level))).txt &&) true
	$(PYTHON) scripts/power_breakdown.py --level fme_lane_1200 \
		--instances $(SIGNOFF_OUT)/fme_lane_1200/power/instances.tsv \
		--def build/flow/lane_1200/results/asap7/fme_lane/base/6_final.def \
		--activity $(SIGNOFF_OUT)/fme_lane_1200/activity/activity.tcl \
		--report $(SIGNOFF_OUT)/fme_lane_1200/report.json --clock core_clk $(POWER_MACROS_1200) \
		> $(POWER_OUT)/fme_lane_1200.txt
	$(PYTHON) scripts/power_breakdown.py --level fme_top_1200 \
		--instances $(SIGNOFF_OUT)/fme_top_1200/power/instances.tsv \
		--def build/flow/top_1200/results/asap7/fme_top/base/6_final.def \
		--activity $(SIGNOFF_OUT)/fme_top_1200/activity/activity.tcl \
		--report $(SIGNOFF_OUT)/fme_top_1200/report.json --clock core_clk --clock fabric_clk $(POWER_MACROS_1200) \
		--block-report fme_lane=$(SIGNOFF_OUT)/fme_lane_1200/report.json > $(POWER_OUT)/fme_top_1200.txt
	@echo "power breakdown in $(POWER_OUT)"

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off of each, the project's own
# checks and the hand-off views. The lane's views are written on the lane's sign-off
# extraction, so the top's layout starts once the lane's sign-off run has ended, and the
# top's views likewise follow the top's sign-off run. Release 1.1's ECO stage then starts
# from the signed-off top and its extraction, and its own checks read the ECO top with
# the same lane, and the routes that the ECO's incremental global route stored.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
# SIGNOFF_RELEASE=--release applies the release bars at every level. The sign-off
# command takes the two in separate runs only: a release compares its figures with the
# committed record.
ECO_CHECKS_BUILD ?= $(abspath build/checks/eco)
.PHONY: signoff signoff-lane-build signoff-lane signoff-lane-views signoff-top-build signoff-top \
	signoff-eco-build signoff-eco checks-eco
signoff-lane-build:
	$(MAKE) -j1 lane-final

signoff-lane: signoff-lane-build
	$(SIGNOFF) run signoff/fme_lane.toml --out $(SIGNOFF_OUT)/fme_lane $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

signoff-lane-views: signoff-lane
	$(MAKE) -j1 lane-views

signoff-top-build: signoff-lane-views
	$(MAKE) -j1 top-final

signoff-top: signoff-top-build
	$(SIGNOFF) run signoff/fme_top.toml --out $(SIGNOFF_OUT)/fme_top $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

signoff-eco-build: signoff-top
	$(MAKE) -j1 eco-final eco-cases

signoff-eco: signoff-eco-build
	$(SIGNOFF) run signoff/fme_top_eco.toml --out $(SIGNOFF_OUT)/fme_top_eco $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

checks-eco:
	$(MAKE) -k checks CHECK_SOURCE=signoff CHECK_TOP_SIGNOFF=fme_top_eco CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
		CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECK_TOP_VIEWS=$(ECO_VIEWS) CHECK_TOP_VIEW_LEF=$(ECO_VIEWS)/fme_top.lef \
		CHECK_TOP_SYNTH=$(abspath $(SIGNOFF_OUT))/fme_top_eco/layout/final.v

# Release 1.3 starts from the signed-off ECO top. Its global routes are the ECO top's,
# since the change routes its five nets in a session of its own.
METAL_CHECKS_BUILD ?= $(abspath build/checks/metal)
.PHONY: signoff-metal-build checks-metal
signoff-metal-build: signoff-eco
	$(MAKE) -j1 metal-final metal-synth metal-cases

checks-metal:
	$(MAKE) -k checks CHECK_SOURCE=signoff CHECK_TOP_SIGNOFF=fme_top_metal CHECKS_BUILD=$(METAL_CHECKS_BUILD) \
		CHECK_TOP_RESULTS=$(METAL_RESULTS) CHECK_TOP_VIEWS=$(METAL_VIEWS) CHECK_TOP_VIEW_LEF=$(METAL_VIEWS)/fme_top.lef \
		CHECK_TOP_SYNTH=$(abspath $(SIGNOFF_OUT))/fme_top_metal/layout/final.v \
		CHECK_TOP_GRT_DATABASE=$(ECO_RESULTS)/5_1_grt.odb
	$(MAKE) check-masks CHECKS_BUILD=$(METAL_CHECKS_BUILD)

# The release 1.3 level's verdict is kept until its own checks are made.
.PHONY: signoff-1060
signoff-1060: signoff-metal-build
	$(MAKE) -j1 top-views eco-views
	$(MAKE) -k checks CHECK_SOURCE=signoff
	$(MAKE) checks-eco
	$(MAKE) check-withdrawn
	$(SIGNOFF) run signoff/fme_top_metal.toml --out $(SIGNOFF_OUT)/fme_top_metal $(SIGNOFF_RECORD) \
		$(SIGNOFF_RELEASE); echo $$? > $(SIGNOFF_OUT)/fme_top_metal.status
	$(MAKE) -j1 metal-views
	$(MAKE) checks-metal
	exit $$(cat $(SIGNOFF_OUT)/fme_top_metal.status)

# THE 1.2 GHZ GRADE
# The same chain as the 1.06 GHz grade's base levels, in the grade's own folders: the
# lane's views wait for its sign-off run, the top's layout for the lane's views, and the
# top's own checks for its views. The twice-patched sources and cases come from release
# 1.3's patches, made before the lane starts and long before the 1.06 GHz grade reaches
# its own metal-only level, so the two chains never write them at once.
GRADE_1200 = $(MAKE) GRADE=1200
GRADE_1200_CHECKS_BUILD ?= $(abspath build/checks/grade_1200)
.PHONY: signoff-1200-lane signoff-1200 checks-1200 check-withdrawn-1200
signoff-1200-lane:
	$(MAKE) metal-cases
	$(GRADE_1200) -j1 lane-final
	$(SIGNOFF) run signoff/fme_lane_1200.toml --out $(SIGNOFF_OUT)/fme_lane_1200 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)
	$(GRADE_1200) -j1 lane-views

signoff-1200: signoff-1200-lane
	$(GRADE_1200) -j1 top-final
	$(SIGNOFF) run signoff/fme_top_1200.toml --out $(SIGNOFF_OUT)/fme_top_1200 $(SIGNOFF_RECORD) \
		$(SIGNOFF_RELEASE); echo $$? > $(SIGNOFF_OUT)/fme_top_1200.status
	$(GRADE_1200) -j1 top-views
	$(MAKE) checks-1200
	$(MAKE) check-withdrawn-1200
	exit $$(cat $(SIGNOFF_OUT)/fme_top_1200.status)

checks-1200:
	$(GRADE_1200) -k checks CHECK_SOURCE=signoff CHECKS_BUILD=$(GRADE_1200_CHECKS_BUILD) \
		CHECK_LANE_SIGNOFF=fme_lane_1200 CHECK_TOP_SIGNOFF=fme_top_1200 \
		CHECK_LANE_BUILD=$(abspath build/flow/lane_1200) CHECK_TOP_BUILD=$(abspath build/flow/top_1200) \
		CHECK_SDC_DIR=$(abspath build/flow/constraints_1200) \
		CHECK_TOP_SYNTH=$(abspath $(SIGNOFF_OUT))/fme_top_1200/layout/final.v

check-withdrawn-1200:
	$(GRADE_1200) check-withdrawn

# The 1.2 GHz grade's abstracts against the 1.06 GHz grade's, once both are written.
.PHONY: check-dropin
check-dropin:
	$(MAKE) check-lef-dropin-planted check-lef-dropin CHECKS_BUILD=$(GRADE_1200_CHECKS_BUILD) CHECK_SOURCE=signoff \
		CHECK_LANE_VIEW_LEF=$(abspath build/flow/lane_1200/views/fme_lane.lef) \
		CHECK_TOP_VIEW_LEF=$(abspath build/flow/top_1200/views/fme_top.lef) \
		CHECK_DROPIN_LANE_REFERENCE=$(abspath build/flow/lane/views/fme_lane.lef) \
		CHECK_DROPIN_TOP_REFERENCE=$(abspath build/flow/top/metal_views/fme_top.lef)

# Both grades side by side, once the platform and release 1.3's sources and cases are
# made. Each grade's verdict waits for its own checks; with the drop-in comparison they
# decide make's exit status after the hand-off.
signoff:
	$(MAKE) flow-platform metal-cases eco-cases
	-$(MAKE) -k -j2 signoff-1060 signoff-1200
	$(MAKE) check-dropin; echo $$? > $(SIGNOFF_OUT)/dropin.status
	$(MAKE) handoff-1-5 power-breakdown
	exit $$(( $$(cat $(SIGNOFF_OUT)/fme_top_metal.status) | $$(cat $(SIGNOFF_OUT)/fme_top_1200.status) \
		| $$(cat $(SIGNOFF_OUT)/dropin.status) ))

# README PICTURE
# The routed top and lane from their final DEFs. The power routing is left out, and the
# top keeps its M6 and M7 signal routing, so that the lanes, the window macros, the hub
# and the channel show. The lane's cells are shaded by unit.
PICTURE_LEFS = $(addprefix --lef ,$(FLOW_TECH_LEFS) $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
	$(FLOW_PLATFORM)/lef/fakeram7_128x64.lef)

.PHONY: readme-picture lane-picture metal-picture
readme-picture:
	$(PYTHON) flow/scripts/layout_picture.py --def $(TOP_RESULTS)/6_final.def $(PICTURE_LEFS) \
		--lef $(LANE_BUILD)/views/fme_lane.lef --routing M6 M7 --width 1000 --png doc/fme_top.png

lane-picture:
	$(PYTHON) flow/scripts/layout_picture.py --def $(LANE_RESULTS)/6_final.def $(PICTURE_LEFS) \
		--unit u_interp_array="filter array" --unit u_satd=SATD --unit u_footprint_rows="footprint rows" \
		--unit u_rate_cost="rate cost" --unit u_sequencer=sequencer --unit u_source_store="source store" \
		--width 900 --png doc/fme_lane.png

# Release 1.3's change on the routed top: the nets of the splice list, the used spare
# and the register it feeds, with the free spares of the groups around them. The spare
# and the register are named by the metal stage's log.
metal-picture:
	spare=$$(grep -m1 '^metal: spare ' $(METAL_BUILD)/metal.log | cut -d' ' -f3); \
	register=$$(grep -m1 '^metal: spare ' $(METAL_BUILD)/metal.log | sed -n 's/.*, register \([^ ,]*\),.*/\1/p'); \
	test -n "$$spare" -a -n "$$register" || { echo "no spare line in $(METAL_BUILD)/metal.log"; exit 1; }; \
	$(PYTHON) flow/scripts/change_picture.py --def $(METAL_RESULTS)/6_final.def $(PICTURE_LEFS) \
		--lef $(LANE_BUILD)/views/fme_lane.lef --splice $(METAL_BUILD)/route/splice.txt \
		--mark "$$spare" --mark "$$register" --spares --width 900 --png doc/fme_top_metal.png
