FLOW_DIR ?= $(BUILD_TOP)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FLOW_SDC ?= $(FUNC_SDC)
FLOW_THREADS ?= $(THREADS)
VIEWER ?= openroad

include tools/pnr.mk

FLOW_ENV = FLOW_TOP=$(TOP) FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC="$(FLOW_SDC)" FLOW_THREADS=$(FLOW_THREADS)

# a stage reruns only when the content of one of its inputs changes, because each input
# has a checksum file that is rewritten only when the checksum differs
FLOW_SUMS := $(FLOW_DIR)/sums
flow_sums = $(patsubst %,$(FLOW_SUMS)/%.sha256,$(1))

$(FLOW_SUMS)/%.sha256: % flow-inputs
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

flow_stage = @mkdir -p $(FLOW_DIR)/logs && rm -f $@ && echo "flow: $(1)" && \
	$(FLOW_ENV) $(call pnr_stage,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log)

FLOW_COMMON := flow/kit.tcl $(FLOW_SDC)

$(FLOW_DIR)/1_setup.odb: $(call flow_sums,$(FLOW_COMMON) flow/setup.tcl $(FLOW_NETLIST))
	$(call flow_stage,setup)

$(FLOW_DIR)/2_floorplan.odb: $(call flow_sums,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_DIR)/1_setup.odb)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/3_scan.odb: $(call flow_sums,$(FLOW_COMMON) flow/scan.tcl $(FLOW_DIR)/2_floorplan.odb)
	$(call flow_stage,scan)

$(FLOW_DIR)/4_grid.odb: $(call flow_sums,$(FLOW_COMMON) flow/grid.tcl $(FLOW_DIR)/3_scan.odb)
	$(call flow_stage,grid)

$(FLOW_DIR)/5_1_global.odb: $(call flow_sums,$(FLOW_COMMON) flow/place.tcl $(FLOW_DIR)/4_grid.odb)
	$(call flow_stage,place)

# spare cells in clusters over the placed logic, before the chains take in the spare flops
$(FLOW_DIR)/5_2_spares.odb: $(call flow_sums,$(FLOW_COMMON) flow/spares.tcl $(FLOW_DIR)/5_1_global.odb)
	$(call flow_stage,spares)

$(FLOW_DIR)/5_place.odb: $(call flow_sums,$(FLOW_COMMON) flow/stitch.tcl $(FLOW_DIR)/5_2_spares.odb)
	$(call flow_stage,stitch)

$(FLOW_DIR)/6_placed.odb: $(call flow_sums,$(FLOW_COMMON) flow/detail.tcl $(FLOW_DIR)/5_place.odb)
	$(call flow_stage,detail)

# written by the same stage
$(FLOW_DIR)/6_placed.v: $(FLOW_DIR)/6_placed.odb ;

# global route of the placed design for its overflow and congestion map, no detailed routing
$(FLOW_DIR)/7_congestion.png: $(call flow_sums,$(FLOW_COMMON) flow/route_estimate.tcl $(FLOW_DIR)/6_placed.odb)
	$(call flow_stage,route_estimate)
	@cat $(FLOW_DIR)/reports/7_route_estimate.txt

# pictures of the placed layout and its density
$(FLOW_DIR)/6_density.png: $(call flow_sums,flow/image.tcl $(FLOW_DIR)/6_placed.odb)
	@echo "flow: image"
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_DIR) $(VIEWER) -exit flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/image.log; exit 1; }

# floorplan and scan targets, utilization judged on the floorplan with scan flops and the rest on the placed design
FLOW_CHECKED ?= $(FLOW_DIR)/6_placed.odb
flow_check = FLOW_CHECK_DB=$(1) $(PNR_RUN) flow/check.tcl > $(2) 2>&1; status=$$?; \
	grep -E '^(pass|fail|utilization|density|[0-9]+ passed)' $(2) || tail -5 $(2); exit $$status

.PHONY: flow flow-place flow-spares flow-route-estimate flow-images flow-check flow-clean flow-inputs
flow: $(FLOW_DIR)/6_placed.odb $(FLOW_DIR)/7_congestion.png $(FLOW_DIR)/6_density.png
flow-place: $(FLOW_DIR)/5_place.odb
flow-spares: $(FLOW_DIR)/5_2_spares.odb
flow-route-estimate: $(FLOW_DIR)/7_congestion.png
flow-images: $(FLOW_DIR)/6_density.png
flow-check: $(FLOW_DIR)/3_scan.odb $(FLOW_CHECKED)
	@$(call flow_check,$(FLOW_DIR)/3_scan.odb,$(FLOW_DIR)/logs/check_floorplan.log)
	@$(call flow_check,$(FLOW_CHECKED),$(FLOW_DIR)/logs/check_placed.log)
flow-clean:
	rm -rf $(FLOW_DIR)
flow-inputs:

# clock tree, routing, final database and GDS
include flow/back.mk

# checks of the final layout that sign-off does not make, and the sign-off run
include flow/checks.mk

# the ECO revision on the routed base
include flow/eco.mk

# the metal-only revision on the ECO revision's layout
include flow/metal.mk

# views of both revisions for chip integration
include flow/handoff.mk
