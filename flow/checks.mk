CHECK_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff/$(TOP)
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
CHECK_DB ?= $(FLOW_DIR)/9_final.odb

# parasitics as sign-off extracts them, one file a corner
spef_slow := $(PARASITICS)/slow_1p08V_125C.spef
spef_typ := $(PARASITICS)/typ_1p20V_25C.spef
spef_fast := $(PARASITICS)/fast_1p32V_m40C.spef
sdc_func := $(FUNC_SDC)
sdc_shift := constraints/csum_shift.sdc

# parasitics extracted before the layout was last written would be read against other nets
fresh = test -f $(1) && test $(1) -nt $(FLOW_FINAL)/$(TOP).def \
	|| { echo "$(1) is missing or older than $(FLOW_FINAL)/$(TOP).def, run sign-off on this layout first"; exit 1; }

# insertion delay and skew at every corner and mode
CLOCK_DIR := $(BUILD_TOP)/clockcheck
clock_run = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(sdc_$(1)) CLOCK_SPEF=$(spef_$(2)) CLOCK_DB=$(CHECK_DB) \
	FLOW_THREADS=$(CHECK_THREADS) FLOW_TOP=$(TOP) $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 || status=1; \
	grep -E '^(latency|memories|pass|fail)' $(CLOCK_DIR)/$(1)_$(2).log || { tail -5 $(CLOCK_DIR)/$(1)_$(2).log; status=1; };

.PHONY: clock-check
clock-check:
	@test -f $(CHECK_DB) || { echo "clock-check: no database $(CHECK_DB)"; exit 1; }
	@$(foreach corner,slow typ fast,$(call fresh,$(spef_$(corner)));)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast,$(call clock_run,$(mode),$(corner)))) \
	exit $$status

# idle against full load, standard cells only, one session a corner
POWER_LIMIT ?= 15
power_run = POWER_CORNER=$(1) POWER_LIMIT=$(POWER_LIMIT) POWER_SPEF=$(spef_$(1)) POWER_DB=$(CHECK_DB) POWER_SDC=$(sdc_func) \
	POWER_IDLE=$(POWER_DIR)/idle.vcd POWER_IDLE_SCOPE=csum_idle_tb/dut \
	POWER_LOAD=$(POWER_DIR)/load.vcd POWER_LOAD_SCOPE=csum_load_tb/csum_tb/dut \
	FLOW_THREADS=$(CHECK_THREADS) FLOW_TOP=$(TOP) $(PNR_RUN) flow/power_report.tcl > $(POWER_DIR)/power_$(1).log 2>&1 || status=1; \
	grep -E '^(pass|fail|power|unit)' $(POWER_DIR)/power_$(1).log || { tail -5 $(POWER_DIR)/power_$(1).log; status=1; };

.PHONY: power-check
power-check: power-activity
	@test -f $(CHECK_DB) || { echo "power-check: no database $(CHECK_DB)"; exit 1; }
	@$(foreach corner,slow typ,$(call fresh,$(spef_$(corner)));)
	@status=0; \
	$(foreach corner,slow typ,$(call power_run,$(corner))) \
	exit $$status

# every level rebuilt as far as needed, sign-off, then the project's own checks
.PHONY: signoff
signoff:
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/signoff.sh
