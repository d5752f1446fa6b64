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
# macros' 50 ps hold times need several on each input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
