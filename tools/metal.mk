# commands of the metal stage that OpenROAD's cannot express
METAL_COMMANDS := tools/metal_commands.tcl

# synthesis of the twice-patched RTL with the base's settings, its logic restricted to the
# functions that spares of the ECO revision's layout have
$(METAL_SYNTH)/csum.v: $(METAL_RTL_LIST) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/lanes $(METAL_SYNTH)/dont_use.txt
	rm -rf $(METAL_SYNTH)/stages $@
	@mkdir -p $(METAL_SYNTH)
	SYNTH_DONT_USE="$$(cat $(METAL_SYNTH)/dont_use.txt)" $(GATESYN) tools/synth.tcl $(LANES) $(METAL_SYNTH) $(THREADS) $(FUNC_SDC) $$(cat $(METAL_RTL_LIST)) > $(METAL_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(METAL_SYNTH)/synth.log; exit 1; }
	@cat $(METAL_SYNTH)/summary.txt

# As for the ECO revision, in two steps: the twice-patched synthesis against the twice-patched
# RTL, then the metal revision against that synthesis with every register paired by name,
# the unused spare flops left out.
METAL_EQ_DIR := $(shell readlink -m $(METAL_DIR))/eq

.PHONY: metal-equivalence
metal-equivalence: $(METAL_FINAL)/csum.v $(METAL_SYNTH)/csum.v
	$(call eq_run,$(METAL_EQ_DIR)/rtl,$(METAL_SYNTH)/csum.v,$$(cat $(METAL_RTL_LIST)),$(METAL_SYNTH)/stages)
	rm -rf $(METAL_EQ_DIR)/netlist
	mkdir -p $(METAL_EQ_DIR)/netlist/in
	tclsh tools/drop_ports.tcl csum $(METAL_SYNTH)/csum.v $(METAL_EQ_DIR)/netlist/in/synth.v scan_out
	tclsh tools/drop_ports.tcl csum $(METAL_FINAL)/csum.v $(METAL_EQ_DIR)/netlist/ports.v scan_out
	python3 scripts/drop_spares.py --prefix $(SPARE_PREFIX) $(METAL_EQ_DIR)/netlist/ports.v $(METAL_EQ_DIR)/netlist/in/csum.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/synth.v']" \
		"  - ['in/csum.v']" \
		"verilog_design1_top: 'csum'" \
		"verilog_design2_top: 'csum'" \
		"liberty_files: [$(EQ_LIBERTY_LIST)]" \
		"registers: paired" \
		"clock: ['core_clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		> $(METAL_EQ_DIR)/netlist/job.yaml
	cd $(METAL_EQ_DIR)/netlist && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { status=$$?; tail -20 eqcheck.log; echo "equivalence check ended with exit $$status"; exit 1; }
	@grep -h 'Verdict' $(METAL_EQ_DIR)/netlist/eqcheck.log
