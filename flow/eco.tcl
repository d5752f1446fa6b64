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
# Sign-off extracts with the same rules as eco_extract: route-f's SPEF from
# the flow's final report and sign-off's at each corner were the same line
# for line but the date, so the ECO times hold as sign-off does at SS and
# FF. Its margin (ps) covers what it cannot see: the new routes of the nets
# that it changes, which it estimates from placement, and the typical
# corner, which it does not load (each of route-f's hold misses at TT was
# smaller than at FF or SS). Scan shift and functional paths get the same
# margin here, since the estimate's loss that set their margins before
# detailed routing is gone.
set eco_hold_margin 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
repair_timing -setup -max_passes 50

# Legalize only what the ECO added or resized. Each of those keeps a site
# free on either side, so that it abuts no unchanged cell and leaves the
# rows of abutting cells, by which the router chooses pin access, as they
# were. This was tried against the router's stop with DRT-1231 on route-f
# (below) and did not prevent it: the same pin stopped the router with and
# without it.
set added 0
set resized 0
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    lappend padded $inst
  } elseif {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    incr resized
    lappend padded $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $padded {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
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
# Nets that the detailed router left in violation are routed again, and at
# the default rule: route-f's last six violations were Rect Only shapes of
# the wide clock rule, on M4 below a gated tree's root and on M6 by the pclk
# pin, which thirty passes did not clear.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $drc_report]} {
  utl::error FLW 931 "The ECO needs the detailed router's report $drc_report"
}
set fh [open $drc_report]
set drc_nets [dict create]
foreach line [split [read $fh] \n] {
  # Names keep the report's escapes, as the database does, so the line is
  # split on blanks and never read as a Tcl list.
  if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    foreach src [split [string trim $srcs] " "] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 932 "The router's report names net $name, which the database does not hold"
        }
        dict set drc_nets $name $net
      }
    }
  }
}
close $fh
set default_rule 0
dict for {name net} $drc_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr default_rule
  }
  dict set dirty $name $net
}
utl::report "ECO: [dict size $drc_nets] nets in the router's violations, $default_rule of them taken to the default rule"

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
# Should the router stop on a pin without an access point (DRT-1231), the
# net of that pin loses its wires and the route starts again, at most
# twice. The pin is read from the stage's log, where the router names it.
# On route-f the first try stopped at the end of its first pass, in two
# runs of the stage, on the scan enable pin of a flop that the ECO had not
# touched (u_complete.g_port[13].stored_first[1], net scan_enable_group_84).
# The second try, with that net's wires destroyed, ran two passes and
# stopped in its third on the SI pin of another untouched flop (net
# _02063_), and the third try stopped in its third pass on the D pin of a
# third (runs/route.rst, Routed ECO on route-f).
set stage_log $::env(LOG_DIR)/5_3_fillcell.tmp.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(TRS_ECO_ROUTE_ITERATIONS)} route_error]} {
    break
  }
  if {$attempt > 2 || ![string match *DRT-1231* $route_error] || ![file readable $stage_log]} {
    error $route_error
  }
  set fh [open $stage_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $fh]]
  close $fh
  if {![llength $pins]} {
    error "$route_error, and $stage_log does not name the pin"
  }
  set pin [lindex $pins end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$route_error on pin $pin, which has no net in the database"
  }
  set net [$iterm getNet]
  utl::warn FLW 933 "ECO: pin $pin has no access point; net [$net getName] loses its wires and the route starts again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset wires_before [$net getName]
}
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
