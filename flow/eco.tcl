# Routed ECO before fill

set block [ord::get_db_block]

# The extractor rewrites every routed wire of its session and drops the
# router's patches, after which the detailed router takes every net for
# broken and routes it again. Extraction therefore runs in a session of its
# own, on the database as saved.
proc eco_extract {db spef} {
  set ::env(TRS_ECO_DB) $db
  set ::env(TRS_ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(TRS_ECO_EXTRACT_TCL) >@ stdout 2>@ stderr
}

# Timing on extracted wires
set spef $::env(RESULTS_DIR)/5_2_route.spef
eco_extract 5_2_route.odb $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Layers and reserves as at global route
source $::env(FASTROUTE_TCL)
source $::env(TRS_GLOBAL_ROUTE_TCL)

# Cells, net pins, guides and wires before the ECO
proc eco_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set pins_before [dict create]
set guides_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [eco_pins $net]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set guides_before [$net getName] $guides
}

# In a new session the global router holds no routes, so this routes every
# net afresh. Its routes of the routed nets are partial, and the resizer
# stops on them (RSZ-0074) when it estimates from global routes. Changed
# nets are therefore estimated from placement, and every other net keeps
# its extracted parasitics.
global_route -start_incremental
est::set_parasitics_src placement

# Electrical limits, test_mode's net among them
source $::env(TRS_TEST_MODE_TCL)
repair_design_with_test_mode

# Hold and setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Scan shift paths to their own margin, the rest to the full one, as after
# the tree (clock_tree_repair.tcl)
set scan_inputs [get_pins -hierarchical */SI]
repair_timing -hold -hold_margin $::env(TRS_SHIFT_HOLD_MARGIN) -max_buffer_percent 5
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(TRS_HOLD_MARGIN) -max_buffer_percent 5
unset_path_exceptions -hold -to $scan_inputs
repair_timing -setup -max_passes 50

# Legalize only what the ECO added or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed or whose cells moved
set dirty [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net])} {
    dict set dirty $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
utl::report "ECO: $added cells added, $resized resized, $removed removed, [dict size $dirty] nets to route again"

# Routes of the changed nets
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The incremental route also rewrote the guides of the unchanged nets from
# its own new routes. They get back the guides that their wires follow,
# because the detailed router reroutes any of them that a repair rips up
# within those guides. Without guides such a net wanders, and the router's
# repair passes stop converging.
set wires_before [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $dirty $name] || ![dict exists $guides_before $name]} {
    continue
  }
  $net clearGuides
  foreach guide [dict get $guides_before $name] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    odb::dbGuide_create $net $layer $via_layer $box $congested
    odb::delete_Rect $box
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before $name [list [$wire count] [$wire length]]
  }
}

# Nets that keep their wires are not routed again in the first pass, but
# the later passes rip up any net in a violation.
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TRS_ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  utl::error FLW 930 "The ECO left unrouted nets"
}

# Wires of the unchanged nets that the router touched
set touched 0
dict for {name counts} $wires_before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $counts} {
    incr touched
  }
}
utl::report "ECO: [drt::detailed_route_num_drvs] violations left, $touched unchanged nets routed again by the repair passes"

# Timing after the ECO
write_db $::env(RESULTS_DIR)/5_3_eco.odb
eco_extract 5_3_eco.odb $::env(RESULTS_DIR)/5_3_eco.spef
