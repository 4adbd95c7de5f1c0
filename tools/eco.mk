# synthesis of the patched RTL with the base's settings
$(ECO_SYNTH)/$(TOP).v: $(ECO_RTL_LIST) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/lanes
	rm -rf $(ECO_SYNTH)/stages $@
	@mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=$(TOP) $(GATESYN) tools/synth.tcl $(LANES) $(ECO_SYNTH) $(THREADS) $(FUNC_SDC) $$(cat $(ECO_RTL_LIST)) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/summary.txt

# The revision's netlist is proven equal to the patched RTL in two steps, because a check of the
# routed netlist against the RTL itself ended without an answer after an hour: the patched
# synthesis against the patched RTL, then the revision against the patched synthesis with every
# register paired by name, in functional mode. As in the base's check, the control rule is off,
# because the scan chains give a synchronizer's first stage a reader that synthesis lacks.
# Spare flops that only the scan chains read are left out of the revision's copy, with their
# outputs tied low, because the check leaves every register whose scan data they feed unproved.
ECO_EQ_DIR := $(shell readlink -m $(ECO_DIR))/eq

.PHONY: eco-equivalence
eco-equivalence: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH)/$(TOP).v
	$(call eq_run,$(ECO_EQ_DIR)/rtl,$(ECO_SYNTH)/$(TOP).v,$$(cat $(ECO_RTL_LIST)),$(ECO_SYNTH)/stages)
	rm -rf $(ECO_EQ_DIR)/netlist
	mkdir -p $(ECO_EQ_DIR)/netlist/in
	tclsh tools/drop_ports.tcl $(TOP) $(ECO_SYNTH)/$(TOP).v $(ECO_EQ_DIR)/netlist/in/synth.v scan_out
	tclsh tools/drop_ports.tcl $(TOP) $(ECO_FINAL)/$(TOP).v $(ECO_EQ_DIR)/netlist/ports.v scan_out
	python3 scripts/drop_spares.py --prefix $(SPARE_PREFIX) $(ECO_EQ_DIR)/netlist/ports.v $(ECO_EQ_DIR)/netlist/in/csum.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/synth.v']" \
		"  - ['in/csum.v']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(EQ_LIBERTY_LIST)]" \
		"registers: paired" \
		"clock: ['core_clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		> $(ECO_EQ_DIR)/netlist/job.yaml
	cd $(ECO_EQ_DIR)/netlist && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { status=$$?; tail -20 eqcheck.log; echo "equivalence check ended with exit $$status"; exit 1; }
	@grep -h 'Verdict' $(ECO_EQ_DIR)/netlist/eqcheck.log
