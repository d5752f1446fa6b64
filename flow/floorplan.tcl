# Die and core outline from the synthesized netlist

source $::env(TRS_SCAN_TCL)

# Cell area with every flop at its scan size
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(TRS_UTILIZATION)}]

# Core height
# The core starts 4 rows above the die edge and keeps a row count of 4 past a
# multiple of 8. Both core edges then lie on the M4 pin grid of a queue macro
# flush with them, upright at the north edge and flipped at the south edge.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / $dbu}]
set site_width [expr {[$site getWidth] / $dbu}]
set margin [expr {4 * $row_height}]
set aspect $::env(TRS_DIE_ASPECT)
set linear [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(sqrt($linear * $linear + 4 * $aspect * $core_area) - $linear) / (2 * $aspect)}]
set rows [expr {8 * int(ceil(($height / $row_height - 4) / 8.0)) + 4}]

# Die at the plan's aspect, core width in whole sites
set die_height [expr {($rows + 8) * $row_height}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_lx [expr {round($margin / $site_width) * $site_width}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $margin \
  [expr {$core_lx + $sites * $site_width}] [expr {$margin + $rows * $row_height}]]

utl::report [format "Cell area %.0f um2 with scan flops, macro area %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $::env(TRS_UTILIZATION)}]]
utl::report "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
