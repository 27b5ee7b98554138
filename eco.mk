ifndef ECO_MK
ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_ROOT := $(patsubst %/,%,$(dir $(ECO_MK)))
PYTHON ?= python3

# RELEASE 1.1 SOURCES
# The RTL, the model and the benches of release 1.0 stay as they are. The patches in
# eco/ are applied to a copy under build/eco/src, which is made again whenever the
# content of a patch or of a copied file changes.
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_COPIED := rtl model tb sim

.PHONY: eco-sources eco-cases eco-always
$(ECO_BUILD)/src.inputs: eco-always
	@mkdir -p $(@D)
	@cd $(ECO_ROOT) && sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

eco-sources: $(ECO_SRC)/applied

# The cases of the patched model, for the patched bench.
eco-cases: $(ECO_BUILD)/cases/applied
$(ECO_BUILD)/cases/applied: $(ECO_SRC)/applied
	rm -rf $(ECO_BUILD)/cases
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_BUILD)/cases
	touch $@
# RELEASE 1.3 SOURCES
# The last-word flag is a further set of patches in eco/last_word, applied after
# release 1.1's to a copy of its own under build/metal/src. Tests added to that bench
# since then are patches in tb/patches, applied last.
METAL_BUILD ?= $(ECO_ROOT)/build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/last_word/*.patch))
METAL_BENCH_PATCHES := $(ECO_ROOT)/tb/patches/fabric_race.patch

.PHONY: metal-sources metal-cases
$(METAL_BUILD)/src.inputs: eco-always
	@mkdir -p $(@D)
	@cd $(ECO_ROOT) && sha256sum $(ECO_PATCHES) $(METAL_PATCHES) $(METAL_BENCH_PATCHES) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/applied: $(METAL_BUILD)/src.inputs
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(METAL_BENCH_PATCHES); do patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	find $(METAL_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

metal-sources: $(METAL_SRC)/applied

metal-cases: $(METAL_BUILD)/cases/applied
$(METAL_BUILD)/cases/applied: $(METAL_SRC)/applied
	rm -rf $(METAL_BUILD)/cases
	$(PYTHON) $(METAL_SRC)/model/test_model.py
	$(PYTHON) $(METAL_SRC)/model/gen_cases.py --out $(METAL_BUILD)/cases
	touch $@

# The committed copy of the last_word case against the generator's.
.PHONY: metal-cases-check
metal-cases-check: metal-cases
	diff -r $(ECO_ROOT)/tests/cases/top/last_word $(METAL_BUILD)/cases/top/last_word
endif
