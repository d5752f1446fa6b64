# Standard cells of trs by class, unit, stage and area
#   TRS_RESULTS=<results folder> TRS_CELL_TABLE=<tsv> openroad -no_init -exit -threads 2 scripts/breakdown.tcl

proc give_up {message} {
  puts "FAIL $message"
  puts "Breakdown failed: it could not run"
  exit 1
}

# Inputs
if {![info exists ::env(TRS_RESULTS)] || $::env(TRS_RESULTS) eq ""} {
  give_up "TRS_RESULTS is not set"
}
if {![info exists ::env(TRS_CELL_TABLE)] || $::env(TRS_CELL_TABLE) eq ""} {
  give_up "TRS_CELL_TABLE is not set"
}
set results $::env(TRS_RESULTS)
# The routed database, by default the flow's own; a routed ECO's variant
# (TRS_FINAL) takes its place as the last stage.
set final $results/6_final.odb
if {[info exists ::env(TRS_FINAL)] && $::env(TRS_FINAL) ne ""} {
  set final $::env(TRS_FINAL)
}
set stages {
  1_synth.odb synthesis
  2_1_floorplan.odb floorplan
  3_3_place_gp.odb "global placement"
  3_4_place_resized.odb "placement repair"
  4_1_tree.odb "clock tree"
  4_cts.odb "repair after the tree"
  5_1_grt.odb "global route"
  6_final.odb "detailed route"
}
proc stage_file {file} {
  expr {$file eq "6_final.odb" ? $::final : "$::results/$file"}
}
foreach {file stage} $stages {
  if {![file readable [stage_file $file]]} {
    give_up "[stage_file $file] is missing"
  }
}

# The database escapes the brackets in names, and the reports do not.
proc plain {name} {
  string map {\\ {}} $name
}

# Stage that first holds each name
# Each stage database is read into a database of its own, so the routed
# one stays loaded for the queries below.
set first_stage [dict create]
set synth_master [dict create]
foreach {file stage} $stages {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db [stage_file $file]
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
    if {$stage eq "synthesis"} {
      dict set synth_master $name [[$inst getMaster] getName]
    }
  }
  odb::dbDatabase_destroy $stage_db
}

read_db $final
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# Units and parts by instance name
# A part is a unit's instance, or one of its generate blocks, with the
# indices dropped (u_scoreboard.g_slot holds all 32 slots).
proc name_part {name} {
  if {[regexp {^(u_reset_(core|apb))\.} $name -> part]} {
    return $part
  }
  if {[regexp {^(u_[a-z]+\.u_sync)\.} $name -> part]} {
    return $part
  }
  if {[regexp {^g_core\[[0-9]+\]\.(u_queue|u_port)\.} $name -> part]} {
    return g_core.$part
  }
  if {[regexp {^(u_[a-z]+)\.(g_[a-z_]+)\[[0-9]+\]\.} $name -> part block]} {
    return $part.$block
  }
  if {[regexp {^(u_[a-z]+)\.} $name -> part]} {
    return $part
  }
  return ""
}

set unit_patterns {
  {^u_reset_} "reset and sync"
  {\.u_sync$} "reset and sync"
  {^u_intake} intake
  {^u_walker} walker
  {^u_scoreboard} scoreboard
  {^g_core\.u_queue} queues
  {^g_core\.u_port} ports
  {^u_steal} steal
  {^u_xbar} crossbar
  {^u_complete} completion
  {^u_ring} ring
  {^u_(regs|apb)} registers
}

proc part_unit {part} {
  if {$part in {shared unattributed}} {
    return $part
  }
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $part]} {
      return $unit
    }
  }
  give_up "part $part belongs to no unit"
}

set port_parts {
  dispatch_valid g_core.u_port
  dispatch_data g_core.u_port
  complete_ready u_complete.g_port
  scene_ready u_intake
  ring_valid u_ring
  ring_tail u_ring
  prdata u_apb
  pready u_apb
  pslverr u_apb
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Part of a cell without a part in its name
# The cell takes the part of every cell or output port that it drives, when
# they agree. When they do not, it takes their unit with "*" for the part if
# that is one, and "shared" otherwise. A cell that drives nothing (a tree
# builder's dummy load) takes the part of its driver, in the table below.
set part_of [dict create]
proc part_of {inst} {
  set name [plain [$inst getName]]
  if {[dict exists $::part_of $name]} {
    return [dict get $::part_of $name]
  }
  set part [name_part $name]
  if {$part ne ""} {
    dict set ::part_of $name $part
    return $part
  }

  # A loop through a cell already being resolved adds nothing.
  dict set ::part_of $name ""
  set found {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
        continue
      }
      set load_part [part_of [$iterm getInst]]
      if {$load_part ni {"" unattributed}} {
        dict set found $load_part 1
      }
    }
    foreach bterm [$net getBTerms] {
      set port [regsub {\[.*} [$bterm getName] {}]
      if {[dict exists $::port_parts $port]} {
        dict set found [dict get $::port_parts $port] 1
      }
    }
  }
  set units [lsort -unique [lmap found_part [dict keys $found] {part_unit $found_part}]]
  if {[dict size $found] == 1} {
    set part [lindex [dict keys $found] 0]
  } elseif {[llength $units] == 1 && $units ne "shared"} {
    set part "[lindex [split [lindex [dict keys $found] 0] .] 0].*"
    if {[string match g_core.* [lindex [dict keys $found] 0]]} {
      set part "[join [lrange [split [lindex [dict keys $found] 0] .] 0 1] .].*"
    }
  } elseif {[dict size $found]} {
    set part shared
  } else {
    set part unattributed
  }
  dict set ::part_of $name $part
  return $part
}

proc drives_nothing {inst} {
  foreach net [output_nets $inst] {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Hold buffer classes
# A chain of hold buffers is followed past its last buffer, and through any
# gates after it, to the flop, macro and port pins that end its paths. It
# serves a macro input if any of those pins is on a macro, a scan link if
# they are all SI pins, and a functional path otherwise.
set hold_ends [dict create]
proc hold_ends {inst} {
  set name [$inst getName]
  if {[dict exists $::hold_ends $name]} {
    return [dict get $::hold_ends $name]
  }
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 500} {
    set queue [lassign $queue cell]
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    foreach net [output_nets $cell] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
          lappend ends [list [$master getName] [[$iterm getMTerm] getName] [$master isBlock]]
        } else {
          lappend queue $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends [list port [regsub {\[.*} [$bterm getName] {}] 0]
      }
    }
  }
  if {[llength $queue]} {
    lappend ends {cone wide 0}
  }
  set ends [lsort -unique $ends]
  dict set ::hold_ends $name $ends
  return $ends
}

proc hold_class {inst} {
  set ends [hold_ends $inst]
  set scan 1
  foreach end $ends {
    lassign $end master pin macro
    if {$macro} {
      return [list "macro input" "$master/[regsub {\[.*} $pin {}]"]
    }
    if {$pin ne "SI"} {
      set scan 0
    }
  }
  if {$scan && [llength $ends]} {
    return [list "scan link" SI]
  }
  return [list functional [join [lsort -unique [lmap end $ends {lindex $end 1}]] ,]]
}

# Clock branch of a clock pin's net: the port, whether a clock gate lies on
# the way, and the nearest such gate
proc clock_branch {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list "[$bterm getName] [expr {$gate eq "" ? "ungated" : "gated"}]" $gate]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [plain [$driver getName]]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return {unknown ""}
}

# Class of a standard cell
proc cell_class {inst} {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    return [list "clock gate" ""]
  }
  if {[$master isSequential]} {
    return [list flop [expr {[string match SDF* $master_name] ? "scan" : "plain"}]]
  }
  if {[string match TIE* $master_name]} {
    return [list tie ""]
  }
  switch -regexp -- $name {
    {^clkbuf_root_clk$} { return [list "clock tree" "root buffer"] }
    {^clkbuf_macro_[0-9]+$} { return [list "clock tree" "macro driver"] }
    {^clkbuf_balance_[0-9]+$} { return [list "clock tree" "balance chain"] }
    {^(clkbuf|delaybuf)_} { return [list "clock tree" "tree builder buffer"] }
    {^clkload[0-9]+$} { return [list "clock tree" "tree builder dummy load"] }
    {^hold[0-9]+$} { return [list hold [lindex [hold_class $inst] 0]] }
    {^eco_hold_delay_[0-9]+$} { return [list hold [lindex [hold_class $inst] 0]] }
    {^scan_enable_} { return [list scan "scan enable inverter"] }
    {^scan_(in|out)_buffer_} { return [list scan "scan port buffer"] }
    {^(input|output)[0-9]+$} { return [list repair "port buffer"] }
  }
  if {[dict exists $::synth_master $name]} {
    if {[dict get $::synth_master $name] eq $master_name} {
      return [list synthesis ""]
    }
    return [list synthesis resized]
  }
  if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return [list repair $prefix]
  }
  return [list other ""]
}

# Standard cells, without macros, fill, decap and tap cells
set table [open $::env(TRS_CELL_TABLE) w]
puts $table "# scripts/breakdown.tcl on $final"
puts $table [join {instance master class detail end unit part stage area_um2 clock gate} \t]
set counts [dict create]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  lassign [cell_class $inst] class detail
  set end ""
  set clock {"" ""}
  if {$class eq "hold"} {
    set end [lindex [hold_class $inst] 1]
  }
  if {$class eq "flop"} {
    set clock [clock_branch [[$inst findITerm CLK] getNet]]
  } elseif {$class eq "clock tree"} {
    set clock [clock_branch [[$inst findITerm A] getNet]]
  } elseif {$class eq "clock gate"} {
    set clock [clock_branch [[$inst findITerm GCLK] getNet]]
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}]
  set part [part_of $inst]
  if {$part eq "unattributed" && [drives_nothing $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [set driver [driver_of [$iterm getNet]]] ne ""} {
        set part [part_of $driver]
      }
    }
  }
  puts $table [join [list $name [$master getName] $class $detail $end [part_unit $part] $part \
    [dict get $first_stage $name] [format %.6f $cell_area] {*}$clock] \t]
  dict incr counts "$class,$detail"
  incr cells
  set area [expr {$area + $cell_area}]
}
close $table

# Summary
puts [format "%d standard cells, %.2f um2, in $::env(TRS_CELL_TABLE)" $cells $area]
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-45s %6d" $key [dict get $counts $key]]
}
