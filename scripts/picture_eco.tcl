# Picture of an ECO, its new cells and rerouted nets highlighted
#   TRS_DB=<ECO odb> TRS_ECO_REPORT=<eco.txt> TRS_PICTURES=<folder> openroad -gui -exit scripts/picture_eco.tcl

read_db $::env(TRS_DB)
set block [ord::get_db_block]
set folder $::env(TRS_PICTURES)
file mkdir $folder

set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu - 2}] [expr {[$die yMin] / $dbu - 2}] \
  [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]

# New cells and rerouted nets, as the ECO script listed them
set cells {}
set nets {}
set report [open $::env(TRS_ECO_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^placed (\S+) } $line -> name]} {
    lappend cells [$block findInst $name]
  } elseif {[regexp {^rerouted (\S+)$} $line -> name]} {
    lappend nets [$block findNet $name]
  }
}
close $report
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "no new cells or rerouted nets in $::env(TRS_ECO_REPORT)"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
foreach cell $cells {
  gui::highlight_inst [$cell getName] 0
}
foreach net $nets {
  gui::highlight_net [$net getName] 1
}
save_image -area $area -width 1600 $folder/eco.png

# The register and its logic at the west edge, with the cells around them
set box [[lindex $cells 0] getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
set x_max [$box xMax]
set y_max [$box yMax]
foreach cell [lrange $cells 1 7] {
  set box [$cell getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {6 * $dbu}]
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area [list [expr {($x_min - $margin) / $dbu}] [expr {($y_min - $margin) / $dbu}] \
  [expr {($x_max + $margin) / $dbu}] [expr {($y_max + $margin) / $dbu}]] -width 1200 $folder/eco_west.png
