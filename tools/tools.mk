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

$(SYNTH_DIR)/$(TOP).v: $(RTL_LIST) $(RTL) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/lanes
	@test -n "$(RTL)" || { echo "no sources under rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(TOP) $(GATESYN) tools/synth.tcl $(LANES) $(SYNTH_DIR) $(THREADS) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# the same synthesis with the unit borders kept, for the cell count by unit
$(UNITS_DIR)/csum.v: $(RTL_LIST) $(RTL) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/lanes
	@mkdir -p $(@D)
	rm -rf $(UNITS_DIR)/stages $@
	SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl $(LANES) $(UNITS_DIR) $(THREADS) $(FUNC_SDC) $(RTL) > $(UNITS_DIR)/synth.log 2>&1 \
		|| { tail -20 $(UNITS_DIR)/synth.log; exit 1; }

# equivalence
# the checker refuses paths through links and inputs in its working folder, so it runs in the resolved build folder with its inputs in in/
EQ_DIR := $(shell readlink -f build)/eq
EQ_WALL_S ?= 3600
EQ_LIBERTY_LIST := $(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBERTY),'$(realpath $(lib))'))

# an x of the reference, such as a read past the end of an array, can only be matched as a don't-care, which the verdict then names
# $(call eq_run,FOLDER,NETLIST,SOURCES,STAGES)
define eq_run
rm -rf $(1)
mkdir -p $(1)/in
$(GATESYN) ref --top $(TOP) $(if $(filter csum,$(TOP)),-G LANES=$(LANES)) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	|| { tail -20 $(1)/ref.log; exit 1; }
tclsh tools/drop_ports.tcl $(TOP) $(2) $(1)/in/csum.v scan_out
cp -r $(4) $(1)/in/stages
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
echo "golden_x: $$golden_x"; \
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/csum.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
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
	> $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	|| { status=$$?; tail -20 eqcheck.log; echo "equivalence check ended with exit $$status"; exit 1; }
@grep -h 'Verdict' $(1)/eqcheck.log
endef

equivalence:
	$(call eq_run,$(EQ_DIR),$(EQ_NETLIST),$(RTL),$(SYNTH_DIR)/stages)

# simulation
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 64x64_c2_bm_bist.v 512x64_c2_bm_bist.v)
POPPY_SIM := $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -DFUNCTIONAL $(if $(filter csum16,$(TOP)),-DCSUM16)

# four-state run of the RTL from unknown state, the cell models serving only the clock gate
XCHECK_DIR := $(BUILD_TOP)/xcheck
XCHECK_RTL_LIST ?= $(RTL_LIST)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(XCHECK_RTL_LIST)"
	@$(POPPY_SIM) -f $(XCHECK_RTL_LIST) $(SRAM_MODELS) $(addprefix -v ,$(SIM_MODELS)) tests/xcheck/csum_xcheck_tb.sv \
		--top csum_xcheck_tb $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -E '^(ERROR|core checks|XCHECK)' $(XCHECK_DIR)/xcheck.log | tail -25; \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
		tail -5 $(XCHECK_DIR)/xcheck.log; echo "xcheck failed, simulator exit $$status"; exit 1; fi

# the bench at another lane count, run from the case's build folder, where it finds tests/cases/$(LANES_CASE)
LANES_BENCH := $(sort $(wildcard tb/*.sv)) tests/lanes/csum_lanes.sv

.PHONY: lanes-sim
lanes-sim: lanes-case
	@test -d $(LANES_DIR)/tests/cases/$(LANES_CASE) || { echo "lanes-sim: no case $(LANES_DIR)/tests/cases/$(LANES_CASE)"; exit 1; }
	@sed 's|^|$(CURDIR)/|' $(RTL_LIST) > $(LANES_DIR)/files.f
	@echo "lanes-sim: $(LANES_CASE) at $(LANES_RUN) lanes"
	@cd $(LANES_DIR) && $(POPPY_SIM) -DCSUM_LANES=$(LANES_RUN) -f files.f $(SRAM_MODELS) $(addprefix -v ,$(SIM_MODELS)) \
		$(addprefix $(CURDIR)/,$(LANES_BENCH)) --top csum_tb --top csum_lanes +test=$(LANES_CASE) > bench.log 2>&1; status=$$?; \
	grep -E '^(ERROR|BENCH)|chips compared' bench.log | head -8; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 bench.log)" != "BENCH PASS" ]; then \
		echo "lanes-sim failed, simulator exit $$status"; exit 1; fi

# the sign-off bench on the 16-lane build, for runs that its sign-off list leaves out
BENCH16_DIR := build/bench16
BENCH16_ARGS ?= +test=carrier +then=resume

.PHONY: bench16-sim
bench16-sim:
	@mkdir -p $(BENCH16_DIR)
	@echo "bench16-sim: $(BENCH16_ARGS)"
	@$(POPPY_SIM) -DCSUM16 -f $(RTL_LIST) rtl/csum16.sv $(SRAM_MODELS) $(addprefix -v ,$(SIM_MODELS)) \
		$(sort $(wildcard tb/*.sv)) --top csum_tb $(BENCH16_ARGS) > $(BENCH16_DIR)/bench.log 2>&1; status=$$?; \
	grep -E '^(ERROR|BENCH)|chips compared' $(BENCH16_DIR)/bench.log | head -8; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(BENCH16_DIR)/bench.log)" != "BENCH PASS" ]; then \
		echo "bench16-sim failed, simulator exit $$status"; exit 1; fi

# runs beside the sign-off lists, one a line of their lists, where a line that starts with miss is a
# listed miss and must end in BENCH FAIL, because its pending row would be wrong if it passed
# $(call extra_runs,FOLDER,LISTS,SOURCES,BENCH FOLDER)
define extra_runs
@mkdir -p $(1)
@for list in $(2); do test -s $$list || { echo "no runs in $$list"; exit 1; }; done
@cat $(2) | { status=0; runs=0; failed=0; begin=$$(date +%s); \
while read -r first rest; do \
	[ -n "$$first" ] || continue; \
	if [ "$$first" = miss ]; then expected="BENCH FAIL"; plusargs="$$rest"; else expected="BENCH PASS"; plusargs="$$first$${rest:+ $$rest}"; fi; \
	name=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	start=$$(date +%s%N); \
	$(POPPY_SIM) $(3) $(SRAM_MODELS) $(addprefix -v ,$(SIM_MODELS)) $(sort $(wildcard $(4)/*.sv)) \
		--top csum_tb $$plusargs < /dev/null > $(1)/$$name.log 2>&1; simulator=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	last=$$(tail -1 $(1)/$$name.log); \
	runs=$$((runs + 1)); \
	if [ $$simulator -eq 0 ] && [ "$$last" = "$$expected" ]; then verdict=pass; else verdict=fail; status=1; failed=$$((failed + 1)); fi; \
	echo "$$verdict: $$plusargs: $$last, expected $$expected, simulator exit $$simulator, $$((seconds / 10)).$$((seconds % 10)) s"; \
	grep -E '^ERROR|chips compared|] sender |^FIGURE behind_grants' $(1)/$$name.log | head -5; \
done; \
echo "$(1): $$runs runs, $$failed not as listed, $$(( $$(date +%s) - begin )) s"; \
exit $$status; }
endef

EXTRA_RUNS ?= tb/extra_runs.txt
EXTRA16_RUNS ?= tb/extra_runs16.txt
EXTRA_ECO_RUNS ?= tb/extra_runs_eco.txt

.PHONY: bench-extra bench16-extra bench-eco-extra bench-metal-extra bench16-eco-extra
bench-extra:
	$(call extra_runs,build/extra,$(EXTRA_RUNS),-f $(RTL_LIST),tb)

bench16-extra:
	$(call extra_runs,build/extra16,$(EXTRA16_RUNS),-DCSUM16 -f $(RTL_LIST) rtl/csum16.sv,tb)

# The derived revisions run the list of their lane count and the ECO's own list, on their
# patched copies of the RTL and the bench, whose files are listed by a second make once the
# copy exists.
.PHONY: bench-eco-extra-runs bench-metal-extra-runs bench16-eco-extra-runs
bench-eco-extra:
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory bench-eco-extra-runs

bench-eco-extra-runs:
	$(call extra_runs,build/extra-eco,$(EXTRA_RUNS) $(EXTRA_ECO_RUNS),-f $(ECO_RTL_LIST),$(ECO_SRC)/tb)

bench-metal-extra:
	@$(MAKE) --no-print-directory metal-src
	@$(MAKE) --no-print-directory bench-metal-extra-runs

bench-metal-extra-runs:
	$(call extra_runs,build/extra-metal,$(EXTRA_RUNS) $(EXTRA_ECO_RUNS),-f $(METAL_RTL_LIST),$(METAL_SRC)/tb)

bench16-eco-extra:
	@$(MAKE) --no-print-directory TOP=csum16 eco-src
	@$(MAKE) --no-print-directory TOP=csum16 bench16-eco-extra-runs

bench16-eco-extra-runs:
	$(call extra_runs,build/extra16-eco,$(EXTRA16_RUNS) $(EXTRA_ECO_RUNS),-f $(ECO_RTL_LIST),$(ECO_SRC)/tb)

# The sign-off lists again in the simulator, where the arbiter checks of the bench are bound into
# the scheduler, which the sign-off bench may not do. TOP=csum16 takes its own list and build.
CHECK_DESIGN := $(if $(filter csum,$(TOP)),design.json,designs/$(TOP).json)
ECO_CHECK_DESIGN := $(if $(filter csum,$(TOP)),eco/design.json,eco/$(TOP)_design.json)
list_plusargs = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")'

.PHONY: bench-checks bench-eco-checks bench-eco-checks-runs
bench-checks:
	@mkdir -p $(BUILD_TOP)/checks
	@$(list_plusargs) $(CHECK_DESIGN) > $(BUILD_TOP)/checks/runs.txt
	$(call extra_runs,$(BUILD_TOP)/checks,$(BUILD_TOP)/checks/runs.txt,-f $(RTL_LIST),tb)

bench-eco-checks:
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory bench-eco-checks-runs

bench-eco-checks-runs:
	@mkdir -p $(BUILD_TOP)/checks-eco
	@$(list_plusargs) $(ECO_CHECK_DESIGN) > $(BUILD_TOP)/checks-eco/runs.txt
	$(call extra_runs,$(BUILD_TOP)/checks-eco,$(BUILD_TOP)/checks-eco/runs.txt,-f $(ECO_RTL_LIST),$(ECO_SRC)/tb)

# Each check of the bench on a copy of the RTL with one edit that breaks its rule. A line passes
# only where the run fails and its first error is that check's message. A line that names its
# edit apart from the check (EDIT:CHECK) takes tests/broken/EDIT.patch.
BROKEN_DIR := build/broken
BROKEN_RUNS ?= tests/broken/runs.txt

.PHONY: broken-rtl
broken-rtl:
	@test -s $(BROKEN_RUNS) || { echo "no runs in $(BROKEN_RUNS)"; exit 1; }
	@status=0; \
	while read -r line build plusargs; do \
		case "$$line" in ''|'#'*) continue ;; esac; \
		edit=$${line%%:*}; \
		check=$${line#*:}; \
		name=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
		dir=$(BROKEN_DIR)/$$edit-$$build-$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r rtl $$dir/; \
		if ! test -f tests/broken/$$edit.patch || ! patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/broken/$$edit.patch > $$dir/patch.log 2>&1; then \
			echo "fail: $$line ($$build): tests/broken/$$edit.patch is missing or does not apply"; status=1; continue; \
		fi; \
		case "$$build" in \
			csum) list=files.f; defines= ;; \
			csum16) list=csum16.f; defines=-DCSUM16 ;; \
			*) echo "fail: $$check: unknown build $$build"; status=1; continue ;; \
		esac; \
		sed "s|^rtl/|$$dir/rtl/|" rtl/$$list > $$dir/files.f; \
		start=$$(date +%s%N); \
		$(POPPY_SIM) $$defines -f $$dir/files.f $(SRAM_MODELS) $(addprefix -v ,$(SIM_MODELS)) $(sort $(wildcard tb/*.sv)) \
			--top csum_tb $$plusargs < /dev/null > $$dir/bench.log 2>&1; simulator=$$?; \
		seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		first=$$(grep -m1 '^ERROR' $$dir/bench.log); \
		last=$$(tail -1 $$dir/bench.log); \
		if [ $$simulator -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=fail; why="the run passed"; \
		elif echo "$$first" | grep -qE " $$check[ :]"; then verdict=pass; why="the run failed on $$check"; \
		else verdict=fail; why="the run failed, but not first on $$check"; fi; \
		[ $$verdict = pass ] || status=1; \
		echo "$$verdict: $$line ($$build, $$plusargs): $$why, simulator exit $$simulator, $$((seconds / 10)).$$((seconds % 10)) s"; \
		[ -z "$$first" ] || echo "  $$first"; \
	done < $(BROKEN_RUNS); \
	exit $$status

# every chain traced in the netlist, then shifted in test mode from unknown state
SCAN_DIR ?= $(BUILD_TOP)/scancheck
SCAN_NETLIST ?= $(FLOW_DIR)/6_placed.v

.PHONY: scan-check
scan-check:
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-check: $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/lengths.txt; trace=$$?; \
	$(POPPY_SIM) -nospecify $(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/csum_scan_tb.sv \
		--top csum_scan_tb +chains=$(SCAN_DIR)/lengths.txt > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E '^(ERROR|chain |SCAN)' $(SCAN_DIR)/shift.log | tail -40; \
	if [ $$trace -ne 0 ] || [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log; then \
		tail -3 $(SCAN_DIR)/shift.log; echo "scan-check failed, trace exit $$trace, simulator exit $$status"; exit 1; fi

FORCE:
.PHONY: FORCE

# activity of the final netlist in idle and in a window of the workload, for the power check
POWER_DIR := $(BUILD_TOP)/powercheck
POWER_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
POWER_BENCH := $(sort $(wildcard tb/*.sv))
POWER_SIM = $(POPPY_SIM) -nospecify $(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODELS) $(POWER_NETLIST)

.PHONY: power-activity
power-activity:
	@test -f $(POWER_NETLIST) || { echo "power-activity: no netlist $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/idle.vcd $(POWER_DIR)/load.vcd
	@echo "power-activity: $(POWER_NETLIST)"
	@$(POWER_SIM) tests/power/csum_idle_tb.sv --top csum_idle_tb +vcd=$(POWER_DIR)/idle.vcd \
		> $(POWER_DIR)/idle.log 2>&1; status=$$?; \
	grep -E '^(ERROR|ready|window|IDLE)' $(POWER_DIR)/idle.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'IDLE PASS' $(POWER_DIR)/idle.log; then \
		tail -3 $(POWER_DIR)/idle.log; echo "idle simulation failed, simulator exit $$status"; exit 1; fi
	@$(POWER_SIM) $(POWER_BENCH) tests/power/csum_load_tb.sv --top csum_load_tb +test=workload +vcd=$(POWER_DIR)/load.vcd \
		> $(POWER_DIR)/load.log 2>&1; status=$$?; \
	grep -E '^(ERROR|window|LOAD)' $(POWER_DIR)/load.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'LOAD PASS' $(POWER_DIR)/load.log; then \
		tail -3 $(POWER_DIR)/load.log; echo "workload simulation failed, simulator exit $$status"; exit 1; fi
