# Sheridan-TRS, flat, on OpenROAD-flow-scripts with ASAP7
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<repository>/flow/config.mk WORK_HOME=<build folder> place

export DESIGN_NAME     = trs
export DESIGN_NICKNAME = trs
export PLATFORM        = asap7

TRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(origin WORK_HOME),undefined)
  $(error Give the build folder as WORK_HOME=<folder> on the command line)
endif
export FLOW_VARIANT ?= base
export NUM_CORES    ?= 4

# Input staging
# Each input is copied into the build folder only when its content differs,
# so a checkout laid anew, with new file dates, reruns no stage.
TRS_INPUTS := $(WORK_HOME)/inputs
# The flow expands every variable once with no argument, hence the outer test.
trs_stage = $(if $(1),$(if $(wildcard $(TRS_ROOT)/$(1)),$(shell mkdir -p $(dir $(TRS_INPUTS)/$(1)) && \
  { cmp -s $(TRS_ROOT)/$(1) $(TRS_INPUTS)/$(1) || cp $(TRS_ROOT)/$(1) $(TRS_INPUTS)/$(1); } && \
  echo $(TRS_INPUTS)/$(1)),$(error $(1) is missing)))

# RTL from design.json, or from a list file (one path a line, from the
# repository's root) given as RTL_LIST=<file>
ifneq ($(RTL_LIST),)
  TRS_RTL := $(shell cat $(RTL_LIST))
else ifneq ($(wildcard $(TRS_ROOT)/design.json),)
  TRS_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRS_ROOT)/design.json)
  TRS_INC := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TRS_ROOT)/design.json)
else
  $(error No design.json: give RTL_LIST=<file>)
endif

export VERILOG_FILES       := $(foreach file,$(TRS_RTL),$(call trs_stage,$(file)))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(TRS_INC),$(TRS_ROOT)/$(dir))
export SDC_FILE            := $(call trs_stage,constraints/func.sdc)
# The clock tree stage reads the SDC again, when SDC_FILE is no longer set.
export TRS_SDC             := $(SDC_FILE)
# Scan enable stays free in the flow, so that shift paths get hold repair
# too. The sign-off modes hold it by case analysis.
export TRS_SCAN_FREE        = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Both macros have only a typical view, so it serves at both corners.
export CORNERS         = slow fast
# The SRAM-flavour buffers give the HB delay cells of the hold repair
# (clock_tree_repair.tcl, pre_global_route.tcl); every other cell of that
# flavour is barred below, and synthesis does not read them.
TRS_HOLD_LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(TRS_HOLD_LIB_DIR)/asap7sc7p5t_INVBUF_SRAM_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(TRS_HOLD_LIB_DIR)/asap7sc7p5t_INVBUF_SRAM_FF_nldm_220122.lib.gz
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
export ADDITIONAL_GDS   = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# Map at the slow corner, where the 1.25 ns clock is judged.
export CORNER             = WC
# LVT is named first because it gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT       = LVT SLVT
# The stock adder map (FAx1, HAxp5) is slower than what ABC builds.
export ADDER_MAP_FILE    :=
# DFFHQx4 has no scan twin, and the platform's own assignment would drop it
# from a plain setting. SDFH stays usable so that the resizer can size the
# scan flops after the swap.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SRAM
export DONT_USE_CELLS

# Floorplan
# The outline came from the synthesized area at 48% utilization, 1.6 wide to
# 1 tall (plan, Floorplan), and is fixed since RTL freeze.
export DIE_AREA            = 0 0 219.456 137.160
export CORE_AREA           = 1.080 1.080 218.376 136.080
export TRS_WEST_STRIP     = 50
export TRS_SCORE_CHANNEL  = 12
export TRS_MACRO_HALO     = 2
export TRS_CHANNEL_DENSITY = 50
export TRS_LAYOUT_TCL      := $(call trs_stage,flow/layout.tcl)
export TRS_SCAN_TCL        := $(call trs_stage,flow/scan_cells.tcl)
export POST_FLOORPLAN_TCL  := $(call trs_stage,flow/scan_swap.tcl)
export TRS_MACRO_TIES_TCL  := $(call trs_stage,flow/macro_ties.tcl)
export IO_CONSTRAINTS      := $(call trs_stage,flow/pins.tcl)
export MACRO_PLACEMENT_TCL := $(call trs_stage,flow/macros.tcl)
export TAPCELL_TCL         := $(call trs_stage,flow/tapcell.tcl)
export PDN_TCL             := $(call trs_stage,flow/pdn.tcl)
export MACRO_ROWS_HALO_X    = $(TRS_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(TRS_MACRO_HALO)

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# The walker's write spine and the completion wires of all 16 ports meet in
# the west of the middle band. A looser target (0.50) only lengthened them and
# overflowed the global route there, so the cells stay packed. At 0.60 the
# repaired netlist left too little room for the timing repair's buffers and
# the routability inflation: overflow stalled at 0.32 and the placer
# diverged (GPL-0305), so the target is 0.62.
export PLACE_DENSITY          = 0.62
# The worst paths run from the west strip to the far port registers, so the
# placer weights nets by slack.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL := $(call trs_stage,flow/global_place.tcl)
export TRS_SCAN_STITCH_TCL  := $(call trs_stage,flow/scan_stitch.tcl)
export PRE_DETAIL_PLACE_TCL  := $(call trs_stage,flow/detail_place.tcl)

# Clock tree
# One SLVT buffer size throughout keeps the insertion delay under the
# specification's 350 ps. Timing repair waits until the SDC has been read
# again against the built tree.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
# The tree builder clusters the 199 clock gates as if they were macros, four
# to a buffer within 84 um, and such long leaf wires spread the gated
# branches over 90 ps. Clusters within 20 um and a buffer at least every
# 30 um halve that. CTS_ARGS replaces the flow's own flags, which are
# repeated here.
# The tree builder's dummy loads, which even out its leaf buffers' loads,
# were 916 cells in release 1.0 (run record Cells, area and power of
# route-h); the balancing chains after the tree take up what they evened
# out.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                                -distance_between_buffers 30 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
                                -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           := $(call trs_stage,flow/clock_tree.tcl)
export POST_CTS_TCL          := $(call trs_stage,flow/clock_tree_repair.tcl)
export TRS_MACRO_CLOCKS_TCL  := $(call trs_stage,flow/macro_clocks.tcl)
export TRS_TEST_MODE_TCL     := $(call trs_stage,flow/test_mode.tcl)
# A queue's write clock is balanced this much earlier than the other sinks
# (ps at SS), which its write data, address and enable, all straight from
# flops, take as hold margin. In release 1.0, 1,995 of the 3,818 hold
# buffers were on those pins.
export TRS_MACRO_WRITE_EARLY  = 30
# Clock gates whose flops placement pulls apart, split in two before the
# tree (clock_tree.tcl)
export TRS_SPLIT_GATES        = u_walker.u_spine_gate.u_icg
# Sign-off times each corner alone and with extracted wires. Over route-b's
# 500 worst hold endpoints the global-route estimate was 8.5 ps optimistic
# on average and 14.1 ps at the 90th percentile (runs/timing-gap.rst), so
# hold is repaired with 15 ps of margin (ps).
export HOLD_SLACK_MARGIN      = 15
# Scan shift paths get a margin of their own (clock_tree_repair.tcl): 8 ps,
# route-b's mean loss of 6.4 ps from the estimate to extraction over its 500
# worst hold endpoints and a little more.
export TRS_SHIFT_HOLD_MARGIN  = 8

# Global routing
export TRS_GLOBAL_ROUTE_TCL  := $(call trs_stage,flow/global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL  := $(call trs_stage,flow/pre_global_route.tcl)
export POST_GLOBAL_ROUTE_TCL := $(call trs_stage,flow/post_global_route.tcl)
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed routing
# route-b's router came down to 12 violations by its 10th pass, next to the
# supply vias at mid-height, held one of them from its 12th to its 20th pass
# and cleared it in its 21st, at some 2 minutes a pass. Thirty passes,
# against the router's 64, bound the stage's time and leave any last
# violation to sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 30

# Final report
export PRE_FINAL_REPORT_TCL  := $(call trs_stage,flow/final_report.tcl)

# Inputs that the stock rules do not list
# A change to this file reruns the whole flow. To try a later stage's setting
# alone, call that stage's do- target.
TRS_STAGE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(TRS_STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(call trs_stage,flow/config.mk)
$(TRS_STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(TRS_LAYOUT_TCL) $(TRS_SCAN_TCL) $(TRS_MACRO_TIES_TCL)
$(TRS_STAGE_RESULTS)/2_2_floorplan_macro.odb: $(TRS_LAYOUT_TCL)
$(TRS_STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(TRS_SCAN_STITCH_TCL)
$(TRS_STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL)
$(TRS_STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(TRS_MACRO_CLOCKS_TCL) $(TRS_TEST_MODE_TCL)
$(TRS_STAGE_RESULTS)/5_1_grt.odb: $(TRS_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(PRE_FINAL_REPORT_TCL)
