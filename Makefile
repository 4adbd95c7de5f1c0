LANES ?= 12
THREADS ?= 8

RTL_LIST := rtl/files.f
RTL := $(shell cat $(RTL_LIST))
FUNC_SDC := constraints/csum_func.sdc

SYNTH_DIR := build/synth
EQ_NETLIST ?= $(SYNTH_DIR)/csum.v

.PHONY: all synth eqcheck
all: synth

# synthesis, netlist and stages for the equivalence check
synth: $(SYNTH_DIR)/csum.v

# netlist against the text, in functional mode
eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/csum.v

include tools/tools.mk

# other lane counts
include tests/lanes/lanes.mk

# layout flow
-include flow/flow.mk

# landing checks (CI)
.PHONY: check
check:
	scripts/check.sh
