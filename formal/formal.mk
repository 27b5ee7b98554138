FORMAL_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FORMAL_ROOT := $(abspath $(dir $(FORMAL_MK))..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
SBY ?= sby

# MUTANT PROOFS
# Each proof runs a check harness of formal/ on the RTL and on a copy of rtl/ with the
# mutant's patch applied. The copy's modules take the prefix mutant_ so that both can be
# read at once. A guarantee that a proof assumes of another unit has a proof of its own,
# run on the unchanged RTL, and its control patches the copy that it reads. A harness
# whose .sby has tasks runs one task per entry.
FORMAL_PROOFS := lane_source_read_request lane_source_filling lane_vertical_mirror \
	lane_history_gate_reset top_job_words
FORMAL_GUARANTEES := dispatcher_hold row_source_codes filter_first_level filter_upper_levels \
	filter_symmetry history_refill satd_gates
FORMAL_CONTROLS := lane_source_empty_write top_dispatcher_reset_valid lane_vertical_mirror_pass \
	lane_row_source_load lane_filter_first_level lane_filter_last_level lane_filter_asymmetric_tap \
	lane_v_enable_row lane_plane_enable_reset top_job_vectors_every_cycle lane_satd_block_flush \
	lane_satd_block_early_close

formal_unit_lane_source_read_request := source_store
formal_unit_lane_source_filling := source_store
formal_unit_dispatcher_hold := dispatcher_hold
formal_unit_lane_source_empty_write := source_store
formal_unit_top_dispatcher_reset_valid := dispatcher_hold
formal_copy_top_dispatcher_reset_valid := original

formal_unit_lane_vertical_mirror := interp_array
formal_unit_lane_vertical_mirror_pass := interp_array
formal_unit_row_source_codes := row_source
formal_unit_lane_row_source_load := row_source
formal_copy_lane_row_source_load := original

formal_unit_filter_first_level := filter_symmetry
formal_unit_filter_upper_levels := filter_symmetry
formal_unit_filter_symmetry := filter_symmetry
formal_task_filter_first_level := first_level
formal_task_filter_upper_levels := upper_levels
formal_task_filter_symmetry := totals
formal_unit_lane_filter_first_level := filter_symmetry
formal_unit_lane_filter_last_level := filter_symmetry
formal_unit_lane_filter_asymmetric_tap := filter_symmetry
formal_task_lane_filter_first_level := first_level
formal_task_lane_filter_last_level := upper_levels
formal_task_lane_filter_asymmetric_tap := totals
formal_copy_lane_filter_first_level := original
formal_copy_lane_filter_last_level := original
formal_copy_lane_filter_asymmetric_tap := original

formal_unit_lane_history_gate_reset := history_gate
formal_task_lane_history_gate_reset := proof
formal_unit_history_refill := load_rows
formal_task_history_refill := proof
formal_unit_lane_v_enable_row := load_rows
formal_task_lane_v_enable_row := trace
formal_copy_lane_v_enable_row := original
formal_unit_lane_plane_enable_reset := history_gate
formal_task_lane_plane_enable_reset := trace

# Release 1.4's SATD clock gates against release 1.3's ungated unit, and a control
# whose gate drops the cycle after a block. A second control drops that cycle only
# where a group of two loads in it after a group of three. Its first mismatch is at
# step 17, beyond what the plain trace reaches in its time limit, so its task assumes
# the proof's assertions up to step 16 and checks them from there on.
# formal/satd_release_1_3.sv comes from 'make formal-reference'.
formal_unit_satd_gates := satd_gates
formal_task_satd_gates := proof
formal_unit_lane_satd_block_flush := satd_gates
formal_task_lane_satd_block_flush := trace
formal_copy_lane_satd_block_flush := original
formal_unit_lane_satd_block_early_close := satd_gates
formal_task_lane_satd_block_early_close := late_trace
formal_copy_lane_satd_block_early_close := original

formal_unit_top_job_words := job_words
formal_task_top_job_words := proof
formal_unit_top_job_vectors_every_cycle := job_words
formal_task_top_job_vectors_every_cycle := trace

formal_patch = $(firstword $(wildcard $(FORMAL_ROOT)/tests/cases/mutants/$(1).patch $(FORMAL_ROOT)/tests/cases/mutants/controls/$(1).patch))

# $(call formal_run,NAME,UNIT,PATCH)
define formal_run
	rm -rf $(FORMAL_BUILD)/$(1)
	mkdir -p $(FORMAL_BUILD)/$(1)/original $(FORMAL_BUILD)/$(1)/mutant
	cp $(FORMAL_ROOT)/rtl/*.sv $(FORMAL_BUILD)/$(1)/original/
	cp $(FORMAL_ROOT)/rtl/*.sv $(FORMAL_BUILD)/$(1)/mutant/
	$(if $(3),cd $(FORMAL_BUILD)/$(1)/$(or $(formal_copy_$(1)),mutant) && patch -s -p2 < $(3))
	sed -i -E 's/\bfme_/mutant_fme_/g' $(FORMAL_BUILD)/$(1)/mutant/*.sv
	cp $(FORMAL_ROOT)/sim/icg_asap7.sv $(FORMAL_ROOT)/formal/*.sv $(FORMAL_ROOT)/formal/*.svh $(FORMAL_ROOT)/formal/$(2).sby $(FORMAL_BUILD)/$(1)/
	cd $(FORMAL_BUILD)/$(1) && { /usr/bin/time -f '%e' -o seconds $(SBY) -f $(2).sby -d run $(formal_task_$(1)) > sby.log 2>&1; echo $$? > exit; }
	printf '%s %s %ss\n' $(1) "$$(cat $(FORMAL_BUILD)/$(1)/run/status 2>/dev/null || echo ERROR)" \
		"$$(tail -n 1 $(FORMAL_BUILD)/$(1)/seconds)" > $(FORMAL_BUILD)/$(1)/verdict
endef

.PHONY: mutant-formal mutant-formal-controls
mutant-formal: $(addprefix mutant-formal-,$(FORMAL_PROOFS) $(FORMAL_GUARANTEES))
	@cat $(foreach name,$(FORMAL_PROOFS) $(FORMAL_GUARANTEES),$(FORMAL_BUILD)/$(name)/verdict)
	@! grep -L '^[a-z0-9_]* PASS ' $(foreach name,$(FORMAL_PROOFS) $(FORMAL_GUARANTEES),$(FORMAL_BUILD)/$(name)/verdict) | grep .

# A control is a mutant that changes an output, so its proof must end in a counterexample.
mutant-formal-controls: $(addprefix mutant-formal-,$(FORMAL_CONTROLS))
	@cat $(foreach name,$(FORMAL_CONTROLS),$(FORMAL_BUILD)/$(name)/verdict)
	@! grep -L '^[a-z0-9_]* FAIL ' $(foreach name,$(FORMAL_CONTROLS),$(FORMAL_BUILD)/$(name)/verdict) | grep .

.PHONY: $(addprefix mutant-formal-,$(FORMAL_PROOFS) $(FORMAL_GUARANTEES) $(FORMAL_CONTROLS))
$(addprefix mutant-formal-,$(FORMAL_PROOFS) $(FORMAL_CONTROLS)): mutant-formal-%:
	$(call formal_run,$*,$(formal_unit_$*),$(call formal_patch,$*))

$(addprefix mutant-formal-,$(FORMAL_GUARANTEES)): mutant-formal-%:
	$(call formal_run,$*,$(formal_unit_$*),)

# The release 1.3 SATD unit that the gate proof compares against, from its commit.
.PHONY: formal-reference
formal-reference:
	{ echo "// GENERATED by 'make formal-reference' from release 1.3's rtl/fme_satd.sv (commit 53f2722),"; \
	  echo "// with the module renamed, for the proof that the release 1.4 gates keep every register."; \
	  git -C $(FORMAL_ROOT) show 53f2722:rtl/fme_satd.sv | sed -E 's/^module fme_satd /module fme_satd_release_1_3 /'; \
	} > $(FORMAL_ROOT)/formal/satd_release_1_3.sv
