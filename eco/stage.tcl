# Routed ECO stage
#
# Runs a change's edit script (TRS_ECO_EDITS) on a routed database. The
# script edits cells and nets with the procedures below and places each new
# cell with place_cell. No other cell moves, only fill gives way, and only
# the changed nets are routed again while every other net keeps its wires.

read_db $::env(TRS_ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(TRS_THREADS)
set report [open $::env(TRS_ECO_REPORT) w]

# Global routes of every net, so that the changed ones can be routed again
# among them
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.12
global_route -start_incremental

proc note {text} {
  puts $::report $text
  flush $::report
  utl::report "ECO: $text"
}

# Lookups
# The database keeps the netlist's escaped brackets in instance names.
proc inst_of {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "No instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 952 "Net [$net getName] has no driver"
}

# New cells
set added {}
proc add_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 955 "Cannot create $name ($master)"
  }
  lappend ::added $cell
  return $cell
}

set changed {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed $net
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::changed [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed $net
}


# A metal-only fix names the nets that it routes again
proc reroute {net} {
  lappend ::changed $net
}

# Placement
# Each new cell takes fill sites in the row nearest its anchor, so no other
# cell moves.
set fill_masters {}
foreach name $::env(TRS_FILL_CELLS) {
  dict set fill_masters $name 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}

# Cells by row, built when the first new cell is placed, once the edits are
# done
array set row_index {}
set indexed 0
proc index_rows {} {
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    for {set top [expr {$y}]} {$top < [$box yMax]} {incr top $::row_height} {
      lappend ::row_index($top) [list [$box xMin] [$box xMax] $inst]
    }
  }
}

set fill_removed {}

# Free spans of a row: runs of empty sites and fill cells
proc free_spans {y} {
  lassign [dict get $::rows $y] row row_min row_max
  set spans {}
  set start $row_min
  foreach entry [lsort -integer -index 0 $::row_index($y)] {
    lassign $entry x_min x_max inst
    set fill [dict exists $::fill_masters [[$inst getMaster] getName]]
    if {$fill} {
      continue
    }
    if {$x_min > $start} {
      lappend spans [list $start $x_min]
    }
    set start [expr {max($start, $x_max)}]
  }
  if {$row_max > $start} {
    lappend spans [list $start $row_max]
  }
  return $spans
}

# Wires of other nets that a new cell must clear, by row, on M1 and M2. Every
# cell has its pins on M1 and reaches them from M2, and the scan flop has
# M2 shapes of its own. The router holds these wires, so it could neither
# move them off a pin nor find an access point under them.
array set m1_index {}
array set m2_index {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]

proc index_shape {name x_min y_min x_max y_max} {
  set row_y [expr {$y_min - ($y_min % $::row_height)}]
  for {} {$row_y < $y_max} {incr row_y $::row_height} {
    lappend ::${name}_index($row_y) [list $x_min $y_min $x_max $y_max]
  }
}

proc index_wires {} {
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
      while {[$::paths getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq "M1"} {
            index_shape m1 {*}$box
            index_shape m2 {*}$box
          } elseif {$bottom eq "M2"} {
            index_shape m2 {*}$box
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "M1"} {
            index_shape m1 {*}$box
          } elseif {$layer eq "M2"} {
            index_shape m2 {*}$box
          }
        }
      }
    }
  }
}

# Nearest place of a cell to an anchor that takes only fill, keeps a site
# clear of any cell at each end and clears those wires, over the rows
# within 20 um and 40 um either side
set reach 40000

proc snap_up {value} {
  expr {($value + $::site_width - 1) / $::site_width * $::site_width}
}

proc near_shapes {index row_y x} {
  upvar #0 $index shapes
  set near {}
  if {[info exists shapes($row_y)]} {
    foreach shape $shapes($row_y) {
      if {[lindex $shape 2] > $x - $::reach && [lindex $shape 0] < $x + $::reach} {
        lappend near $shape
      }
    }
  }
  return $near
}

proc place_allowed {place width boxes orient height row_y m1 m2} {
  set gap $::site_width
  foreach shape $m1 {
    lassign $shape low bottom high top
    if {$place < $high + $gap && $place + $width > $low - $gap} {
      return 0
    }
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$orient ne "R0"} {
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    set x_min [expr {$place + $x_min}]
    set x_max [expr {$place + $x_max}]
    set y_min [expr {$row_y + $y_min}]
    set y_max [expr {$row_y + $y_max}]
    foreach shape $m2 {
      lassign $shape low bottom high top
      if {$x_min < $high + $gap && $x_max > $low - $gap && $y_min < $top + $gap && $y_max > $bottom - $gap} {
        return 0
      }
    }
  }
  return 1
}

proc find_place {master x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes [list [list 0 0 $width $height]]
  set best ""
  set best_cost 1e18
  set by_distance {}
  dict for {row_y entry} $::rows {
    lappend by_distance [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach pair [lsort -integer -index 0 $by_distance] {
    lassign $pair dy row_y
    if {$dy > 20000 || $dy >= $best_cost} {
      break
    }
    lassign [dict get $::rows $row_y] row row_min
    set orient [$row getOrient]
    set m1 [near_shapes ::m1_index $row_y $x]
    set m2 [near_shapes ::m2_index $row_y $x]
    foreach span [free_spans $row_y] {
      lassign $span low high
      set low [expr {$row_min + [snap_up [expr {$low + $::site_width - $row_min}]]}]
      set high [expr {$high - $::site_width - $width}]
      if {$high < $low} {
        continue
      }
      set candidates [list [expr {min(max($x, $low), $high)}]]
      foreach shape [concat $m1 $m2] {
        lappend candidates [expr {[lindex $shape 2] + $::site_width}] \
          [expr {[lindex $shape 0] - $::site_width - $width}]
      }
      set options {}
      foreach place $candidates {
        set place [expr {$row_min + ($place - $row_min) / $::site_width * $::site_width}]
        foreach option [list $place [expr {$place + $::site_width}]] {
          if {$option >= $low && $option <= $high} {
            lappend options [list [expr {abs($option - $x) + $dy}] $option]
          }
        }
      }
      foreach option [lsort -integer -index 0 -unique $options] {
        lassign $option cost place
        if {$cost >= $best_cost} {
          break
        }
        if {[place_allowed $place $width $boxes $orient $height $row_y $m1 $m2]} {
          set best_cost $cost
          set best [list $place $row_y]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "No free place near $x $y"
  }
  return $best
}

proc place_cell {cell x y} {
  if {!$::indexed} {
    index_rows
    index_wires
    set ::indexed 1
  }
  set width [[$cell getMaster] getWidth]
  lassign [find_place [$cell getMaster] $x $y] place row_y
  set row [lindex [dict get $::rows $row_y] 0]

  # Fill under the new cell goes; the rest of the span is filled again later.
  set kept {}
  foreach entry $::row_index($row_y) {
    lassign $entry x_min x_max inst
    if {$x_max > $place && $x_min < $place + $width} {
      if {![dict exists $::fill_masters [[$inst getMaster] getName]]} {
        utl::error FLW 957 "[$cell getName] would overlap [$inst getName]"
      }
      lappend ::fill_removed [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
    lappend kept $entry
  }
  lappend kept [list $place [expr {$place + $width}] $cell]
  set ::row_index($row_y) $kept
  $cell setOrient [$row getOrient]
  $cell setLocation $place $row_y
  $cell setPlacementStatus PLACED
  note [format "placed %s (%s) at %.3f %.3f, %.3f um from its anchor" [$cell getName] \
    [[$cell getMaster] getName] [expr {$place / 1000.0}] [expr {$row_y / 1000.0}] \
    [expr {(abs($place - $x) + abs($row_y - $y)) / 1000.0}]]
}

# Anchor of a cell: its lower edge, in the middle
proc anchor {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin]}]
}

# Routing
# The router's first pass rips up and routes again every regular net in its
# way, so every net that the ECO leaves alone is held as special wiring while
# the changed nets are routed, and given back its own wires afterwards.

# A held net's own wire is detached and kept in the block, and its shapes
# stand in as special wiring. Near the changed nets, within 1 um of their
# guides, they stand in as obstructions instead, since the router keeps no
# corner-to-corner spacing to special wiring but does to obstructions.
set units [$block getDbUnitsPerMicron]
set zone_bloat [expr {$units}]
set zone_bin [expr {5 * $units}]
set zone {}

proc in_zone {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::zone_bin}]} {$i <= $x1 / $::zone_bin} {incr i} {
    for {set j [expr {$y0 / $::zone_bin}]} {$j <= $y1 / $::zone_bin} {incr j} {
      if {![dict exists $::zone $i,$j]} {
        continue
      }
      foreach box [dict get $::zone $i,$j] {
        lassign $box a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set obstructions {}
proc obstruct {layer x0 y0 x1 y1} {
  lappend ::obstructions [odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1]
}

# Patches of a wire (RECT in DEF)
# The path iterator skips them, so their offsets come from the wire's
# opcodes, and their point and layer from the decoder.
set decoder [odb::dbWireDecoder]
proc wire_patches {wire} {
  set deltas {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  if {$deltas eq {}} {
    return {}
  }
  set patches {}
  $::decoder begin $wire
  while {[set op [$::decoder next]] != 12} {
    if {$op == 8} {
      lassign [$::decoder getPoint] x y
      lassign [lindex $deltas [llength $patches]] x0 y0 x1 y1
      lappend patches [list [$::decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $deltas]} {
    utl::error FLW 958 "[[$wire getNet] getName]: [llength $deltas] patches in the wire, [llength $patches] decoded"
  }
  return $patches
}

# Changed nets in name order, so that the report repeats
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc eco_finish {} {
  global block changed added fill_removed zone zone_bloat zone_bin obstructions
  global paths path path_shape report

  set changed [lsort -unique -command by_name $changed]
  note "cells added: [llength $added]"
  note "nets changed: [llength $changed]"
  note "fill cells removed: [llength $fill_removed]"
  check_placement -verbose

  # Changed nets lose their wires, and held nets their guides, since the
  # router would read those as nets to route.
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Zone round the changed nets' guides, binned by 5 um
  foreach net $changed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [expr {[$box xMin] - $zone_bloat}]
      set y0 [expr {[$box yMin] - $zone_bloat}]
      set x1 [expr {[$box xMax] + $zone_bloat}]
      set y1 [expr {[$box yMax] + $zone_bloat}]
      for {set i [expr {$x0 / $zone_bin}]} {$i <= $x1 / $zone_bin} {incr i} {
        for {set j [expr {$y0 / $zone_bin}]} {$j <= $y1 / $zone_bin} {incr j} {
          dict lappend zone $i,$j [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  set patch_count 0
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set near [in_zone [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          if {$near} {
            foreach box [$via getBoxes] {
              obstruct [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
            }
          } else {
            odb::dbSBox_create $swire $via $x $y NONE
          }
        } elseif {$near} {
          obstruct [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      incr patch_count
      if {[in_zone $x0 $y0 $x1 $y1]} {
        obstruct $layer $x0 $y0 $x1 $y1
      } else {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire]
  }
  note "nets held as special wiring: [llength $held]"
  note "patches of held wires: $patch_count"
  note "held shapes near the changed nets drawn as obstructions: [llength $obstructions]"

  # Access points of the start's route go, as the router writes its own back and
  # stopped with a segmentation fault on the stale ones.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  detailed_route -output_drc $::env(TRS_ECO_DRC) -droute_end_iter 30 -verbose 1

  # Held nets back to their own wires
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set written 0
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr written
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  note "held nets given wires by the router, then restored: $written"
  foreach net $changed {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 959 "Changed net [$net getName] is not routed"
    }
  }
  foreach net $changed {
    note "rerouted [$net getName]"
  }
  note "nets rerouted: [llength $changed]"

  # Fill and supplies
  filler_placement $::env(TRS_FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(TRS_ECO_OUT)
  close $report
}

# The change
source $::env(TRS_ECO_EDITS)
eco_finish
