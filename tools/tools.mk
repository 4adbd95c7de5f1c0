GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export TMPDIR := /tmp
comma := ,

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBERTY := \
	$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
$(SYNTH_DIR)/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_DIR)/csum.v: $(RTL_LIST) $(RTL) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/lanes
	@test -n "$(RTL)" || { echo "no sources under rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	$(GATESYN) tools/synth.tcl $(LANES) $(SYNTH_DIR) $(THREADS) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# equivalence
# the checker refuses paths through links and inputs in its working folder, so it runs in the resolved build folder with its inputs in in/
EQ_DIR := $(shell readlink -f build)/eq
EQ_WALL_S ?= 3600
EQ_LIBERTY_LIST := $(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBERTY),'$(realpath $(lib))'))

# an x of the reference, such as a read past the end of an array, can only be matched as a don't-care, which the verdict then names
eqcheck:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top csum -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/drop_ports.tcl csum $(EQ_NETLIST) $(EQ_DIR)/in/csum.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	echo "golden_x: $$golden_x"; \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/csum.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'csum'" \
		"verilog_design2_top: 'csum'" \
		"liberty_files: [$(EQ_LIBERTY_LIST)]" \
		"mode: replace" \
		"golden_x: $$golden_x" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {core_rst_n: 0, ring_rst_n: 0}" \
		"reset_cycles: 4" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		> $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { status=$$?; tail -20 eqcheck.log; echo "equivalence check ended with exit $$status"; exit 1; }
	@grep -h 'Verdict' $(EQ_DIR)/eqcheck.log

FORCE:
.PHONY: FORCE
