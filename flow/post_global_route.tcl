# After the repair at global route
# The scan shift paths are timed again and repaired to their own margin, and
# the cells that this adds are legalized and routed. The exception is gone
# before the stage writes its SDC.
unset_path_exceptions -hold -to $::trs_scan_inputs
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TRS_SHIFT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
