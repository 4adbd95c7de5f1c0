# cases at other lane counts
LANES_RUN ?= 20
LANES_CASE ?= sf4_pairs
LANES_DIR = build/lanes$(LANES_RUN)

.PHONY: lanes20 lanes-case lanes20-synth

# four SF 4 channels in every pair at 20 lanes, chip by chip against the model
lanes20:
	@$(MAKE) --no-print-directory lanes-sim LANES_RUN=20

lanes-case:
	@mkdir -p $(LANES_DIR)/tests/cases
	python3 model/make_cases.py $(LANES_CASE) --lanes $(LANES_RUN) --output $(LANES_DIR)/tests/cases

# synthesis at 20 lanes, for the cell and memory counts
lanes20-synth:
	@$(MAKE) --no-print-directory synth LANES=20 SYNTH_DIR=build/synth-lanes20
