# Macro clock pins on the register tree

set block [ord::get_db_block]

# Gate or port at the head of a clock net, through the tree's buffers
proc clock_head {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Leaf buffers of the register tree
# A leaf buffer clocks flops directly, and belongs to the tree of the macro's
# own clock net (before gating).
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm A] getNet] [[clock_head $net] getName] $x $y]
  }
}

# One driver for each macro
# A macro's clock pins load as much as 80 flops, so on a leaf of their own
# they would make it the latest of the tree. Each macro gets its own buffer,
# fed from the net that feeds the nearest leaf and placed beside that leaf's
# buffer, so that it sits at the leaves' depth and drives the wire to the
# macro itself.
set pins_of [dict create]
foreach entry $::trs_macro_clocks {
  lassign $entry iterm source
  dict lappend pins_of [[$iterm getInst] getName] [list $iterm $source]
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
dict for {macro pins} $pins_of {
  lassign [lindex $pins 0] first source
  lassign [$first getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf parent head x y
    if {$head ne $source} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "No leaf of $source near $macro"
  }

  set driver [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $driver setLocation $best_x $best_y
  $driver setPlacementStatus PLACED
  utl::report "$macro on clkbuf_macro_$index, fed from [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}

# Root buffer
# The port's driver (BUFx2 in the SDC) would otherwise drive the whole wire
# from the west pin to the first buffers, which costs 60 ps and a 150 ps slew
# at the slow corner. A strong buffer right at the pin takes that wire.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_net [odb::dbNet_create $block clknet_root_clk]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block $buffer_master clkbuf_root_clk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {[$pin_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
$root setPlacementStatus PLACED
