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

.PHONY: help cases-check function-lane function-top early-lane early-top function-lane-1200 function-top-1200 \
	early-lane-1200 early-top-1200 ci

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
	diff -r -x last_word -x faults -x dropin tests/cases $(CI_OUT)/cases

# FUNCTION
function-lane:
	$(SIGNOFF) run signoff/fme_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lane

# The top of each grade is the twice-patched RTL with the grade's package, read with the
# twice-patched bench and the twice-patched model's cases.
function-top: metal-cases-check
	$(SIGNOFF) run signoff/fme_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

# The 1.2 GHz grade: the lane's RTL with the grade's clock.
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

early-top: metal-sources
	$(MAKE) lane-views top-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top.toml --early $(TOP_BUILD)/synth/fme_top.v --out $(CI_OUT)/early_top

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
# Two streams side by side: the function checks of both grades, with the decision
# latency and the fabric reset race test of both grades' tops, and the lane's flow with
# the early sign-off runs that need its placed views, then the 1.2 GHz grade's flow and
# early runs. Each stream runs its targets in order.
.PHONY: ci-function ci-layout
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 cases-check function-lane function-top bench-latency function-lane-1200 function-top-1200 \
		bench-decision-1200 bench-decision-1060 bench-fabric-race-1060 bench-fabric-race-1200

ci-layout:
	$(MAKE) -j1 flow-ci early-lane early-top early-top-1200 check-withdrawn check-withdrawn-1200

# HAND-OFF
# The views that chip integration takes, from the signed-off databases: the top's
# layout, abstract, timing models, netlist and parasitics with its constraints, the
# partition abstract (the lane's LEF, timing models, final netlist, parasitics and
# layout), the memory list, the spare cell list of both levels, and a manifest with every
# view's checksum, the commit and each level's sign-off run. build/handoff_1_6 holds
# release 1.6 in one folder for each grade, grade_1060 and grade_1200, whose tops are both
# built from synthesis of the twice-patched RTL. Releases 1.0 to 1.5 are built from their
# own commits.
HANDOFF_1_6 ?= build/handoff_1_6
RELEASE_1_5 ?= a6b4a7c
RELEASE_1_4 ?= 43a675c
RELEASE_1_3 ?= 53f2722
RELEASE_1_2 ?= 4ae7dc2
RELEASE_1_1 ?= 2d22765
RELEASE_1_0 ?= 14aad51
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

HANDOFF_RELEASES = --release "1.5=commit $(RELEASE_1_5), the 1.2 GHz grade beside the 1.06 GHz grade of release 1.4" \
	--release "1.4=commit $(RELEASE_1_4), power recovery on a new base of both levels, with release 1.1's ECO and release 1.3's metal-only change made again on it" \
	--release "1.3=commit $(RELEASE_1_3), release 1.2's ECO top with the last-word flag, a metal-only change" \
	--release "1.2=commit $(RELEASE_1_2), new base layouts of both levels with spare cells, and release 1.1's ECO on the new base top" \
	--release "1.1=commit $(RELEASE_1_1), the same ECO on the release 1.0 top" \
	--release "1.0=commit $(RELEASE_1_0)"

.PHONY: handoff-1-6
handoff-1-6:
	$(call handoff_views,$(HANDOFF_1_6)/grade_1060,build/flow/top/results/asap7/fme_top/base,build/flow/top/views,build/flow/lane,flow/constraints)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_1_6)/grade_1060 --root . \
		--release "1.6=this build: the 1.06 GHz grade, release 1.3's function with the fabric reset taken as one event, from synthesis at 943 ps" \
		$(HANDOFF_RELEASES) \
		--report fme_lane=$(SIGNOFF_OUT)/fme_lane/report.json --report fme_top=$(SIGNOFF_OUT)/fme_top/report.json \
		$(addprefix --source ,$(call handoff_sources,build/flow/top/results/asap7/fme_top/base,build/flow/lane,flow/constraints))
	$(call handoff_views,$(HANDOFF_1_6)/grade_1200,build/flow/top_1200/results/asap7/fme_top/base,build/flow/top_1200/views,build/flow/lane_1200,build/flow/constraints_1200)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_1_6)/grade_1200 --root . \
		--release "1.6=this build: the 1.2 GHz grade, release 1.3's function with the fabric reset taken as one event, from synthesis at 833 ps" \
		$(HANDOFF_RELEASES) \
		--report fme_lane_1200=$(SIGNOFF_OUT)/fme_lane_1200/report.json \
		--report fme_top_1200=$(SIGNOFF_OUT)/fme_top_1200/report.json \
		$(addprefix --source ,$(call handoff_sources,build/flow/top_1200/results/asap7/fme_top/base,build/flow/lane_1200,build/flow/constraints_1200))

# RELEASE 1.3 FAULTS
# The top bench of release 1.3 against four faulty copies of its last-word flag, on both
# grades' tops.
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
	$(PYTHON) scripts/power_breakdown.py --level fme_top --instances $(SIGNOFF_OUT)/fme_top/power/instances.tsv \
		--def $(TOP_RESULTS)/6_final.def --activity $(SIGNOFF_OUT)/fme_top/activity/activity.tcl \
		--report $(SIGNOFF_OUT)/fme_top/report.json --clock core_clk --clock fabric_clk $(POWER_MACROS) \
		--block-report fme_lane=$(SIGNOFF_OUT)/fme_lane/report.json > $(POWER_OUT)/fme_top.txt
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
# top's views likewise follow the top's sign-off run, ahead of the top's own checks.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
# SIGNOFF_RELEASE=--release applies the release bars at every level. The sign-off
# command takes the two in separate runs only: a release compares its figures with the
# committed record.
.PHONY: signoff signoff-1060-lane signoff-1060
signoff-1060-lane:
	$(MAKE) -j1 lane-final
	$(SIGNOFF) run signoff/fme_lane.toml --out $(SIGNOFF_OUT)/fme_lane $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)
	$(MAKE) -j1 lane-views

# The top's verdict is kept until its own checks are made.
signoff-1060: signoff-1060-lane
	$(MAKE) -j1 top-final
	$(SIGNOFF) run signoff/fme_top.toml --out $(SIGNOFF_OUT)/fme_top $(SIGNOFF_RECORD) \
		$(SIGNOFF_RELEASE); echo $$? > $(SIGNOFF_OUT)/fme_top.status
	$(MAKE) -j1 top-views
	$(MAKE) -k checks CHECK_SOURCE=signoff
	$(MAKE) check-withdrawn
	exit $$(cat $(SIGNOFF_OUT)/fme_top.status)

# THE 1.2 GHZ GRADE
# The same chain as the 1.06 GHz grade's, in the grade's own folders. The twice-patched
# sources and cases are made once before both chains start, so the two chains never
# write them at once.
GRADE_1200 = $(MAKE) GRADE=1200
GRADE_1200_CHECKS_BUILD ?= $(abspath build/checks/grade_1200)
.PHONY: signoff-1200-lane signoff-1200 checks-1200 check-withdrawn-1200
signoff-1200-lane:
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

# The 1.2 GHz grade's abstracts against the 1.06 GHz grade's, once both are written, and
# each grade's against release 1.5's in tests/cases/dropin, so that a pin moved in both
# grades alike is caught too.
DROPIN_1_5 := $(abspath tests/cases/dropin)
dropin_against = $(MAKE) check-lef-dropin-planted check-lef-dropin CHECK_SOURCE=signoff CHECKS_BUILD=$(1) \
	CHECK_LANE_VIEW_LEF=$(abspath $(2)/views/fme_lane.lef) CHECK_TOP_VIEW_LEF=$(abspath $(3)/views/fme_top.lef) \
	CHECK_DROPIN_LANE_REFERENCE=$(4)/fme_lane.lef CHECK_DROPIN_TOP_REFERENCE=$(5)/fme_top.lef
.PHONY: check-dropin
check-dropin:
	status=0; \
	$(call dropin_against,$(GRADE_1200_CHECKS_BUILD),build/flow/lane_1200,build/flow/top_1200,$(abspath build/flow/lane/views),$(abspath build/flow/top/views)) || status=1; \
	$(call dropin_against,$(abspath build/checks/dropin_1_5/grade_1060),build/flow/lane,build/flow/top,$(DROPIN_1_5),$(DROPIN_1_5)) || status=1; \
	$(call dropin_against,$(abspath build/checks/dropin_1_5/grade_1200),build/flow/lane_1200,build/flow/top_1200,$(DROPIN_1_5),$(DROPIN_1_5)) || status=1; \
	exit $$status

# Both grades side by side, once the platform and release 1.3's sources and cases are
# made. Each grade's verdict waits for its own checks; with the drop-in comparison they
# decide make's exit status after the hand-off.
signoff:
	$(MAKE) flow-platform metal-cases
	-$(MAKE) -k -j2 signoff-1060 signoff-1200
	$(MAKE) check-dropin; echo $$? > $(SIGNOFF_OUT)/dropin.status
	$(MAKE) handoff-1-6 power-breakdown
	exit $$(( $$(cat $(SIGNOFF_OUT)/fme_top.status) | $$(cat $(SIGNOFF_OUT)/fme_top_1200.status) \
		| $$(cat $(SIGNOFF_OUT)/dropin.status) ))

# README PICTURE
# The routed top and lane from their final DEFs. The power routing is left out, and the
# top keeps its M6 and M7 signal routing, so that the lanes, the window macros, the hub
# and the channel show. The lane's cells are shaded by unit.
PICTURE_LEFS = $(addprefix --lef ,$(FLOW_TECH_LEFS) $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
	$(FLOW_PLATFORM)/lef/fakeram7_128x64.lef)

.PHONY: readme-picture lane-picture
readme-picture:
	$(PYTHON) flow/scripts/layout_picture.py --def $(TOP_RESULTS)/6_final.def $(PICTURE_LEFS) \
		--lef $(LANE_BUILD)/views/fme_lane.lef --routing M6 M7 --width 1000 --png doc/fme_top.png

lane-picture:
	$(PYTHON) flow/scripts/layout_picture.py --def $(LANE_RESULTS)/6_final.def $(PICTURE_LEFS) \
		--unit u_interp_array="filter array" --unit u_satd=SATD --unit u_footprint_rows="footprint rows" \
		--unit u_rate_cost="rate cost" --unit u_sequencer=sequencer --unit u_source_store="source store" \
		--width 900 --png doc/fme_lane.png
