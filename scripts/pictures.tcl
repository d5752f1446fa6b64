# Layout pictures for runs/: the placed design, and the congestion map of a
# trial global route on it
#   TRS_DB=<placed odb> TRS_PICTURES=<folder> openroad -gui -exit scripts/pictures.tcl

read_db $::env(TRS_DB)
set folder $::env(TRS_PICTURES)
file mkdir $folder

set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu - 2}] [expr {[$die yMin] / $dbu - 2}] \
  [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]

# Cells and macros, without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 $folder/placed.png

# Trial global route, on the flow's layers and adjustments
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
source [file join [file dirname [info script]] .. flow global_route.tcl]
global_route -congestion_report_file $folder/congestion.rpt -allow_congestion -verbose

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 800 $folder/congestion.png
