# Floorplan geometry in microns, shared by the macro and pin scripts

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc site_width {} {
  microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# West edge of the queue columns and the width of one column
proc column_grid {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set site [site_width]
  set west [expr {$core_lx + round($::env(TRS_WEST_STRIP) / $site) * $site}]
  list $west [expr {($core_ux - $west) / 8.0}]
}

# Edge between column pairs, on the site grid
proc pair_edge {pair} {
  lassign [core_box] core_lx
  lassign [column_grid] west column
  set site [site_width]
  expr {$core_lx + round(($west + 2 * $pair * $column - $core_lx) / $site) * $site}
}

# Index of a generate block in a flattened instance name, as in g_core\[3\]
proc block_index {inst block_name} {
  set pattern [string cat $block_name {\\?\[([0-9]+)\\?\]}]
  if {![regexp $pattern [$inst getName] -> index]} {
    utl::error FLW 903 "No $block_name index in [$inst getName]"
  }
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
