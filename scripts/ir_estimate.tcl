# Static IR drop estimate of trs with OpenROAD's power grid analysis
#   TRS_DB=<odb> TRS_SDC=<sdc> TRS_IR_OUT=<folder> [TRS_CORNER=typical|slow] [TRS_IR_SCALE=<ratio>]
#   [TRS_PDN=<grid script> TRS_MACRO_HALO=<um>] openroad -no_init -exit -threads N scripts/ir_estimate.tcl

proc give_up {message} {
  puts "FAIL $message"
  puts "IR drop estimate failed: it could not run"
  exit 1
}

# Inputs
foreach name {TRS_DB TRS_SDC TRS_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [list $::env(TRS_DB) $::env(TRS_SDC)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
set corner typical
if {[info exists ::env(TRS_CORNER)] && $::env(TRS_CORNER) ne ""} {
  set corner $::env(TRS_CORNER)
}
if {$corner ni {typical slow}} {
  give_up "TRS_CORNER is '$corner', not typical or slow"
}
set scale 1.0
if {[info exists ::env(TRS_IR_SCALE)] && $::env(TRS_IR_SCALE) ne ""} {
  set scale $::env(TRS_IR_SCALE)
  if {![string is double -strict $scale] || $scale <= 0} {
    give_up "TRS_IR_SCALE is '$scale', not a positive number"
  }
}
set out $::env(TRS_IR_OUT)
file mkdir $out

# Limit and macro array power from the specification's limits
set limits_file [file normalize [file dirname [info script]]/../signoff/trs.limits.toml]
if {[catch {open $limits_file} channel]} {
  give_up "$limits_file: $channel"
}
set section ""
set array_mw {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\[([^]]+)\]} $line -> section]} continue
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit]} continue
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master power]} {
    dict set array_mw $master $power
  }
}
close $channel
if {![info exists limit] || ![dict size $array_mw]} {
  give_up "$limits_file gives no ir_drop_pct under \[limits\] or no \[power.macro_mw\]"
}

# Libraries of the corner
source [file join [file dirname [info script]] read_libraries.tcl]
read_libraries [dict get {typical TT slow SS} $corner]

# Database and constraints with the built tree
if {[catch {read_db $::env(TRS_DB)} message]} {
  give_up "$::env(TRS_DB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TRS_SDC)} message]} {
  give_up "$::env(TRS_SDC): $message"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cells that the tree and the repairs added are tied to the supplies only
# by the final report, so a placed database is tied here.
global_connect

# Grid from another script
# With TRS_PDN set, the supply wiring and pins of the database are removed
# and that script builds the grid anew, so that a grid can be judged on a
# placed database before it is routed. The result is kept for inspection.
set pdn_warnings {}
if {[info exists ::env(TRS_PDN)] && $::env(TRS_PDN) ne ""} {
  if {![file readable $::env(TRS_PDN)]} {
    give_up "$::env(TRS_PDN) is missing"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      give_up "no net $net_name"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  utl::teeStringBegin
  set code [catch {
    source $::env(TRS_PDN)
    pdngen
  } message]
  set log [utl::teeStringEnd]
  if {$code} {
    give_up "$::env(TRS_PDN): $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {\[ERROR} $line]} {
      give_up "$::env(TRS_PDN): $line"
    }
    if {[regexp {\[WARNING} $line]} {
      lappend pdn_warnings $line
    }
  }

  # Connection check of the new grid
  foreach net_name {VDD VSS} {
    utl::teeStringBegin
    set code [catch {check_power_grid -net $net_name -error_file $out/$net_name.grid.rpt} message]
    set log [utl::teeStringEnd]
    if {$code} {
      give_up "check_power_grid on $net_name: $message"
    }
    foreach line [split $log "\n"] {
      if {[regexp {\[(WARNING|ERROR)} $line]} {
        give_up "check_power_grid on $net_name: $line"
      }
    }
  }
  write_db $out/regrid.odb
}

# Layer resistance
# The platform gives M8 and M9 none, which stops the analysis (PSM-0021), so
# they take the values of the kit's extraction rules.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Wire load from placement, so that placed and routed databases are
# estimated alike
estimate_parasitics -placement

# Macro power
# Each macro draws what its Liberty view gives plus the specification's
# figure for the array, which the view leaves out. psm adds a power set on an
# instance to the one OpenSTA gives it, so only the array power is set here.
# The current into the grid is checked against the sum below.
set macros 0
set array_power 0.0
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set macro_names [$inst getName] 1
  if {![dict exists $array_mw [$master getName]]} {
    give_up "[$inst getName] is a [$master getName], which has no array power"
  }
  set power [expr {1e-3 * [dict get $array_mw [$master getName]]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set array_power [expr {$array_power + $power}]
  incr macros
}
if {$macros != 20} {
  give_up "found $macros macros, not 20"
}
set block_power [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] + $array_power}]

# Supply sources
# The GPU grid lands on the M9 pins alone. psm feeds a net at every pin
# shape, so the M8 pins are taken out of this session's copy of the
# database, and every M9 shape of a supply net must lie inside one of its
# pins.
proc inside {box boxes} {
  foreach pin $boxes {
    if {[$box xMin] >= [lindex $pin 0] && [$box yMin] >= [lindex $pin 1]
        && [$box xMax] <= [lindex $pin 2] && [$box yMax] <= [lindex $pin 3]} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "no net $net_name"
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set top {}
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
          lappend top [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer ne "M8"} {
          give_up "$net_name has a pin on $layer"
        }
      }
      odb::dbBPin_destroy $bpin
      if {![llength $top]} continue
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach pin $top {
        odb::dbBox_create $bpin [$tech findLayer M9] {*}$pin
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    give_up "$net_name has no pin on M9"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {![inside $box $pins]} {
        give_up "$net_name has an M9 shape outside its pins at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
      }
    }
  }
}

# Analysis
set rail_voltage 0.7
set results {}
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $rail_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  file delete -force $out/$net_name.voltage.csv $out/$net_name.current.csv
  utl::teeStringBegin
  set code [catch {analyze_power_grid -net $net_name -source_type FULL -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.current.csv} message]
  set log [utl::teeStringEnd]
  if {$code} {
    give_up "analyze_power_grid on $net_name: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      give_up "analyze_power_grid on $net_name: $line"
    }
  }

  # Current fed in
  # All of it passes the vias under the M9 pins, so their sum must match the
  # block power.
  if {[catch {open $out/$net_name.current.csv} channel]} {
    give_up "no current file for $net_name: $channel"
  }
  gets $channel header
  if {[llength [split $header ,]] != 7} {
    give_up "$out/$net_name.current.csv has the header '$header'"
  }
  set fed 0.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      give_up "$out/$net_name.current.csv: unread line '$line'"
    }
    set layers [lsort [list [lindex $fields 0] [lindex $fields 3]]]
    if {$layers eq {M8 M9}} {
      set fed [expr {$fed + [lindex $fields 6]}]
    }
  }
  close $channel
  set expected [expr {$block_power / $rail_voltage}]
  if {abs($fed - $expected) > 0.01 * $expected} {
    give_up [format "%s takes %.1f mA from M9, not the %.1f mA of %.1f mW" $net_name \
      [expr {1e3 * $fed}] [expr {1e3 * $expected}] [expr {1e3 * $block_power}]]
  }

  # Worst terminal of the macros and of the cells
  if {[catch {open $out/$net_name.voltage.csv} channel]} {
    give_up "no voltage file for $net_name: $channel"
  }
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    give_up "$out/$net_name.voltage.csv has the header '$header'"
  }
  set worst [dict create macros {-1} cells {-1}]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      give_up "$out/$net_name.voltage.csv: unread line '$line'"
    }
    lassign $fields inst terminal layer x y node_voltage
    set drop [expr {abs($voltage - $node_voltage)}]
    set kind [expr {[dict exists $macro_names $inst] ? "macros" : "cells"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst $x $y]
    }
  }
  close $channel
  foreach kind {macros cells} {
    if {[lindex [dict get $worst $kind] 0] < 0} {
      give_up "$out/$net_name.voltage.csv lists no terminal of the $kind"
    }
  }
  dict set results $net_name [list $fed $worst]
}

# Report
set report [open $out/ir_estimate.rpt w]
set lines {}
lappend lines "Static IR drop estimate by scripts/ir_estimate.tcl"
lappend lines "Database $::env(TRS_DB), constraints $::env(TRS_SDC), corner $corner"
lappend lines [format "Block power %.1f mW from OpenSTA without activity annotation, with %.1f mW of macro arrays" \
  [expr {1e3 * $block_power}] [expr {1e3 * $array_power}]]
lappend lines "Sources: the M9 supply pins"
if {[info exists ::env(TRS_PDN)] && $::env(TRS_PDN) ne ""} {
  lappend lines "Grid built anew by $::env(TRS_PDN), [llength $pdn_warnings] warnings"
  foreach warning $pdn_warnings {
    lappend lines "  $warning"
  }
}
lappend lines [format "Calibration ratio %.3f" $scale]
lappend lines ""
lappend lines [format "%-4s %-6s %7s %8s %7s %9s %6s  %s" net kind fed_mA drop_mV drop_% scaled_% limit "worst terminal (um)"]
set failed 0
dict for {net_name result} $results {
  lassign $result fed worst
  foreach kind {macros cells} {
    lassign [dict get $worst $kind] drop inst x y
    set percent [expr {100.0 * $drop / $rail_voltage}]
    set scaled [expr {$percent * $scale}]
    if {$scaled > $limit} {
      set failed 1
    }
    lappend lines [format "%-4s %-6s %7.1f %8.2f %7.3f %9.3f %6.1f  %s (%s, %s)" $net_name $kind [expr {1e3 * $fed}] \
      [expr {1e3 * $drop}] $percent $scaled $limit $inst $x $y]
  }
}
lappend lines ""
lappend lines [expr {$failed ? "FAIL: the scaled drop is above $limit%" : "PASS: the scaled drop is within $limit%"}]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit $failed
