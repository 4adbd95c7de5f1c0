HANDOFF_DIR ?= build/handoff/$(TOP)
HANDOFF_FINAL ?= $(FLOW_FINAL)
HANDOFF_THREADS ?= 4
HANDOFF_DB ?= $(FLOW_DIR)/9_final.odb
HANDOFF_CORNERS := slow typ fast

# checksums as the flow keeps them, in a folder of their own
HANDOFF_SUMS := $(HANDOFF_DIR)/sums
handoff_sums = $(patsubst %,$(HANDOFF_SUMS)/%.sha256,$(1))

$(HANDOFF_SUMS)/%.sha256: % handoff-inputs
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

handoff_copy = @mkdir -p $(@D) && echo "handoff: $(@F)" && cp $(1) $@.part && mv $@.part $@

handoff_session = @mkdir -p $(HANDOFF_DIR)/logs && rm -f $@ && echo "handoff: $(@F)" && \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$@ $(2) \
	$(call pnr_stage,flow/$(1).tcl,$(HANDOFF_DIR)/logs/$(@F).log)

# layout and netlist as they are
$(HANDOFF_DIR)/$(TOP).gds: $(call handoff_sums,$(HANDOFF_FINAL)/$(TOP).gds)
	$(call handoff_copy,$(HANDOFF_FINAL)/$(TOP).gds)

$(HANDOFF_DIR)/$(TOP).v: $(call handoff_sums,$(HANDOFF_FINAL)/$(TOP).v)
	$(call handoff_copy,$(HANDOFF_FINAL)/$(TOP).v)

# abstract
$(HANDOFF_DIR)/$(TOP).lef: $(call handoff_sums,flow/abstract.tcl $(HANDOFF_DB))
	$(call handoff_session,abstract)

# parasitics, nominal from the extraction and scaled for slow and fast
$(HANDOFF_DIR)/$(TOP)_typ.spef: $(call handoff_sums,flow/parasitics.tcl $(HANDOFF_DB))
	$(call handoff_session,parasitics)

$(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef: $(HANDOFF_DIR)/$(TOP)_%.spef: \
		$(call handoff_sums,flow/spef_scale.tcl $(HANDOFF_DIR)/$(TOP)_typ.spef)
	@echo "handoff: $(@F)"
	@rm -f $@
	@tclsh flow/spef_scale.tcl $* $(HANDOFF_DIR)/$(TOP)_typ.spef $@.part && mv $@.part $@

# Each mode's constraints are written with the reference pins that the sign-off helper finds on
# this layout at every corner, so that the chip can read them without the helper. The written file
# is then read alone in a fresh session and must give the slack that the project's SDC gave.
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
handoff_sdc_env = HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_%s.spef HANDOFF_SLACKS=$(HANDOFF_DIR)/logs/$(@F).slack

$(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc: $(call handoff_sums,flow/handoff_timing.tcl \
		flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl constraints/csum_%.sdc $(HANDOFF_DB) $(HANDOFF_SPEFS))
	$(call handoff_session,handoff_sdc,HANDOFF_CONSTRAINTS=constraints/csum_$*.sdc $(handoff_sdc_env))
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CHECKED=$@ $(handoff_sdc_env) \
		$(call pnr_stage,flow/handoff_sdc_check.tcl,$(HANDOFF_DIR)/logs/$(@F).check.log)
	@grep -E '^(pass|corner)' $(HANDOFF_DIR)/logs/$(@F).check.log

# timing models, functional mode, one corner a session
HANDOFF_SDC := $(HANDOFF_DIR)/model/$(TOP)_func.sdc

# the clock port's driving cell would count into every arc of the model, so it is left out
$(HANDOFF_SDC): $(call handoff_sums,$(HANDOFF_DIR)/$(TOP)_func.sdc)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_DIR)/$(TOP)_func.sdc > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib): $(HANDOFF_DIR)/$(TOP)_%.lib: \
		$(call handoff_sums,flow/timing_model.tcl $(HANDOFF_DB) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP)_%.spef)
	$(call handoff_session,timing_model,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib))

# both revisions, the ECO revision's views written by the same rules from its own layout
.PHONY: handoff handoff-base handoff-eco handoff-clean handoff-inputs
handoff: handoff-base handoff-eco
handoff-base: $(HANDOFF_VIEWS)
handoff-eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).v
	@$(MAKE) --no-print-directory handoff-base HANDOFF_DIR=build/handoff/$(TOP)_eco \
		HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_DB=$(ECO_FLOW)/9_final.odb
.PHONY: handoff-metal
handoff-metal: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).v
	@$(MAKE) --no-print-directory handoff-base HANDOFF_DIR=build/handoff/$(TOP)_metal \
		HANDOFF_FINAL=$(METAL_FINAL) HANDOFF_DB=$(METAL_FLOW)/9_final.odb
handoff-clean:
	rm -rf build/handoff
handoff-inputs:
