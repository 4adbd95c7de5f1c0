FLOW_FINAL := $(FLOW_DIR)/final
KLAYOUT ?= klayout

# router settings that OpenROAD's commands cannot express
PNR_SETTINGS ?= tools/pnr_settings.tcl
$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/8_route.odb: private FLOW_ENV += PNR_SETTINGS=$(PNR_SETTINGS)

$(FLOW_DIR)/7_cts.odb: $(call flow_sums,$(FLOW_COMMON) $(PNR_SETTINGS) flow/cts.tcl $(FLOW_DIR)/6_placed.odb)
	$(call flow_stage,cts)

$(FLOW_DIR)/8_route.odb: $(call flow_sums,$(FLOW_COMMON) $(PNR_SETTINGS) flow/route.tcl $(FLOW_DIR)/7_cts.odb)
	$(call flow_stage,route)

$(FLOW_DIR)/9_final.odb: $(call flow_sums,$(FLOW_COMMON) flow/finish.tcl $(FLOW_DIR)/8_route.odb)
	$(call flow_stage,finish)

# written by the same stage
$(FLOW_DIR)/9_final.def $(FLOW_DIR)/9_final.v $(FLOW_FINAL)/$(TOP).def $(FLOW_FINAL)/$(TOP).v: $(FLOW_DIR)/9_final.odb ;

# the DEF streamed with the kit's layer map, the cells' and memories' own layouts merged in
$(FLOW_FINAL)/$(TOP).gds: $(call flow_sums,flow/gds.py $(FLOW_FINAL)/$(TOP).def)
	@echo "flow: gds"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FLOW_FINAL)/$(TOP).def -rd output=$@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

# every spare with its master, place and cluster in the final layout
$(FLOW_DIR)/reports/spares.txt: $(call flow_sums,flow/spares_report.tcl $(FLOW_DIR)/9_final.odb)
	$(call flow_stage,spares_report)
	@tail -3 $@

.PHONY: cts route final gds
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
final: $(FLOW_FINAL)/$(TOP).def $(FLOW_FINAL)/$(TOP).v $(FLOW_DIR)/reports/spares.txt
gds: $(FLOW_FINAL)/$(TOP).gds $(FLOW_DIR)/reports/spares.txt

# picture of the routed layout
.PHONY: final-image
final-image: $(FLOW_FINAL)/$(TOP).def
	@QT_QPA_PLATFORM=offscreen FLOW_TOP=$(TOP) FLOW_RESULTS=$(FLOW_DIR) $(VIEWER) -exit flow/image_final.tcl > $(FLOW_DIR)/logs/image_final.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/image_final.log; exit 1; }

# the same layout with the spare clusters highlighted
.PHONY: spares-image
spares-image: $(FLOW_FINAL)/$(TOP).def
	@QT_QPA_PLATFORM=offscreen FLOW_TOP=$(TOP) FLOW_RESULTS=$(FLOW_DIR) $(VIEWER) -exit flow/image_spares.tcl > $(FLOW_DIR)/logs/image_spares.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/image_spares.log; exit 1; }
