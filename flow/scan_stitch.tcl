# Scan chain stitching by location
# Chains 0 to 22 take the clk flops and chain 23 the pclk flops. The clk
# flops are cut into 23 horizontal bands of equal count. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# that both its ends lie near the west edge, where the scan pins are.
#
# The flops behind one clock gate are taken together. A link between two
# gated trees, or between a gated tree and the free one, sees the skew of
# both branches at the fast corner and needed some three hold buffers in
# route-b, where a link inside one tree needed none.

set block [ord::get_db_block]
set core_chains 23
set max_chain 600

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

proc flop_entry {inst} {
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set gate ""
  if {[llength [$clock_net getBTerms]] == 0} {
    set gate [$clock_net getName]
  }
  return [list $inst $x $y $gate]
}

proc centre {entries} {
  set x 0
  set y 0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

# Serpentine order of one band: east along the lower half, west along the
# upper. A gate's flops form one group at their centre, and each free flop
# is a group of its own.
proc band_order {entries} {
  set groups [dict create]
  set index 0
  foreach entry $entries {
    set gate [lindex $entry 3]
    if {$gate eq ""} {
      set gate "free [incr index]"
    }
    dict lappend groups $gate $entry
  }
  set centres {}
  dict for {gate members} $groups {
    lappend centres [list $gate {*}[centre $members]]
  }
  set by_y [lsort -real -index 2 $centres]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach group $lower {
    foreach entry [lsort -integer -index 1 [dict get $groups [lindex $group 0]]] {
      lappend order [lindex $entry 0]
    }
  }
  foreach group $upper {
    foreach entry [lsort -integer -decreasing -index 1 [dict get $groups [lindex $group 0]]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Flops by domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 910 "Scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source [flop_entry $inst]
}

# Chains in shift order
set core_flops [lsort -integer -index 2 [dict get $domains clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [band_order [lrange $core_flops $first $last]]
}
lappend chains [band_order [dict get $domains pclk]]

# A chain never ends on a synchronizer's first stage, so the last flop that
# is not one moves to the end. A two-bit synchronizer can put two first
# stages last, where swapping the last two was not enough.
set ordered {}
foreach chain $chains {
  set last [llength $chain]
  while {$last > 0 && [string match "*first_stage*" [[lindex $chain [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    utl::error FLW 911 "Scan chain of [llength $chain] flops holds only synchronizer first stages"
  }
  if {$last < [llength $chain]} {
    set mover [lindex $chain [expr {$last - 1}]]
    set chain [concat [lreplace $chain [expr {$last - 1}] [expr {$last - 1}]] [list $mover]]
  }
  lappend ordered $chain
}
set chains $ordered

# Port buffers
# The ports get their own buffers, since the port buffering of global
# placement is already done. A scan_in buffer sits on the chain's first flop.
# A scan_out buffer sits at its pin: the hand-off's timing model counts the
# wire between an output's driver and its pin only as a load on the driver,
# and route-b's models of scan_out[21] to [23], whose buffers stood 100 to
# 165 um from their pins on the chains' last flops, were up to 11.5 ps early
# at FF. The long wire then lies inside the block, ahead of the buffer.
proc add_port_buffer {name input output x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Location in the core nearest a port's first pin shape
proc pin_site {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  list $x $y
}

# Stitching
# SDFH has only QN, so every stage inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set index 0
foreach chain $chains {
  if {[llength $chain] > $max_chain} {
    utl::error FLW 911 "Chain $index has [llength $chain] flops"
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [$in_port getNet]
  set chain_in [odb::dbNet_create $block "scan_chain_${index}_in"]
  add_port_buffer "scan_in_buffer_$index" $in_net $chain_in {*}[[lindex $chain 0] getLocation]

  set previous $chain_in
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, and that tie cell goes.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  add_port_buffer "scan_out_buffer_$index" $previous $out_net {*}[pin_site $out_port $master]

  set clock [expr {$index < $core_chains ? "clk" : "pclk"}]
  puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
utl::report "Stitched [llength $chains] scan chains"
