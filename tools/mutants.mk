MUTANTS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MUTANTS_ROOT := $(abspath $(dir $(MUTANTS_MK))..)
PYTHON_EXE ?= python3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# MUTANT PROOFS
# Each patch in tests/cases/mutants/ is one surviving mutant, named after its level
# (lane_* or top_*). The patch is applied to one of two copies of rtl/, that copy is synthesized,
# and eqcheck proves the netlist against both the unchanged RTL and the mutated RTL,
# from reset, with registers free. Only exit 0 of both is a proof.
MUTANT_BUILD ?= $(MUTANTS_ROOT)/build/mutants
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 1800
MUTANT_PATCHES := $(wildcard $(MUTANTS_ROOT)/tests/cases/mutants/*.patch)
MUTANT_NAMES := $(basename $(notdir $(MUTANT_PATCHES)))

# eqcheck refuses paths through the build link, so everything runs in real paths. The
# copy is synthesized by the project's script, which keeps every register under its
# RTL name, so that only the mutated logic is left without a partner.
MUTANT_PLATFORM ?= $(realpath $(MUTANTS_ROOT)/build/flow/platform/asap7)
MUTANT_LIB_DIR = $(MUTANT_PLATFORM)/lib/NLDM
MUTANT_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(MUTANT_LIB_DIR)/asap7sc7p5t_$(group))) $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(MUTANT_LIB_DIR)/fakeram_256x64.lib $(MUTANT_LIB_DIR)/fakeram7_128x64.lib
mutant_comma := ,
mutant_libs_yaml = [$(subst $(eval) ,$(mutant_comma) ,$(strip $(MUTANT_LIBS)))]

# level of a proof, its design file's sources, and its clocks and resets in the job
mutant_level = $(if $(filter top_%,$(1)),top,lane)
mutant_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(MUTANTS_ROOT)/designs/fme_$(1).json)
MUTANT_JOB_lane := "clock: ['core_clk']" "reset: {rst_n: 0}" "reset_cycles: 2"
MUTANT_JOB_top := "clock: ['core_clk', 'fabric_clk']" "reset: {core_rst_n: 0, fabric_rst_n: 0}" "reset_cycles: 24" \
	"control_rule: off" "crossings: best_effort"

# $(call mutant_job,FILE,GOLDEN,LEVEL)
mutant_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/$(2).v', 'in/$(2).v.boxes']" \
	"  - ['in/mutant_net.v', 'in/$(2).v.boxes']" \
	"verilog_design1_top: 'fme_$(3)'" \
	"verilog_design2_top: 'fme_$(3)'" \
	"liberty_files: $(mutant_libs_yaml)" \
	"mode: reset" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	$(MUTANT_JOB_$(3)) \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(MUTANT_THREADS)" \
	"budget_wall_s: $(MUTANT_WALL_S)" \
	"report_json: '$(2).json'" \
	"log_file: '$(2).log'" > $(1)

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))
	@grep -H . $(foreach name,$(MUTANT_NAMES),$(MUTANT_BUILD)/$(name)/verdict)

$(addprefix mutant-proof-,$(MUTANT_NAMES)): mutant-proof-%:
	@test -d "$(MUTANT_PLATFORM)/lib/NLDM" || (echo "no platform libraries; make flow-platform first"; exit 1)
	rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*/in $(MUTANT_BUILD)/$*/original $(MUTANT_BUILD)/$*/copy
	cp -r $(MUTANTS_ROOT)/rtl $(MUTANT_BUILD)/$*/original/
	cp -r $(MUTANTS_ROOT)/rtl $(MUTANT_BUILD)/$*/copy/
	cd $(MUTANT_BUILD)/$*/copy && patch -p1 --no-backup-if-mismatch < $(MUTANTS_ROOT)/tests/cases/mutants/$*.patch
	cd $(MUTANT_BUILD)/$* && cd "$$(pwd -P)" && \
	$(GATESYN) ref --top fme_$(call mutant_level,$*) $(addprefix --lib ,$(MUTANT_LIBS)) -o in/original.v \
		--findings in/original.findings $(addprefix original/,$(call mutant_files,$(call mutant_level,$*))) \
		> ref_original.log 2>&1 && \
	$(GATESYN) ref --top fme_$(call mutant_level,$*) $(addprefix --lib ,$(MUTANT_LIBS)) -o in/mutated.v \
		--findings in/mutated.findings $(addprefix copy/,$(call mutant_files,$(call mutant_level,$*))) \
		> ref_mutated.log 2>&1 && \
	$(GATESYN) $(MUTANTS_ROOT)/tools/synth.tcl top=fme_$(call mutant_level,$*) out=in platform=$(MUTANT_PLATFORM) \
		threads=$(MUTANT_THREADS) sdc=$(MUTANTS_ROOT)/flow/constraints/fme_$(call mutant_level,$*)_func.sdc \
		"files=$(addprefix copy/,$(call mutant_files,$(call mutant_level,$*)))" > synth.log 2>&1 && \
	mv in/fme_$(call mutant_level,$*).v in/mutant_net.v
	cd $(MUTANT_BUILD)/$* && cd "$$(pwd -P)" && \
	$(call mutant_job,mutated.yaml,mutated,$(call mutant_level,$*)) && \
	$(call mutant_job,original.yaml,original,$(call mutant_level,$*)) && \
	{ $(EQCHECK) --config mutated.yaml > mutated.out 2>&1; mutated=$$?; \
	  $(EQCHECK) --config original.yaml > original.out 2>&1; original=$$?; \
	  if [ $$mutated = 0 ] && [ $$original = 0 ]; then echo "proved equal to the original RTL" > verdict; \
	  else echo "not proved: netlist against mutated RTL exit $$mutated, against original RTL exit $$original" > verdict; fi; \
	  cat verdict; [ $$mutated = 0 ] && [ $$original = 0 ]; }
