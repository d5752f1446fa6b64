# Picture of the routed design for runs/ and the README
#   TRS_DB=<routed odb> TRS_PICTURES=<folder> openroad -gui -exit scripts/picture_routed.tcl

read_db $::env(TRS_DB)
set folder $::env(TRS_PICTURES)
file mkdir $folder

set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu - 2}] [expr {[$die yMin] / $dbu - 2}] \
  [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]

# Cells, macros and signal wires, without the grid and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 $folder/routed.png

# Clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
save_image -area $area -width 1600 $folder/clock.png
