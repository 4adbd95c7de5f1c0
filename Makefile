THREADS ?= 8

# the block, or its 16-lane derivative (TOP=csum16) in a build folder of its own
TOP ?= csum
ifeq ($(TOP),csum)
LANES ?= 12
BUILD_TOP := build
RTL_LIST := rtl/files.f
else
LANES ?= 16
BUILD_TOP := build/$(TOP)
RTL_LIST := rtl/$(TOP).f
endif

RTL := $(shell cat $(RTL_LIST))
FUNC_SDC := constraints/csum_func.sdc

SYNTH_DIR := $(BUILD_TOP)/synth
UNITS_DIR := $(BUILD_TOP)/units
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth equivalence cell-units
all: synth

# synthesis, netlist and stages for the equivalence check
synth: $(SYNTH_DIR)/$(TOP).v

# cells, flops and area by unit, as the tables of the specification
cell-units: $(UNITS_DIR)/csum.v $(SYNTH_DIR)/$(TOP).v
	@python3 scripts/cell_units.py --lanes $(LANES) $(UNITS_DIR) $(SYNTH_DIR)

# netlist against the text, in functional mode
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

# other lane counts
include tests/lanes/lanes.mk

# layout flow
-include flow/flow.mk

# landing checks (CI)
.PHONY: check
check:
	scripts/check.sh
