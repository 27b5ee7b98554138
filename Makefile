.DEFAULT_GOAL := help

include model.mk
include tools/sim.mk
include tools/flow.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CI_OUT ?= build/ci

.PHONY: help cases-check function-lane function-top early-lane early-top ci

help:
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make bench      every bench run in the open simulator"
	@echo "make sim        every bench run in the project's simulator"
	@echo "make cases      regenerate tests/cases from the model"

# MODEL AND CASES
# The committed cases must be what the generator writes now.
cases-check: model-test
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -r tests/cases $(CI_OUT)/cases

# FUNCTION
function-lane:
	$(SIGNOFF) run signoff/fme_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lane

function-top:
	$(SIGNOFF) run signoff/fme_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

# EARLY SIGN-OFF
# The lane is judged on its placed DEF, the top on its netlist synthesized against the
# lane's placed views.
early-lane:
	$(MAKE) lane-def LANE_CHECK_STAGE=3_place
	$(SIGNOFF) run signoff/fme_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(CI_OUT)/early_lane

early-top:
	$(MAKE) lane-views top-synth LANE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/fme_top.toml --early $(TOP_BUILD)/synth/fme_top.v --out $(CI_OUT)/early_top

# CI
ci: cases-check function-lane function-top bench-latency flow-ci early-lane early-top check-withdrawn
