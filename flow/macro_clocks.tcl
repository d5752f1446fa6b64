# Clock tree finishing: root buffer and tap, gated roots, macro drivers, balance, spaced wires

# Clock wire estimate
# The tree is balanced on 8 ohm/um, what its wide wires came out at on the
# global-route estimate in route-d. The kit's extraction rules hold one
# width a layer, the minimum, so every tree wire extracts at a narrow
# wire's resistance, wide or not (route-f's root net, 127 um with 100 vias,
# came out at 4,113 ohm; run record Routed ECO on route-f). The tree is
# therefore routed at the default width (see the end of this file). The
# estimate stays, since its error is much the same on every branch: on it,
# route-f's routed tree met the insertion and skew targets (334.0 ps and
# 50.4 ps at SS), and a tree built and balanced on the kit's M5 value has
# not been routed. What the estimate cannot carry is one long wire, whose
# delay grows with the square of its length: the root tap below makes both
# trees share the one such wire.
# The platform's own clock estimate (51 ohm/um) overrates long wires:
# balanced on it, route-d's tree ended 36 ps later at global route than
# its latest unpadded branch.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance 0.008 -capacitance 0.18

# Hook scripts run inside a procedure, so what the procedures below share is
# global.
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set block $::block
set units $::units
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Root buffer
# The port's driver (BUFx2 in the SDC) would otherwise drive the whole wire
# from the west pin to the first buffers, which costs 60 ps and a 150 ps slew
# at the slow corner. A strong buffer right at the pin takes that wire.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set ::root_net [odb::dbNet_create $block clknet_root_clk]
set root_net $::root_net
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block $buffer_master clkbuf_root_clk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {[$pin_box xMax] + 2 * $units}] [$pin_box yMin]
$root setPlacementStatus PLACED

# Gated tree roots beside their gates
# The tree builder puts the first buffer below a clock gate among the gated
# flops, up to 20 um from the gate, whose x1 output then drives that wire
# slowly. Beside the gate, the buffer drives the wire instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# Late arrival of the rising edge at a pin, in ps
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  expr {$path eq "NULL" ? "" : [$path arrival] * 1e12}
}

proc timing_pin {iterm} {
  get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Output of a buffer or clock gate, or "" for a sink
proc cell_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Root tap
# The tree builder puts the clk tree's first buffer near the middle of the
# die, some 100 um east of the root buffer, and starts the register tree's
# delay chain near the root. In route-f the long wire to the first buffer
# extracted at 60.9 ps at FF against 23.1 ps on the estimate that the tree
# was balanced on, so links from the register tree into the clk tree lost up
# to 35 ps of hold (run record Routed ECO on route-f). Repeaters on that
# wire (route-g) took 17 ps a stage at SS, and every branch was balanced
# to them. The delay chain now moves beside the first buffer, so that both
# trees share the one wire and its estimate error.
set root_loads [net_loads $root_net]
set tap ""
set tap_length -1
lassign [$root getLocation] root_x root_y
foreach load $root_loads {
  lassign [$load getAvgXY] found x y
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$length > $tap_length} {
    set tap $load
    set tap_length $length
  }
}
lassign [[$tap getInst] getLocation] tap_x tap_y
set moved_chain 0
foreach load $root_loads {
  if {$load eq $tap} {
    continue
  }
  set inst [$load getInst]
  while {[string match delaybuf_* [$inst getName]]} {
    $inst setLocation $tap_x $tap_y
    incr moved_chain
    set next [net_loads [[cell_output $inst] getNet]]
    if {[llength $next] != 1} {
      break
    }
    set inst [[lindex $next 0] getInst]
  }
}
utl::report [format "Root tap at %s, %.1f um from the root buffer: %d delay buffers moved beside it" \
  [[$tap getInst] getName] [expr {$tap_length / $units}] $moved_chain]

# Stray sinks
# The tree builder's clustering can leave a flop on a leaf buffer far from
# it. In route-e, u_scoreboard.g_tag[0].ripe[3] hung on a leaf buffer 89 um
# away, so that leaf's wire crossed the middle band at mid-height, took the
# wide rule and the global-route reserve down to 5%, and gave that clock
# pin 65 ps of slew at TT on the global-route estimate. A flop more than
# 25 um from its leaf buffer moves to the nearest leaf buffer below the same
# tree root (the clock net above, or a clock gate's output), if that one is
# at most half as far.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks 0
  foreach load [net_loads $net] {
    if {[cell_output [$load getInst]] eq "" && ![[[$load getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lassign [$inst getLocation] x y
    dict lappend leaves [tree_root $net] [list $net $x $y]
  }
}
set moved 0
dict for {tree_root_name candidates} $leaves {
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[cell_output $inst] ne "" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
      if {$distance <= 25} {
        continue
      }
      set best ""
      foreach other $candidates {
        lassign $other other_net other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($units)}]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best_distance <= $distance / 2} {
        $load disconnect
        $load connect $best
        incr moved
        utl::report [format "Stray sink %s: %.1f um from its leaf buffer on %s, %.1f um on %s" \
          [$inst getName] $distance [$net getName] $best_distance [$best getName]]
      }
    }
  }
}
utl::report "Moved $moved stray sinks"

# Latest sink arrival below each tree pin
# Fills ::latest (input pin of a buffer, gate or sink, to ps) and ::sink_times,
# and returns the latest arrival below the net. A dummy load of the tree
# builder has no sink below it and gets no entry.
proc latest_below {net} {
  set worst ""
  foreach load [net_loads $net] {
    set output [cell_output [$load getInst]]
    if {$output eq ""} {
      set time [late_arrival [timing_pin $load]]
      if {$time ne ""} {
        lappend ::sink_times $time
        # A queue's write clock counts as late as it should end, so that
        # no padding above it takes up its lead
        if {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "wclk"} {
          set time [expr {$time + $::env(TRS_MACRO_WRITE_EARLY)}]
        }
      }
    } else {
      set time [latest_below [$output getNet]]
    }
    if {$time eq ""} {
      continue
    }
    dict set ::latest $load $time
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  return $worst
}

proc measure_tree {} {
  estimate_parasitics -placement
  # The arrival queries start no timing update of their own.
  sta::worst_slack -max
  set ::latest [dict create]
  set ::sink_times {}
  latest_below $::root_net
}

set_propagated_clock [all_clocks]
measure_tree
set times [lsort -real $::sink_times]
set early [lindex $times [expr {[llength $times] / 10}]]

# Macro clock gates
# A macro's clock pin loads as much as 40 flops. Its gate, an ICGx5 in the
# netlist, moves beside the pin in place of release 1.0's BUFx16f macro
# driver. The gate is fed from the
# nearest ungated tree net that brings the pin no later than the earliest
# tenth of the sinks, counting 45 ps for the gate and its load and 0.5 ps
# for each um of wire from the feeding net. The balancing below then moves
# it up to the latest sink, or to TRS_MACRO_WRITE_EARLY ps before it for a
# queue's write clock.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
    continue
  }
  if {[$inst getName] eq "clkbuf_root_clk"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set free 0
  while {1} {
    if {[$net getName] eq [$root_net getName]} {
      set free 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set pin [timing_pin [$inst findITerm Y]]
  if {!$free || $pin eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend feeds [list [[$inst findITerm Y] getNet] [late_arrival $pin] $x $y]
}

# Clock inputs of the write-clock gates
set ::write_gates [dict create]

foreach entry $::trs_macro_clocks {
  lassign $entry gate_clock source macro_pin
  set gate [$gate_clock getInst]
  [$macro_pin getNet] setSigType CLOCK
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach feed $feeds {
    lassign $feed net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    set expected [expr {$time + 45 + 0.5 * $distance}]
    set score [expr {$expected <= $early ? $distance : 1000 + $expected}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_expected $expected
      set best_distance $distance
    }
  }
  if {[[$gate getMaster] getName] ne "ICGx5_ASAP7_75t_L"} {
    error "[$gate getName] is a [[$gate getMaster] getName], not the ICGx5 that drives a macro pin"
  }
  if {$best_score >= 1000} {
    utl::warn FLW 1 "[$gate getName]: no tree net brings it within the earliest tenth of the sinks"
  }
  $gate_clock connect $best
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  if {[[$macro_pin getMTerm] getName] eq "wclk"} {
    dict set ::write_gates $gate_clock 1
  }
  utl::report [format "%s/%s on %s, fed from %s %.1f um away, %.0f ps expected" \
    [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] [$gate getName] [$best getName] \
    $best_distance $best_expected]
}

# Balancing
# The input of every buffer or clock gate whose sinks all end early gets a
# chain of BUFx4f buffers, about 18 ps each at the slow corner, until its
# latest sink ends within 8 to 26 ps of the latest sink of the tree before
# balancing. The chains go in from the root down, so that a delay that a
# whole subtree needs is added once above it, and never at a sink, where
# the slow edge at the end of a long leaf made a buffer take 30 ps. Each
# pass measures again, since the chains change the loads above them.
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::balance_index 0

proc insert_chain {load count} {
  lassign [$load getAvgXY] found x y
  set source [$load getNet]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::delay_master "clkbuf_balance_$::balance_index"]
    set net [odb::dbNet_create $::block "clknet_balance_$::balance_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set source $net
    incr ::balance_index
  }
  $load disconnect
  $load connect $source
}

proc balance_below {net added} {
  set inserted 0
  foreach load [net_loads $net] {
    set output [cell_output [$load getInst]]
    if {$output eq "" || ![dict exists $::latest $load]} {
      continue
    }
    # A write gate's chain is rounded to the nearest step, so that its lead
    # stays within half a step of TRS_MACRO_WRITE_EARLY.
    set steps [expr {($::target - [dict get $::latest $load] - $added) / 18.0}]
    set count [expr {[dict exists $::write_gates $load] ? int(round($steps)) : int($steps)}]
    if {$count > 0} {
      insert_chain $load $count
      incr inserted $count
    } else {
      set count 0
    }
    incr inserted [balance_below [$output getNet] [expr {$added + 18 * $count}]]
  }
  return $inserted
}

set ::target [expr {[measure_tree] - 8}]

# The balancing sees only what hangs below the root net, so every flop and
# macro clock pin of clk must be timed there.
set expected [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set expected [get_full_name $pin] 1
}
foreach entry $::trs_macro_clocks {
  dict set expected [get_full_name [timing_pin [lindex $entry 2]]] 1
}
if {[llength $::sink_times] != [dict size $expected]} {
  error "clk tree: [llength $::sink_times] clock pins timed below the root, [dict size $expected] expected"
}

for {set pass 0} {$pass < 3} {incr pass} {
  set latest_sink [measure_tree]
  set inserted [balance_below $root_net 0.0]
  utl::report [format "Balancing pass %d: latest sink %.1f ps, %d buffers added" $pass $latest_sink $inserted]
  if {$inserted == 0} {
    break
  }
}

# Spaced tree wires
# Every tree net longer than 20 um, and every leaf net longer than 45 um, is
# routed at the default width with twice the kit's spacing on M4 to M7,
# which takes coupling off the longest clock wires. route-f routed these
# nets 0.12 um and 0.16 um wide: extraction read them at the minimum width's
# resistance all the same (see the clock wire estimate above), and its last
# six detailed-routing violations were all Rect Only on such wide wires, at
# vias and joins with narrower wires (run record route-f).
create_ndr -name clock_spaced \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree 1
  foreach load [net_loads $net] {
    if {[cell_output [$load getInst]] eq ""} {
      set tree 0
    }
  }
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $units}]
  if {$length > ($tree ? 20 : 45)} {
    assign_ndr -ndr clock_spaced -net [$net getName]
    incr spaced
  }
}
utl::report "Spaced wires on $spaced clock nets"
