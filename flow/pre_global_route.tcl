# Before global routing
# Layers, reserves and the setup margin, which the routed ECO shares
source $::env(TRS_GLOBAL_ROUTE_TCL)

# The hold repairs of this stage use the SRAM flavour's delay cells, as the
# repair after the tree does (clock_tree_repair.tcl).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SRAM]

# Hold margins by class, as after the tree (clock_tree_repair.tcl): the
# repair after global routing holds the scan shift paths out, and
# post_global_route.tcl repairs them to their own margin.
set ::trs_scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $::trs_scan_inputs

# Slew margin of the repair after global routing
# route-f kept 11 pins over the 320 ps slew limit at SS after extraction
# (365.5 ps worst), on two nets into scan inputs, which this stage's
# estimate had left under the limit (run record Routed ECO on route-f). The
# repair here aims 20% under the limit.
set ::env(SLEW_MARGIN) 20
