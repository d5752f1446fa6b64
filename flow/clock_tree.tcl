# Clock tree setup

# Clock wire estimate
# The tree builder sizes its branches and delay buffers on the same
# estimate that the balancing after it uses (macro_clocks.tcl gives the
# reason for it).
set_wire_rc -clock -resistance 0.008 -capacitance 0.18

# Macro clock gates
# Each macro clock pin is driven by its own clock gate (trs_queue_ram,
# trs_score_ram). The tree builder would give those gates a tree of their
# own and clock the macros well ahead of the flops, so the gates' clock
# inputs are taken off here. After the tree, each gate moves beside its
# macro pin and is fed from the built tree (macro_clocks.tcl).
set ::trs_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set gclk [$iterm getNet]
    set gate ""
    foreach other [$gclk getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gclk getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::trs_macro_clocks [list $gate_clock [[$gate_clock getNet] getName] $iterm]
    $gate_clock disconnect
  }
}
if {[llength $::trs_macro_clocks] != 36} {
  error "[llength $::trs_macro_clocks] macro clock gates taken off the tree, not 36"
}
utl::report "Took the [llength $::trs_macro_clocks] macro clock gates off the tree"

# Split clock gates
# The walker's spine gate clocks 109 flops that placement can pull into two
# groups 145 um apart, one beside the walker and one beside the queues. Its
# tree then takes a third level and 70 um leaf wires, sets the tree
# builder's balance target, and every other branch is padded up to it (run
# record Release 1.2 build). Each gate in TRS_SPLIT_GATES whose flops form
# two such groups gets a twin on the same clock, enable and test enable,
# which takes the smaller group.
proc sink_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach name $::env(TRS_SPLIT_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock gate $name to split is not in the netlist"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }

  # Two groups by 2-means, from the westmost and eastmost flops
  set by_x [lsort -real -index 1 $sinks]
  set centres [list [lrange [lindex $by_x 0] 1 2] [lrange [lindex $by_x end] 1 2]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups {{} {}}
    foreach sink $sinks {
      set distances {}
      foreach centre $centres {
        lappend distances [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
      }
      set side [expr {[lindex $distances 1] < [lindex $distances 0]}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      break
    }
    set centres [list [sink_centre [lindex $groups 0]] [sink_centre [lindex $groups 1]]]
  }
  lassign $centres first second
  set gap [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
  if {$gap < 40 || [llength [lindex $groups 0]] < 2 || [llength [lindex $groups 1]] < 2} {
    utl::report [format "Clock gate %s kept whole: groups of %d and %d flops %.1f um apart" $name \
      [llength [lindex $groups 0]] [llength [lindex $groups 1]] $gap]
    continue
  }
  set small [expr {[llength [lindex $groups 1]] < [llength [lindex $groups 0]]}]
  set moving [lindex $groups $small]
  set twin [odb::dbInst_create $block [$gate getMaster] "${name}_twin"]
  foreach pin {CLK ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block "[$gated getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach sink $moving {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $twin_net
  }
  lassign [lindex $centres $small] x y
  $twin setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $twin setPlacementStatus PLACED
  lassign [lindex $centres [expr {1 - $small}]] x y
  $gate setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  utl::report [format "Clock gate %s split: %d flops to %s, %d stay, groups %.1f um apart" $name \
    [llength $moving] [$twin getName] [expr {[llength $sinks] - [llength $moving]}] $gap]
}
detailed_placement
