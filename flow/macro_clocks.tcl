# Clock tree finishing: root buffer, gated roots, macro drivers, balance

# Clock wire estimate
# The tree is built on the M5 estimate, but scripts/check_clocks.tcl judges
# it on the platform's clock wires, which put it about 60 ps later. From here
# on, through timing repair, the platform's values are used, so that the
# branches are balanced on the figures that are judged.
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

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

# Branch of a clock pin
# A branch starts at a clock gate's clock pin, or else at the input of the
# buffer that drives the pin.
proc branch_input {iterm} {
  set net [$iterm getNet]
  set first ""
  while {$net ne "NULL"} {
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {$first eq ""} {
      set first $input
    }
    set net [$input getNet]
  }
  return $first
}

# Latest arrival in each branch of clk
proc branch_arrivals {} {
  # The arrival queries start no timing update of their own.
  sta::worst_slack -max
  set sinks [all_registers -clock clk -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock==1"] {
    lappend sinks $pin
  }
  set latest [dict create]
  foreach pin $sinks {
    set time [late_arrival $pin]
    set branch [branch_input [sta::sta_to_db_pin $pin]]
    if {$time eq "" || $branch eq ""} {
      continue
    }
    if {![dict exists $latest $branch] || $time > [dict get $latest $branch]} {
      dict set latest $branch $time
    }
  }
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set times [lsort -real [dict values [branch_arrivals]]]
set early [lindex $times [expr {[llength $times] / 10}]]

# Macro drivers
# A macro's clock pins load as much as 80 flops, so each macro gets its own
# buffer beside its pins. It is fed from the nearest ungated tree net that
# brings it no later than the earliest tenth of the branches, counting 45 ps
# for the buffer and its load and 0.5 ps for each um of wire from the
# feeding net. The balancing below then moves it up to the latest branch.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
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

set pins_of [dict create]
foreach entry $::trs_macro_clocks {
  lassign $entry iterm source
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}

set index 0
dict for {macro pins} $pins_of {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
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
  set driver [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $driver setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $driver setPlacementStatus PLACED
  utl::report [format "%s on clkbuf_macro_%d, fed from %s %.1f um away, %.0f ps expected" \
    $macro $index [$best getName] $best_distance $best_expected]
  incr index
}

# Branch balancing
# An early branch gets a chain of BUFx4f buffers, about 18 ps each at the
# slow corner, at its input, until it ends within 8 to 26 ps of the latest.
# Each pass measures again, since the chains change the loads above them.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set latest [branch_arrivals]
  set top [tcl::mathfunc::max {*}[dict values $latest]]
  set inserted 0
  dict for {branch time} $latest {
    set count [expr {int(($top - 8 - $time) / 18)}]
    if {$count <= 0} {
      continue
    }
    lassign [$branch getAvgXY] found x y
    set source [$branch getNet]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_balance_$index"]
      set net [odb::dbNet_create $block "clknet_balance_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set source $net
      incr index
      incr inserted
    }
    $branch disconnect
    $branch connect $source
  }
  utl::report [format "Balancing pass %d: latest branch %.1f ps, %d buffers added" $pass $top $inserted]
  if {$inserted == 0} {
    break
  }
}
