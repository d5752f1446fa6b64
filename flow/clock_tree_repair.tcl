# Timing repair after the tree

source $::env(TRS_MACRO_CLOCKS_TCL)

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(TRS_SDC)
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Electrical repair of test_mode's net, which the later stages leave alone
source $::env(TRS_TEST_MODE_TCL)
repair_design_with_test_mode

# Timing repair
# The platform bars the HB delay cells along with every other *xp* cell. A
# delay cell gives a hold fix at a fraction of a buffer chain's area, and the
# macros' 50 ps hold times need several on each input. The SRAM flavour's
# HB4xp67 gives about 45 ps at FF against the LVT one's 30 ps, for the same
# area (the kit's FF tables at the smallest load and slew), so each input
# takes fewer cells. Only that flavour's delay cells are freed.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SRAM]
# Hold margins by class
# HOLD_SLACK_MARGIN covers the functional paths' loss from the estimate to
# extraction (run record Global-route estimate against extraction). Scan
# shift paths, into the scan flops' SI pins, are links of a few um, and at
# that margin most links within one leaf took a buffer (run record Hold
# buffers by class). They are repaired first, every path to
# TRS_SHIFT_HOLD_MARGIN, then held out of the repair at the full margin, and
# the exception is taken off again.
set scan_inputs [get_pins -hierarchical */SI]
repair_timing -hold -hold_margin $::env(TRS_SHIFT_HOLD_MARGIN) -max_buffer_percent 40 -verbose
set_false_path -hold -to $scan_inputs
repair_timing_helper -max_buffer_percent 40
unset_path_exceptions -hold -to $scan_inputs
detailed_placement
check_placement -verbose
