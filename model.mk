MODEL_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: cases model-test

cases: model-test
	$(PYTHON) $(MODEL_ROOT)/model/gen_cases.py --out $(MODEL_ROOT)/tests/cases

model-test:
	$(PYTHON) $(MODEL_ROOT)/model/test_model.py
