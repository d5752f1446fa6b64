# Sheridan-TRS build and sign-off
#
#   make bench     function checks of the sign-off (lock, design, bench)
#   make model     protocol models (rumur), outside CI
#   make place     synthesis to detailed placement in build/trs
#   make ci        what CI runs

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8
SIGNOFF := signoff run signoff/trs.toml

flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(1)) NUM_CORES=$(THREADS)

results = $(abspath $(1))/results/asap7/trs/base

.PHONY: bench mutants model synth floorplan place ci

# Function
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/function

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	bash model/run_models.sh $(BUILD)/model

# Flow
synth:
	$(call flow,$(BUILD)/trs) synth

floorplan:
	$(call flow,$(BUILD)/trs) floorplan

place:
	$(call flow,$(BUILD)/trs) place

# Continuous integration
ci:
	bash scripts/ci.sh $(BUILD)/ci $(THREADS)
