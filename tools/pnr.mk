# place and route tool
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_init

# A constraint that names nothing is only a warning of the router's timer, so the stage fails on it here.
PNR_UNMATCHED := STA-0349|STA-0363|STA-0366|STA-0471|STA-0473

# run a flow script in a recipe, removing its target when it fails: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR_RUN) $(1) > $(2) 2>&1 || { rm -f $@; tail -20 $(2); exit 1; }; \
	if grep -E '$(PNR_UNMATCHED)' $(2); then rm -f $@; echo "constraints name objects that do not exist, see $(2)"; exit 1; fi
