# Extraction and timing of a routed database, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRS_ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TRS_ECO_SPEF)

# One set of RC rules serves both corners, and the SPEF is read once for
# each of them, as sign-off times each corner with its own annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TRS_ECO_SPEF)
}

# Figures
set setup [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
set hold_tns [sta::total_negative_slack -min -scene fast]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
utl::report [format "ECO figures %s: setup SS %.1f ps (TNS %.1f), hold FF %.1f ps (TNS %.1f), slew %d pins, capacitance %d pins" \
  $::env(TRS_ECO_DB) $setup $setup_tns $hold $hold_tns $slews $caps]

# Worst paths and pins
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators -max_count 20 -digits 1
