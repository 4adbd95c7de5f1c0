LANES ?= 12
THREADS ?= 8

RTL_LIST := rtl/files.f
RTL := $(shell cat $(RTL_LIST))
FUNC_SDC := constraints/csum_func.sdc

SYNTH_DIR := build/synth
UNITS_DIR := build/units
EQ_NETLIST ?= $(SYNTH_DIR)/csum.v

.PHONY: all synth equivalence cell-units
all: synth

# synthesis, netlist and stages for the equivalence check
synth: $(SYNTH_DIR)/csum.v

# cells, flops and area by unit, as the tables of the specification
cell-units: $(UNITS_DIR)/csum.v $(SYNTH_DIR)/csum.v
	@python3 scripts/cell_units.py --lanes $(LANES) $(UNITS_DIR) $(SYNTH_DIR)

# netlist against the text, in functional mode
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/csum.v

include tools/tools.mk

# other lane counts
include tests/lanes/lanes.mk

# layout flow
-include flow/flow.mk

# landing checks (CI)
.PHONY: check
check:
	scripts/check.sh
