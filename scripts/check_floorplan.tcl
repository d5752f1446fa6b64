# Floorplan, pin, layer, cell and scan targets of a placed or routed trs
#   TRS_PLACED_DB=<odb> openroad -no_init -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:export\s+|override\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name target} {DIE_AREA {0 0 219.456 137.160} CORE_AREA {1.080 1.080 218.376 136.080} MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $target} {
    fail "flow/config.mk sets $name to [expr {[dict exists $settings $name] ? [dict get $settings $name] : "nothing"}], not $target"
  }
}
if {![string match "*DFFHQx4_ASAP7_75t_*" [dict get $settings DONT_USE_CELLS]]} {
  fail "DFFHQx4, which has no scan twin, is not on DONT_USE_CELLS"
}

read_db $::env(TRS_PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round([dict get $settings TRS_MACRO_HALO] * $dbu)}]

# Outline
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 1.6) > 0.005} {
  fail [format "die aspect is %.3f, not 1.6" $aspect]
}

# Utilization
# Fill and decap cells (LEF class CORE SPACER) are left out, so that a routed
# database gives the same figure as a placed one.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
utl::report [format "Utilization %.1f%%, die %.1f x %.1f um" [expr {100 * $utilization}] \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
if {$utilization < 0.45 || $utilization > 0.55} {
  fail [format "utilization is %.1f%%, more than 3 points below or 7 above the planned 48%%" \
    [expr {100 * $utilization}]]
}

# Standard cells by threshold voltage
# Fill, decap and tap cells carry no logic and are counted apart.
set planned_cells 48000
set vt_cells [dict create LVT 0 SLVT 0 SRAM 0 other 0]
set physical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical_cells
    continue
  }
  switch -glob -- [$master getName] {
    *_SL {dict incr vt_cells SLVT}
    *_SRAM {dict incr vt_cells SRAM}
    *_L {dict incr vt_cells LVT}
    default {dict incr vt_cells other}
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $vt_cells]]
set slvt_share [expr {[dict get $vt_cells SLVT] / double(max($standard_cells, 1))}]
set size_ratio [expr {$standard_cells / double($planned_cells)}]
utl::report [format "Standard cells %d, %.2f times the planned %d" $standard_cells $size_ratio $planned_cells]
utl::report [format "LVT %d, SLVT %d (%.1f%%), SRAM flavour %d, other %d, and %d fill, decap and tap cells apart" \
  [dict get $vt_cells LVT] [dict get $vt_cells SLVT] [expr {100 * $slvt_share}] [dict get $vt_cells SRAM] \
  [dict get $vt_cells other] \
  $physical_cells]
if {$slvt_share > 0.32} {
  fail [format "SLVT cells are %.1f%% of the standard cells, above 32%%" [expr {100 * $slvt_share}]]
}
if {$size_ratio > 1.5} {
  fail [format "%d standard cells are %.2f times the planned %d, above 1.5" $standard_cells $size_ratio $planned_cells]
}

# Macro count
utl::report "Macros [llength $macros]"
if {[llength $macros] != 20} {
  fail "found [llength $macros] macros, not 20"
}

# Macro keep-outs
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keepout [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}

# Queue macros
# Column k holds queue k at the north edge and queue 8+k at the south edge.
# Even columns face their pins east and odd columns west, into a shared channel.
proc pins_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}
set queues [dict create]
set scoreboard [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_core\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set queues $index $inst
  } elseif {[regexp {g_tag\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set scoreboard $index $inst
  }
}
if {[dict size $queues] != 16 || [dict size $scoreboard] != 4} {
  fail "found [dict size $queues] queue and [dict size $scoreboard] scoreboard macros, not 16 and 4"
}
dict for {queue inst} $queues {
  set box [$inst getBBox]
  if {$queue < 8 && [$box yMax] != [$core yMax]} {
    fail "queue $queue is not flush with the north core edge"
  }
  if {$queue >= 8 && [$box yMin] != [$core yMin]} {
    fail "queue $queue is not flush with the south core edge"
  }
  if {[pins_east $inst] != ($queue % 2 == 0)} {
    fail "queue $queue ([$inst getOrient]) faces its pins away from its pair's channel"
  }
  if {$queue % 8 > 0 && [dict exists $queues [expr {$queue - 1}]]} {
    set west_neighbour [dict get $queues [expr {$queue - 1}]]
    if {[[$west_neighbour getBBox] xMax] > [$box xMin]} {
      fail "queue $queue is not east of queue [expr {$queue - 1}]"
    }
  }
}
dict for {tag inst} $scoreboard {
  if {[pins_east $inst] != ($tag % 2 == 0)} {
    fail "scoreboard tag $tag ([$inst getOrient]) faces its pins away from the block's channel"
  }
}

# Channel density caps, one between each pair of queue pin edges
set capped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    incr capped
  }
}
if {$capped < 8} {
  fail "only $capped channel density caps, not 8"
}

# Column of each core from its queue macro pair
set first_column [[[dict get $queues 0] getBBox] xMin]
set column [expr {([$core xMax] - $first_column) / 8.0}]

# Core pin groups
proc layer_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set previous_east {-1 -1}
for {set core_index 0} {$core_index < 16} {incr core_index} {
  set pins [list "dispatch_valid\[$core_index\]" "dispatch_ready\[$core_index\]" \
    "complete_valid\[$core_index\]" "complete_ready\[$core_index\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "dispatch_data\[[expr {64 * $core_index + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins "complete_data\[[expr {16 * $core_index + $bit}]\]"
  }
  set north [expr {$core_index < 8}]
  set west_end {}
  set east_end {}
  foreach pin $pins {
    lassign [layer_of $pin] layer lx ly ux uy
    if {$layer eq ""} continue
    if {$layer ni {M5 M7}} {
      fail "$pin is on $layer, not M5 or M7"
    }
    if {($north && $uy != [$die yMax]) || (!$north && $ly != [$die yMin])} {
      fail "$pin is not on the [expr {$north ? "north" : "south"}] edge"
    }
    set west_end [expr {$west_end eq "" ? $lx : min($west_end, $lx)}]
    set east_end [expr {$east_end eq "" ? $ux : max($east_end, $ux)}]
  }
  set centre [expr {($west_end + $east_end) / 2.0}]
  set column_centre [expr {$first_column + ($core_index % 8 + 0.5) * $column}]
  if {abs($centre - $column_centre) > $column / 4} {
    fail [format "core %d's pins are centred at %.1f um, column %d at %.1f um" $core_index \
      [expr {$centre / $dbu}] [expr {$core_index % 8}] [expr {$column_centre / $dbu}]]
  }
  if {$west_end <= [lindex $previous_east $north]} {
    fail "core $core_index's pins are not east of the previous core's"
  }
  lset previous_east $north $east_end
}

# West edge, north to south
set west_groups {
  {psel penable pwrite paddr pwdata prdata pready pslverr}
  {pclk} {presetn} {clk} {rst_n}
  {scene_valid scene_ready scene_data}
  {ring_valid ring_ready ring_tail}
  {scan_en test_mode scan_in scan_out}
}
set previous_bottom [$die yMax]
foreach group $west_groups {
  set top [$die yMin]
  set bottom [$die yMax]
  foreach bterm [$block getBTerms] {
    if {![regexp {^([a-z_]+)} [$bterm getName] -> base] || $base ni $group} continue
    lassign [layer_of [$bterm getName]] layer lx ly ux uy
    if {$layer ni {M4 M6}} {
      fail "[$bterm getName] is on $layer, not M4 or M6"
    }
    if {$lx != [$die xMin]} {
      fail "[$bterm getName] is not on the west edge"
    }
    set top [expr {max($top, $uy)}]
    set bottom [expr {min($bottom, $ly)}]
  }
  if {$top > $previous_bottom} {
    fail "[lindex $group 0] and its group are not below the group before"
  }
  if {$group eq "clk" && abs(($top + $bottom) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0) > 2 * $dbu} {
    fail "clk is not at mid-height"
  }
  set previous_bottom $bottom
}

# Routing layers
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          fail "[$bterm getName] has a pin above M7"
        }
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
      fail "[$net getName] is routed above M7"
      break
    }
  }
}

# Scan flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
utl::report "Scan flops $scan"
if {$scan == 0 || [llength $plain]} {
  fail "[llength $plain] flops are not scan flops, for example [lindex $plain 0]"
}

# Scan chains
# Chains 0 to 22 shift on clk and chain 23 on pclk. Hold repair can put
# buffers on any link of a chain, so links are followed through buffers.
proc shift_targets {net} {
  set targets {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $targets
}

# Clock port behind a clock pin, through buffers and clock gates
set clock_ports [dict create]
proc clock_port {net} {
  set passed {}
  set port ""
  while {$net ne "NULL" && [llength $passed] < 100} {
    set name [$net getName]
    if {[dict exists $::clock_ports $name]} {
      set port [dict get $::clock_ports $name]
      break
    }
    lappend passed $name
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set input [$driver findITerm A]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $passed {
    dict set ::clock_ports $name $port
  }
  return $port
}

# Trace of each chain
set chain_count 24
set chain_limit 600
foreach direction {scan_in scan_out} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string first "$direction\[" [$bterm getName]] == 0} {
      incr ports
    }
  }
  if {$ports != $chain_count} {
    fail "found $ports $direction ports, not $chain_count"
  }
}
set chained [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set clock [expr {$index < 23 ? "clk" : "pclk"}]
  set length 0
  set last ""
  set off_clock {}
  set targets [shift_targets [$scan_in getNet]]
  while {1} {
    if {[llength $targets] != 1} {
      fail "chain $index reaches [llength $targets] scan inputs or ports after\
        [expr {$last eq "" ? "scan_in\[$index\]" : $last}], not one"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        fail "chain $index ends on $target"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      fail "chain $index reaches $name again, which is in chain [dict get $chained $name]"
      break
    }
    dict set chained $name $index
    incr length
    set last $name
    set source [clock_port [[$target findITerm CLK] getNet]]
    if {$source ne $clock} {
      lappend off_clock "$name ('$source')"
    }
    set targets [shift_targets [[$target findITerm QN] getNet]]
  }
  utl::report "Chain $index on $clock, $length flops, last $last"
  if {[llength $off_clock]} {
    fail "[llength $off_clock] flops of chain $index are not clocked from $clock, for example [lindex $off_clock 0]"
  }
  if {$length > $chain_limit} {
    fail "chain $index has $length flops, more than $chain_limit"
  }
  if {[string match *first_stage* $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
}

# Flops outside every chain
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops are in no chain, for example [lindex $loose 0]"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Floorplan check failed: [llength $failures] problems"
  exit 1
}
puts "Floorplan check passed"
