HANDOFF_DIR ?= build/handoff/$(TOP)
HANDOFF_FINAL ?= $(FLOW_FINAL)
HANDOFF_THREADS ?= 4
HANDOFF_DB ?= $(FLOW_DIR)/9_final.odb
HANDOFF_CORNERS := slow typ fast

# timing and extraction as in sign-off, in OpenROAD
HANDOFF_TIMER = openroad -exit -no_init -threads $(HANDOFF_THREADS)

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

# parasitics as sign-off extracts them, nominal from the final DEF and scaled for slow and fast
$(HANDOFF_DIR)/$(TOP)_typ.spef: $(call handoff_sums,flow/handoff_parasitics.tcl $(HANDOFF_FINAL)/$(TOP).def)
	@mkdir -p $(HANDOFF_DIR)/logs && rm -f $@ && echo "handoff: $(@F)"
	@HANDOFF_DEF=$(HANDOFF_FINAL)/$(TOP).def HANDOFF_OUT=$@.part $(HANDOFF_TIMER) flow/handoff_parasitics.tcl \
		> $(HANDOFF_DIR)/logs/$(@F).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(@F).log; exit 1; }
	@mv $@.part $@

$(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef: $(HANDOFF_DIR)/$(TOP)_%.spef: \
		$(call handoff_sums,flow/spef_scale.tcl $(HANDOFF_DIR)/$(TOP)_typ.spef)
	@echo "handoff: $(@F)"
	@rm -f $@
	@tclsh flow/spef_scale.tcl $* $(HANDOFF_DIR)/$(TOP)_typ.spef $@.part && mv $@.part $@

# Each mode's constraints are written for every corner, with the reference pins that the
# sign-off helper picks in a session of that corner alone, as sign-off does, so that the chip can
# read them without the helper. The written file is then read alone in a fresh session and must
# give the slack that the project's SDC gave.
HANDOFF_MODES := func shift
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# $(call handoff_timing,SCRIPT,MODE_CORNER,LOG) runs a timing session of the views at one corner
handoff_timing = HANDOFF_CORNER=$(call handoff_corner,$(2)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_TOP=$(TOP) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(call handoff_corner,$(2)).spef HANDOFF_SLACKS=$(HANDOFF_DIR)/logs/$(TOP)_$(2).slack \
	$(HANDOFF_TIMER) flow/$(1).tcl > $(3) 2>&1

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(call handoff_sums,flow/handoff_timing.tcl flow/handoff_sdc.tcl \
		flow/handoff_sdc_check.tcl $(foreach mode,$(HANDOFF_MODES),constraints/csum_$(mode).sdc) \
		$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS))
	@mkdir -p $(HANDOFF_DIR)/logs && rm -f $@ && echo "handoff: $(@F)"
	@HANDOFF_CONSTRAINTS=constraints/csum_$(call handoff_mode,$*).sdc HANDOFF_OUT=$@ \
		$(call handoff_timing,handoff_sdc,$*,$(HANDOFF_DIR)/logs/$(@F).log) || { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/$(@F).log; exit 1; }
	@grep '^reference' $(HANDOFF_DIR)/logs/$(@F).log
	@HANDOFF_CHECKED=$@ $(call handoff_timing,handoff_sdc_check,$*,$(HANDOFF_DIR)/logs/$(@F).check.log) \
		|| { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/$(@F).check.log; exit 1; }
	@grep -E '^(pass|corner)' $(HANDOFF_DIR)/logs/$(@F).check.log

# timing models, functional mode, one corner a session, each from its own corner's SDC; the
# clock port's driving cell would count into every arc of the model, so it is left out
HANDOFF_MODEL_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model/$(TOP)_func_$(corner).sdc)
$(HANDOFF_MODEL_SDCS): $(HANDOFF_DIR)/model/$(TOP)_func_%.sdc: $(call handoff_sums,$(HANDOFF_DIR)/$(TOP)_func_%.sdc)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_DIR)/$(TOP)_func_$*.sdc > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib): $(HANDOFF_DIR)/$(TOP)_%.lib: \
		$(call handoff_sums,flow/timing_model.tcl $(HANDOFF_DB) $(HANDOFF_DIR)/model/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_%.spef)
	$(call handoff_session,timing_model,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model/$(TOP)_func_$*.sdc \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(notdir $(HANDOFF_SDCS)) \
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

# Port slacks of the views against sign-off's, in every mode and at every corner: each port's
# worst path in sign-off's report is timed again on the netlist, SPEF and SDC of the hand-off.
# Sign-off's reports must be newer than the layout of the views.
HANDOFF_SIGNOFF ?= build/signoff/$(notdir $(HANDOFF_DIR))
HANDOFF_TOLERANCE ?= 0.001
handoff_signoff_slow := slow_1p08V_125C
handoff_signoff_typ := typ_1p20V_25C
handoff_signoff_fast := fast_1p32V_m40C
HANDOFF_COMPARES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare/$(mode)_$(corner).log))

$(HANDOFF_COMPARES): $(HANDOFF_DIR)/compare/%.log: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(TOP).v handoff-inputs
	@mkdir -p $(@D)
	@facts=$(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$*)/$(handoff_signoff_$(call handoff_corner,$*))/sta.tsv; \
	test -f $$facts -a $$facts -nt $(HANDOFF_FINAL)/$(TOP).def || { echo "fail: $$facts is missing or older than the layout"; exit 1; }; \
	HANDOFF_CHECKED=$(HANDOFF_DIR)/$(TOP)_$*.sdc HANDOFF_FACTS=$$facts HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_OUT=$(@D)/$*.txt $(call handoff_timing,handoff_compare,$*,$@); status=$$?; \
	grep -E '^(reference|largest|pass|fail|Error)' $@ | sed 's/^/$(notdir $(HANDOFF_DIR)) $*: /'; \
	grep -q '^pass' $@ || status=1; \
	test $$status -eq 0 || echo "$(notdir $(HANDOFF_DIR)) $*: see $@"; \
	exit $$status

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_COMPARES)

.PHONY: handoff-eco-compare handoff-metal-compare
handoff-eco-compare:
	@$(MAKE) --no-print-directory handoff-compare HANDOFF_DIR=build/handoff/$(TOP)_eco \
		HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_DB=$(ECO_FLOW)/9_final.odb
handoff-metal-compare:
	@$(MAKE) --no-print-directory handoff-compare HANDOFF_DIR=build/handoff/$(TOP)_metal \
		HANDOFF_FINAL=$(METAL_FINAL) HANDOFF_DB=$(METAL_FLOW)/9_final.odb
