# ECO on the routed database, before fill

set ::eco_block [ord::get_db_block]
set ::eco_spef $::env(RESULTS_DIR)/5_eco.spef

define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  read_spef $::eco_spef
}

# Worst slack and total negative slack over both corners, the worst path
# each way, and the electrical limits
proc eco_report {label} {
  utl::report "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -format end -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Timing with extracted wires
source_env_var_if_exists FASTROUTE_TCL
source $::env(TRS_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
eco_extract
eco_report "after detailed routing"

# Placement and master of every cell, and the pins of every net, to find
# what the ECO touches
proc eco_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$::eco_block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_pins $net]
  }
}
global_route -start_incremental

# Electrical limits, test_mode's net among them
source $::env(TRS_TEST_MODE_TCL)
repair_design_with_test_mode

# Hold and setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(TRS_HOLD_MARGIN) -max_buffer_percent 5
repair_timing -setup -max_passes 50

# Legalize only what the ECO added or resized
set changed {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::report "ECO: [llength $changed] instances added or resized"
detailed_placement
foreach inst [$::eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routes of every net whose pins changed or whose cells moved
set dirty [dict create]
foreach net [$::eco_block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net])} {
    dict set dirty $name $net
  }
}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router also works again on the violations that the first route left,
# and in route-b a dozen of them, against the supply vias, held out through
# every pass. The ECO's passes are therefore bounded.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TRS_ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  utl::error FLW 930 "The ECO left unrouted nets"
}

eco_extract
eco_report "after the ECO"
file delete $::eco_spef
