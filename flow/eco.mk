# expanded here, because the ECO's own stages set FLOW_DIR to the ECO's folder
ECO_BASE ?= $(FLOW_DIR)
ECO_BASE := $(ECO_BASE)
ECO_BASE_SPEF ?= $(PARASITICS)
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_BUDGET ?= 250

# taps farther than this (um) from a weak base driver get a buffer beside it
ECO_TAP_DISTANCE := 150

ECO_DIR := $(BUILD_TOP)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_LIST := $(ECO_SRC)/files.f
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# RTL and bench with their patches, in a copy
$(ECO_RTL_LIST): $(RTL_LIST) $(RTL) $(wildcard tb/*) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH))
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/$(RTL_LIST) > $@

include tools/eco.mk

eco_cones = python3 scripts/eco_cones.py --placement $(ECO_BASE)/9_final.def \
	$(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-port 'scan_out\[\d+\]' --spare-prefix spare_ --budget $(ECO_BUDGET) $(ID_HELD)

# The base database must come from the RTL of this checkout, or its differences would join the
# ECO's, so its netlist is first compared with the unpatched synthesis.
$(ECO_FLOW)/reports/base_cones.txt: scripts/eco_cones.py $(SYNTH_DIR)/$(TOP).v $(ECO_BASE)/9_final.v $(ECO_BASE)/9_final.def
	@mkdir -p $(@D)
	$(eco_cones) --base $(ECO_BASE)/9_final.v --patched $(SYNTH_DIR)/$(TOP).v --expect-unchanged \
		--edits $(@D)/base_edits.tcl --report $@.part
	mv $@.part $@

# The identification word comes from tie cells, so a revision changes a bit by moving its readers
# to the other cell of the bit's pair. The cones are then compared on the base with those moves
# made, so that they hold no identification logic, and the tie cells are read as named sources.
ID_HELD := --held '.*\.g_bit\[[0-9]+\]\.u_(high|low)'
ECO_EDIT_BASE := $(ECO_FLOW)/id_base.v
ECO_EDITS := $(ECO_FLOW)/all_edits.tcl

$(ECO_FLOW)/id_base.v $(ECO_FLOW)/id_edits.tcl: scripts/id_ties.py $(ECO_BASE)/9_final.v $(ECO_SYNTH)/$(TOP).v
	@mkdir -p $(ECO_FLOW)/reports
	python3 scripts/id_ties.py --base $(ECO_BASE)/9_final.v --patched $(ECO_SYNTH)/$(TOP).v \
		--netlist $(ECO_FLOW)/id_base.v --edits $(ECO_FLOW)/id_edits.tcl --report $(ECO_FLOW)/reports/id_ties.txt

$(ECO_FLOW)/all_edits.tcl: $(ECO_FLOW)/id_edits.tcl $(ECO_FLOW)/edits.tcl
	cat $^ > $@

$(ECO_FLOW)/edits.tcl: scripts/eco_cones.py $(ECO_SYNTH)/$(TOP).v $(ECO_FLOW)/reports/base_cones.txt $(ECO_EDIT_BASE)
	$(eco_cones) --base $(ECO_EDIT_BASE) --patched $(ECO_SYNTH)/$(TOP).v --edits $@ --report $(ECO_FLOW)/reports/eco_cones.txt

# the new registers that the revision's sign-off configuration names, rewritten only when they change
ECO_CONFIG := signoff/$(TOP)_eco.toml
$(ECO_FLOW)/new_registers.txt: $(ECO_CONFIG)
	@mkdir -p $(@D)
	@python3 -c 'import sys, tomllib; print("\n".join(tomllib.load(open(sys.argv[1], "rb"))["vars"]["new_registers"]))' $< > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# edits on the routed base, placed beside their cells and routed again, then fill and GDS as for the base
$(ECO_FLOW)/8_route.odb $(ECO_FLOW)/9_final.odb: private FLOW_DIR = $(ECO_FLOW)
$(ECO_FLOW)/8_route.odb: private FLOW_ENV += PNR_SETTINGS=$(PNR_SETTINGS) ECO_BASE_DB=$(ECO_BASE)/9_final.odb \
	ECO_EDITS=$(ECO_EDITS) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_REGISTERS=$(ECO_FLOW)/new_registers.txt \
	$(if $(ECO_TAP_DISTANCE),ECO_TAP_DISTANCE=$(ECO_TAP_DISTANCE))

$(ECO_FLOW)/8_route.odb: flow/eco.tcl $(ECO_EDITS) $(ECO_FLOW)/new_registers.txt $(ECO_BASE)/9_final.odb \
		$(FLOW_COMMON) $(PNR_SETTINGS)
	$(call flow_stage,eco)
	@cat $(ECO_FLOW)/reports/eco.txt

$(ECO_FLOW)/9_final.odb: flow/finish.tcl $(ECO_FLOW)/8_route.odb $(FLOW_COMMON)
	$(call flow_stage,finish)

$(ECO_FLOW)/9_final.def $(ECO_FLOW)/9_final.v $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v: $(ECO_FLOW)/9_final.odb ;

$(ECO_FINAL)/$(TOP).gds: flow/gds.py $(ECO_FINAL)/$(TOP).def
	@echo "flow: gds"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(ECO_FINAL)/$(TOP).def -rd output=$@ > $(ECO_FLOW)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_FLOW)/logs/gds.log

# scan chains of the revision, with the new flops stitched in
.PHONY: eco eco-src eco-synth eco-edits eco-route eco-final eco-scan-check eco-clean
eco: $(ECO_FINAL)/$(TOP).gds eco-equivalence
eco-src: $(ECO_RTL_LIST)
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco-edits: $(ECO_FLOW)/edits.tcl
eco-route: $(ECO_FLOW)/8_route.odb
eco-final: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v
eco-scan-check: $(ECO_FINAL)/$(TOP).v
	$(MAKE) scan-check SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_DIR=$(ECO_DIR)/scancheck
eco-clean:
	rm -rf $(ECO_DIR)

# The metal revision is the ECO revision with a second pair of patches, so its
# copy takes the underrun patches first.
METAL_RTL_PATCH ?= eco/metal_rtl.patch
METAL_TB_PATCH ?= eco/metal_tb.patch

METAL_DIR := $(BUILD_TOP)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_RTL_LIST := $(METAL_SRC)/files.f

$(METAL_RTL_LIST): $(RTL_LIST) $(RTL) $(wildcard tb/*) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(METAL_RTL_PATCH) $(METAL_TB_PATCH)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH))
	patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	$(if $(METAL_TB_PATCH),patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_TB_PATCH))
	sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(METAL_SRC)/$(RTL_LIST) > $@

.PHONY: metal-src metal-xcheck metal-clean
metal-src: $(METAL_RTL_LIST)
metal-xcheck: $(METAL_RTL_LIST)
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL_LIST=$(METAL_RTL_LIST) XCHECK_DIR=$(METAL_DIR)/xcheck XCHECK_ARGS=+revision=03
metal-clean:
	rm -rf $(METAL_DIR)

# the project's own checks on the revision, with sign-off's parasitics of the revision
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco

.PHONY: eco-xcheck eco-flow-check eco-clock-check eco-power-check
eco-xcheck: $(ECO_RTL_LIST)
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL_LIST=$(ECO_RTL_LIST) XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_ARGS=+revision=02

eco-flow-check: $(ECO_FLOW)/8_route.odb
	@FLOW_CHECK_ADDED_FLOPS=4 $(call flow_check,$(ECO_FLOW)/8_route.odb,$(ECO_FLOW)/logs/check_routed.log)

eco-clock-check: $(ECO_FLOW)/9_final.odb
	@$(MAKE) --no-print-directory clock-check CHECK_DB=$(ECO_FLOW)/9_final.odb FLOW_FINAL=$(ECO_FINAL) \
		SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CLOCK_DIR=$(ECO_DIR)/clockcheck

eco-power-check: $(ECO_FLOW)/9_final.odb
	@$(MAKE) --no-print-directory power-check CHECK_DB=$(ECO_FLOW)/9_final.odb FLOW_FINAL=$(ECO_FINAL) \
		SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) POWER_DIR=$(ECO_DIR)/powercheck POWER_NETLIST=$(ECO_FINAL)/$(TOP).v \
		POWER_BENCH="$(sort $(wildcard $(ECO_SRC)/tb/*.sv))"
