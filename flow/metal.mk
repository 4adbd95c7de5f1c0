SPARE_PREFIX ?= spare_
METAL_REACH ?= 500

METAL_SYNTH := $(METAL_DIR)/synth
METAL_FLOW := $(METAL_DIR)/flow
METAL_FINAL := $(METAL_FLOW)/final

# logic masters whose function no spare has, left out of the twice-patched synthesis
$(METAL_SYNTH)/dont_use.txt: scripts/spare_masters.py $(ECO_FLOW)/9_final.v
	@mkdir -p $(@D)
	python3 scripts/spare_masters.py --spare-prefix $(SPARE_PREFIX) $(addprefix --liberty ,$(ECO_LIBERTY)) \
		$(ECO_FLOW)/9_final.v > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

include tools/metal.mk

# The ECO revision's database must come from the ECO RTL of this checkout, or its differences
# would join the metal revision's, so its netlist is first compared with the ECO synthesis.
$(METAL_FLOW)/reports/base_cones.txt: scripts/eco_cones.py $(ECO_SYNTH)/csum.v $(ECO_FLOW)/9_final.v $(ECO_FLOW)/9_final.def
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --base $(ECO_FLOW)/9_final.v --placement $(ECO_FLOW)/9_final.def \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-port 'scan_out\[\d+\]' $(ID_HELD) \
		--patched $(ECO_SYNTH)/csum.v --expect-unchanged --edits $(@D)/base_edits.tcl --report $@.part
	mv $@.part $@

# Bits of the identification word change by moving their readers to the other tie cell of each
# pair, as in the ECO stage, so that the spares take only the rest of the change.
$(METAL_FLOW)/id_base.v $(METAL_FLOW)/id_edits.tcl: scripts/id_ties.py $(ECO_FLOW)/9_final.v $(METAL_SYNTH)/csum.v
	@mkdir -p $(METAL_FLOW)/reports
	python3 scripts/id_ties.py --base $(ECO_FLOW)/9_final.v --patched $(METAL_SYNTH)/csum.v \
		--netlist $(METAL_FLOW)/id_base.v --edits $(METAL_FLOW)/id_edits.tcl --report $(METAL_FLOW)/reports/id_ties.txt

# edits from the ECO revision's netlist with those moves made and the twice-patched synthesis, on free spares
$(METAL_FLOW)/edits.tcl: scripts/metal_edits.py scripts/eco_cones.py $(METAL_SYNTH)/csum.v $(METAL_FLOW)/reports/base_cones.txt \
		$(METAL_FLOW)/id_base.v
	python3 scripts/metal_edits.py --base $(METAL_FLOW)/id_base.v --placement $(ECO_FLOW)/9_final.def \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-port 'scan_out\[\d+\]' $(ID_HELD) --patched $(METAL_SYNTH)/csum.v \
		--prefix metal --spare-prefix $(SPARE_PREFIX) --reach $(METAL_REACH) $(METAL_EDIT_ARGS) \
		--edits $@.part --report $(METAL_FLOW)/reports/metal_cones.txt
	mv $@.part $@

$(METAL_FLOW)/all_edits.tcl: $(METAL_FLOW)/id_edits.tcl $(METAL_FLOW)/edits.tcl
	cat $^ > $@

# the edits on the ECO revision's final database, routed on metal and via layers alone
$(METAL_FLOW)/9_final.odb: private FLOW_DIR = $(METAL_FLOW)
$(METAL_FLOW)/9_final.odb: private FLOW_ENV += PNR_SETTINGS=$(PNR_SETTINGS) METAL_COMMANDS=$(METAL_COMMANDS) \
	METAL_BASE_DB=$(ECO_FLOW)/9_final.odb METAL_EDITS=$(METAL_FLOW)/all_edits.tcl

$(METAL_FLOW)/9_final.odb: flow/metal.tcl $(METAL_FLOW)/all_edits.tcl $(ECO_FLOW)/9_final.odb $(FLOW_COMMON) $(PNR_SETTINGS) \
		$(METAL_COMMANDS)
	$(call flow_stage,metal)
	@cat $(METAL_FLOW)/reports/metal.txt

$(METAL_FLOW)/8_route.odb $(METAL_FINAL)/csum.def $(METAL_FINAL)/csum.v: $(METAL_FLOW)/9_final.odb ;

$(METAL_FINAL)/csum.gds: flow/gds.py $(METAL_FINAL)/csum.def
	@echo "flow: gds"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(METAL_FINAL)/csum.def -rd output=$@ > $(METAL_FLOW)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(METAL_FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(METAL_FLOW)/logs/gds.log

.PHONY: metal metal-synth metal-edits metal-final
metal: $(METAL_FINAL)/csum.gds metal-equivalence
metal-synth: $(METAL_SYNTH)/csum.v
metal-edits: $(METAL_FLOW)/edits.tcl
metal-final: $(METAL_FINAL)/csum.def $(METAL_FINAL)/csum.v

# the project's own checks on the revision, sign-off's parasitics from build/signoff/csum_metal
METAL_SIGNOFF_OUT ?= build/signoff/csum_metal

.PHONY: metal-flow-check metal-scan-check metal-clock-check metal-power-check
metal-flow-check: $(METAL_FLOW)/8_route.odb
	@FLOW_CHECK_ADDED_FLOPS=4 $(call flow_check,$(METAL_FLOW)/8_route.odb,$(METAL_FLOW)/logs/check_routed.log)

metal-scan-check: $(METAL_FINAL)/csum.v
	$(MAKE) scan-check SCAN_NETLIST=$(METAL_FINAL)/csum.v SCAN_DIR=$(METAL_DIR)/scancheck

metal-clock-check: $(METAL_FLOW)/9_final.odb
	@$(MAKE) --no-print-directory clock-check CHECK_DB=$(METAL_FLOW)/9_final.odb FLOW_FINAL=$(METAL_FINAL) \
		SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) CLOCK_DIR=$(METAL_DIR)/clockcheck

metal-power-check: $(METAL_FLOW)/9_final.odb
	@$(MAKE) --no-print-directory power-check CHECK_DB=$(METAL_FLOW)/9_final.odb FLOW_FINAL=$(METAL_FINAL) \
		SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) POWER_DIR=$(METAL_DIR)/powercheck POWER_NETLIST=$(METAL_FINAL)/csum.v \
		POWER_BENCH="$(sort $(wildcard $(METAL_SRC)/tb/*.sv))"
