# Liberty timing model of trs at one corner
#   TRS_DB=<odb> TRS_SDC=<sdc> TRS_LIBS=<libraries> TRS_CORNER=<name> [TRS_SPEF=<spef>]
#   TRS_LIBERTY=<file> openroad -no_init -exit scripts/timing_model.tcl

foreach name {TRS_DB TRS_SDC TRS_LIBS TRS_CORNER TRS_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
}
set corner $::env(TRS_CORNER)

# Only this corner's libraries are loaded. With both corners in one session
# the model of each scene gets the slow clock-to-output arcs.
foreach library $::env(TRS_LIBS) {
  read_liberty $library
}
read_db $::env(TRS_DB)

# The flow's stage number tells whether the clock tree is built. With a tree,
# the port delays in the SDC refer to the mean arrival at the port registers.
if {![regexp {^([1-6])_} [file tail $::env(TRS_DB)] -> stage]} {
  error "cannot tell the flow stage of $::env(TRS_DB) from its name"
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# Parasitics
if {[info exists ::env(TRS_SPEF)] && $::env(TRS_SPEF) ne ""} {
  read_spef $::env(TRS_SPEF)

  # A SPEF of another netlist reads without error and leaves most drivers
  # bare. Dummy clock loads and tie cells have no wire, so a few percent of
  # bare drivers is normal.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the annotation report: $annotation"
  }
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr nets
    }
  }
  utl::report "SPEF leaves $bare drivers without parasitics and $partial in part, of $nets signal nets"
  if {$partial > 0 || $bare > 0.05 * $nets} {
    error "$::env(TRS_SPEF) does not match the database"
  }
} elseif {$stage >= 6} {
  error "a routed database needs its SPEF (TRS_SPEF)"
} else {
  utl::report "No SPEF given, so the wires are estimated from the placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

read_sdc $::env(TRS_SDC)
foreach port {scan_en test_mode} {
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne "0"} {
    error "$port is not held at 0 in the functional model"
  }
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model would add the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name trs_$corner -cell_name trs $::env(TRS_LIBERTY)
utl::report "Wrote the $corner model to $::env(TRS_LIBERTY)"
