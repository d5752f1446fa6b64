# Macro placement, halos and channel density

source $::env(TRS_LAYOUT_TCL)

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [column_grid] west column
set halo $::env(TRS_MACRO_HALO)

# Queue macros
# Column k holds queue k at the north edge and queue 8+k at the south edge.
# A column pair shares one channel, so the even column's macro is mirrored to
# face its pins east and the odd column's keeps them west. Backs of
# neighbouring pairs abut, and the outer macros sit flush with the core edge.
foreach inst [macros_of fakeregfile_128x64] {
  set queue [block_index $inst g_core]
  set pair [expr {($queue % 8) / 2}]
  set north [expr {$queue < 8}]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {$queue % 2 == 0} {
    set x [pair_edge $pair]
    set orientation [expr {$north ? "MY" : "R180"}]
  } else {
    set x [expr {[pair_edge [expr {$pair + 1}]] - $width}]
    set orientation [expr {$north ? "R0" : "MX"}]
  }
  set y [expr {$north ? $core_uy - $height : $core_ly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Scoreboard macros
# The four tags stand in two pairs at the north and south ends of the west
# strip, against the queue columns, pins facing a shared channel. The middle
# of the strip stays open between the intake, walker and merge logic and the
# middle band, where the walker spine and the completion wires run.
set channel $::env(TRS_SCORE_CHANNEL)
foreach inst [macros_of fakeram7_256x32] {
  set tag [block_index $inst g_tag]
  set upper [expr {$tag < 2}]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {$tag % 2 == 0} {
    set x [expr {$west - 2 * $width - $channel}]
    set orientation [expr {$upper ? "MY" : "R180"}]
  } else {
    set x [expr {$west - $width}]
    set orientation [expr {$upper ? "R0" : "MX"}]
  }
  set y [expr {$upper ? $core_uy - $height : $core_ly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat [macros_of fakeregfile_128x64] [macros_of fakeram7_256x32]] {
  $inst setPlacementStatus FIRM
}

# Queue channel density
# Only the pin registers, the macro's input and output registers and their
# hold buffers belong in a channel. A density cap keeps the rest of the port
# and queue logic in the middle band.
set queues [dict create]
foreach inst [macros_of fakeregfile_128x64] {
  dict set queues [block_index $inst g_core] [$inst getBBox]
}
foreach queue {0 2 4 6 8 10 12 14} {
  set west_macro [dict get $queues $queue]
  set east_macro [dict get $queues [expr {$queue + 1}]]
  create_blockage -max_density $::env(TRS_CHANNEL_DENSITY) -region [list \
    [expr {[microns [$west_macro xMax]] + $halo}] [microns [$west_macro yMin]] \
    [expr {[microns [$east_macro xMin]] - $halo}] [microns [$west_macro yMax]]]
}
