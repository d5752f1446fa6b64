# Sheridan-TRS build and sign-off
#
#   make bench     function checks of the sign-off (lock, design, bench)
#   make gate-activity  clock gates against their recorded activity
#   make model     protocol models (rumur), outside CI
#   make place     synthesis to detailed placement in build/trs
#   make grt       on to the clock tree and global route
#   make finish    on to the routed database and GDS
#   make ci        what CI runs

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8
SIGNOFF := signoff run signoff/trs.toml

flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(1)) NUM_CORES=$(THREADS)

# The release's routed database is the flow's own (variant base), or, when
# TIMING_EDITS names a routed ECO of its last timing misses, the variant eco
# that make signoff writes from it after the flow. The checks and views
# below take it; VARIANT names another variant.
TIMING_EDITS := eco/timing-route-q.tcl
VARIANT ?= $(if $(TIMING_EDITS),eco,base)
VIEWS   ?= $(BUILD)/views
results = $(abspath $(1))/results/asap7/trs/$(VARIANT)

.PHONY: print-variant gate-activity eco timing-eco eco-regression pictures-eco bench mutants model synth floorplan place cts grt route finish gatesim xcheck scan-sim check-clocks check-layout check-tree check-model ir-estimate ir-grid check-drc views handoff signoff breakdown pictures pictures-grt pictures-routed ci

# Function
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/function

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# Clock gate activity on the workload run against tests/gates/baseline.tsv;
# scripts/gate_activity.sh --record writes the baseline anew
gate-activity:
	bash scripts/gate_activity.sh $(BUILD)/gates

model:
	bash model/run_models.sh $(BUILD)/model

# Flow
synth:
	$(call flow,$(BUILD)/trs) synth

floorplan:
	$(call flow,$(BUILD)/trs) floorplan

place:
	$(call flow,$(BUILD)/trs) place

cts:
	$(call flow,$(BUILD)/trs) cts

grt:
	$(call flow,$(BUILD)/trs) grt

route:
	$(call flow,$(BUILD)/trs) route

finish:
	$(call flow,$(BUILD)/trs) finish

# Gate-level simulations of the routed and synthesized netlists
gatesim: xcheck scan-sim

synthesized = $(BUILD)/trs/results/asap7/trs/base/1_2_yosys.v
gatesim_out = $(BUILD)/gatesim$(if $(filter-out base,$(VARIANT)),_$(VARIANT))

xcheck:
	bash scripts/xcheck.sh $(call results,$(BUILD)/trs)/6_final.v $(gatesim_out)/xcheck_final
	bash scripts/xcheck.sh $(synthesized) $(gatesim_out)/xcheck_synth

scan-sim:
	bash scripts/scan_sim.sh $(call results,$(BUILD)/trs)/6_final.v $(gatesim_out)/scan_final

# Clock tree and layout targets on the routed database
final = $(call results,$(BUILD)/trs)
# The flow's own stages, before any ECO
flow_results = $(abspath $(BUILD)/trs)/results/asap7/trs/base

check-clocks:
	status=0; for corner in slow fast; do \
	  TRS_DB=$(final)/6_final.odb TRS_SPEF=$(final)/6_final.spef TRS_CORNER=$$corner \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_clocks.tcl || status=1; \
	done; exit $$status

check-layout:
	TRS_PLACED_DB=$(final)/6_final.odb openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The whole die's GDS against the kit's rules on M1 to M9 and V1 to V9: the
# flow's deck, which the sign-off runs on a sample of windows, and the rules
# that the deck does not report (scripts/own_rules.drc)
check-drc:
	bash scripts/drc_full.sh $(final)/6_final.gds $(BUILD)/drc_full_$(VARIANT)

# The tree before detailed routing, with parasitics from the global routes,
# which follow the tree's wide wires
check-tree:
	status=0; for corner in slow fast; do \
	  TRS_DB=$(flow_results)/5_1_grt.odb TRS_SPEF=global_route TRS_CORNER=$$corner \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_clocks.tcl || status=1; \
	done; exit $$status

# Static IR drop estimate on the routed database
# The ratio scales the estimate to sign-off's figure. On route-b sign-off read
# 6.97% on VDD where this estimate reads 7.135%.
IR_SCALE   := 0.977
MACRO_HALO := $(shell sed -n 's/^export TRS_MACRO_HALO *= *//p' flow/config.mk)

ir-estimate:
	TRS_DB=$(final)/6_final.odb TRS_SDC=$(final)/6_final.sdc TRS_IR_SCALE=$(IR_SCALE) TRS_IR_OUT=$(BUILD)/ir/routed \
	  openroad -no_init -exit -threads $(THREADS) scripts/ir_estimate.tcl

# The grid of flow/pdn.tcl, built anew on the placed database and estimated
# before routing
ir-grid:
	TRS_DB=$(flow_results)/4_cts.odb TRS_SDC=$(flow_results)/4_cts.sdc TRS_IR_SCALE=$(IR_SCALE) TRS_IR_OUT=$(BUILD)/ir/placed \
	  TRS_PDN=flow/pdn.tcl TRS_MACRO_HALO=$(MACRO_HALO) openroad -no_init -exit -threads $(THREADS) scripts/ir_estimate.tcl

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC and
# the pin order, in build/views. handoff/ keeps the committed copies of the
# LEF, the pin order and both Liberty models for the GPU top level.
views:
	bash scripts/views.sh $(final) $(VIEWS) $(THREADS)

handoff: views
	cp $(BUILD)/views/trs.lef handoff/trs.lef
	cp $(BUILD)/views/trs_pins.txt handoff/trs_pins.txt
	cp $(BUILD)/views/trs_slow.lib handoff/trs_slow.lib
	cp $(BUILD)/views/trs_fast.lib handoff/trs_fast.lib

# Liberty models in build/views against the routed block, a corner a session,
# with the library lists that the flow times with
flow_libraries = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(VIEWS))/flow print-$(1)_LIB_FILES | sed -n "s/^$(1)_LIB_FILES: //p"

check-model:
	status=0; for corner in slow fast; do \
	  libraries=$$($(call flow_libraries,$${corner^^})); \
	  env -u TRS_SCAN_FREE TRS_DB=$(final)/6_final.odb TRS_SPEF=$(final)/6_final.spef TRS_SDC=constraints/func.sdc \
	    TRS_LIBS="$$libraries" TRS_CORNER=$$corner TRS_LIBERTY=$(VIEWS)/trs_$$corner.lib \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_model.tcl || status=1; \
	done; exit $$status

# Everything from a clean checkout: flow to GDS, views, sign-off and the
# project's own checks
signoff:
	bash scripts/signoff.sh $(BUILD) $(THREADS)

# Pictures of the placed design for runs/ and the README
pictures:
	QT_QPA_PLATFORM=offscreen TRS_DB=$(call results,$(BUILD)/trs)/3_place.odb TRS_PICTURES=$(BUILD)/pictures \
	  openroad -gui -threads $(THREADS) -exit scripts/pictures.tcl
	convert $(BUILD)/pictures/placed.png -resize 800x -colors 64 runs/placed.png
	convert $(BUILD)/pictures/congestion.png -resize 800x -colors 64 runs/congestion.png

# Cells, area and power by class and unit on the routed database, with the
# power of the sign-off run in build/signoff/full (runs/breakdown.rst).
# BREAKDOWN_ARGS="--goals" also judges release 1.2's goals on hold buffers
# and standard-cell power.
BREAKDOWN_ARGS ?=

breakdown:
	mkdir -p $(BUILD)/breakdown
	TRS_RESULTS=$(flow_results) TRS_FINAL=$(final)/6_final.odb TRS_CELL_TABLE=$(BUILD)/breakdown/cells.tsv \
	  openroad -no_init -exit -threads $(THREADS) scripts/breakdown.tcl
	python3 scripts/breakdown.py $(BUILD)/breakdown/cells.tsv $(BUILD)/signoff/full $(BREAKDOWN_ARGS) \
	  > $(BUILD)/breakdown/tables.rst

# Pictures at global route, for the runs table
pictures-grt:
	QT_QPA_PLATFORM=offscreen TRS_DB=$(call results,$(BUILD)/trs)/5_1_grt.odb TRS_PICTURES=$(BUILD)/pictures/grt \
	  openroad -gui -threads $(THREADS) -exit scripts/pictures.tcl
	convert $(BUILD)/pictures/grt/placed.png -resize 800x -colors 64 runs/grt.png
	convert $(BUILD)/pictures/grt/congestion.png -resize 800x -colors 64 runs/grt_congestion.png

# Pictures of the routed design and its clock nets
pictures-routed:
	QT_QPA_PLATFORM=offscreen TRS_DB=$(final)/6_final.odb TRS_PICTURES=$(BUILD)/pictures \
	  openroad -gui -threads $(THREADS) -exit scripts/picture_routed.tcl
	convert $(BUILD)/pictures/routed.png -resize 800x -colors 64 runs/routed.png
	convert $(BUILD)/pictures/clock.png -resize 800x -colors 64 runs/clock.png

# Routed ECO: a change's edit script (EDITS) on a routed database, by
# default this build's, to GDS in the flow variant ECO_VARIANT
ECO_START   ?= $(BUILD)/trs/results/asap7/trs/base/6_final.odb
ECO_VARIANT ?= change

eco:
	bash scripts/eco.sh $(BUILD) $(THREADS) $(EDITS) $(ECO_START) $(ECO_VARIANT)

# The release's timing ECO (TIMING_EDITS) into the variant eco
print-variant:
	@echo $(VARIANT)

timing-eco:
	@test -n "$(TIMING_EDITS)" || { echo "TIMING ECO FAIL, this release has no timing edits"; exit 1; }
	bash scripts/eco.sh $(BUILD) $(THREADS) $(TIMING_EDITS) $(flow_results)/6_final.odb eco

# The stage's regression case: release 1.1's edits on release 1.0's routed
# database (RELEASE_1_0_DB, which 1.0's commit builds), which must give
# release 1.1's DEF
eco-regression:
	@test -n "$(RELEASE_1_0_DB)" || { echo "ECO REGRESSION FAIL, give RELEASE_1_0_DB"; exit 1; }
	bash scripts/eco.sh $(BUILD) $(THREADS) tests/eco/steal_disable.tcl $(RELEASE_1_0_DB) eco-regression
	bash scripts/eco_compare.sh $(BUILD)/trs/results/asap7/trs/eco-regression/6_final.def tests/eco/steal_disable.sha256

# Picture of an ECO with its new cells and rerouted nets
pictures-eco:
	QT_QPA_PLATFORM=offscreen TRS_DB=$(BUILD)/trs/results/asap7/trs/$(ECO_VARIANT)/6_final.odb \
	  TRS_ECO_REPORT=$(BUILD)/$(ECO_VARIANT)/logs/eco.txt TRS_PICTURES=$(BUILD)/pictures \
	  openroad -gui -threads $(THREADS) -exit scripts/picture_eco.tcl
	convert $(BUILD)/pictures/eco.png -resize 800x -colors 64 runs/eco.png
	convert $(BUILD)/pictures/eco_west.png -resize 800x -colors 64 runs/eco_west.png

# Continuous integration
ci:
	bash scripts/ci.sh $(BUILD)/ci $(THREADS)
