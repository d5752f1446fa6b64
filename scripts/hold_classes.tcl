# Hold buffers of trs by the class of path that they serve, at the fast corner
#   TRS_DB=<odb> [TRS_HOLD_TABLE=<tsv>] openroad -no_init -exit scripts/hold_classes.tcl

proc give_up {message} {
  puts "FAIL $message"
  puts "Hold classes failed: it could not run"
  exit 1
}

# Inputs
if {![info exists ::env(TRS_DB)] || $::env(TRS_DB) eq ""} {
  give_up "TRS_DB is not set"
}
set db_file $::env(TRS_DB)
set sdc_file [file rootname $db_file].sdc
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

source [file join [file dirname [info script]] read_libraries.tcl]
read_libraries FF

read_db $db_file
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics from the global route, as the flow repaired hold
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided < [llength [$block getNets]] / 2} {
  give_up "$db_file has guides on only $guided of [llength [$block getNets]] nets"
}
estimate_parasitics -global_routing
puts [format "Worst hold slack at FF on the estimate: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {![dict size $buffers]} {
  give_up "$db_file has no hold buffer (no instance named hold*)"
}

# Standard cells, without macros, fill, decap and tap cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
  }
}

# The database escapes the brackets in names, and the timer does not.
proc timing_name {name} {
  string map {\\ {}} $name
}

proc database_inst {name} {
  set cell [get_cells -quiet $name]
  expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}
}

# Load pins at the end of a buffer chain
# A chain is followed through every hold buffer that it drives, so each
# buffer ends on the pins of the logic behind it.
set ends_of {}
proc chain_ends {name} {
  if {[dict exists $::ends_of $name]} {
    return [dict get $::ends_of $name]
  }
  dict set ::ends_of $name {}
  set inst [dict get $::buffers $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    give_up "hold buffer $name drives no net"
  }
  set ends {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $::buffers [$load getName]]} {
      lappend ends {*}[chain_ends [$load getName]]
    } else {
      lappend ends "[timing_name [$load getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$output getBTerms] {
    lappend ends [timing_name [$bterm getName]]
  }
  set ends [lsort -unique $ends]
  dict set ::ends_of $name $ends
  return $ends
}

proc module_of {name} {
  set first [lindex [split $name .] 0]
  expr {[string first / $first] >= 0 || [string match _* $first] ? "top" : $first}
}

proc location {inst_name} {
  set inst [database_inst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set box [$inst getBBox]
  set units [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc early_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  expr {$path eq "NULL" ? "" : [$path arrival] * 1e12}
}

# Timing endpoints behind a pin, through the gates that follow it, or * for
# a cone too wide to list
proc endpoints_behind {end} {
  if {[string first / $end] < 0} {
    return [list $end]
  }
  set inst [database_inst [lindex [split $end /] 0]]
  if {$inst eq "NULL"} {
    give_up "$end names no instance in the database"
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list $end]
  }
  set found {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 500} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend found "[timing_name [[$load getInst] getName]]/[[$load getMTerm] getName]"
        } else {
          lappend queue [$load getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found [timing_name [$bterm getName]]
      }
    }
  }
  if {[llength $queue]} {
    return *
  }
  return [lsort -unique $found]
}

proc timing_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    give_up "$name is not known to the timer"
  }
  return $object
}

# Class of the worst hold path through one end pin
# A chain can end on a gate ahead of the register, so the path is found
# through the pin and its own endpoint is what is classified.
proc end_facts {end} {
  set facts [dict create class other endpoint $end slack "" start "" skew "" launch "" capture "" \
    distance "" hold_time ""]
  set pin [timing_object $end]
  set endpoints [endpoints_behind $end]
  if {![llength $endpoints]} {
    return $facts
  }
  if {$endpoints eq "*"} {
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  } elseif {[llength $endpoints] == 1 && [lindex $endpoints 0] eq $end} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  } else {
    set targets [lmap name $endpoints {timing_object $name}]
    set path_end [lindex [find_timing_paths -through $pin -to $targets -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  }
  if {$path_end eq "" || [$path_end check_role] ni {hold "output hold"}} {
    return $facts
  }
  set endpoint [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  dict set facts endpoint $endpoint
  dict set facts slack [expr {[$path_end slack] * 1e12}]
  dict set facts start $start
  dict set facts capture [expr {[$path_end target_clk_delay] * 1e12}]
  dict set facts hold_time [expr {[$path_end margin] * 1e12}]
  if {[string first / $endpoint] < 0} {
    dict set facts class "output port"
    return $facts
  }
  lassign [split $endpoint /] inst_name pin_name
  if {[string first / $start] >= 0} {
    set start_inst [lindex [split $start /] 0]
    dict set facts launch [early_arrival $start_inst/CLK]
    set here [location $inst_name]
    set there [location $start_inst]
    if {$here ne "" && $there ne ""} {
      dict set facts distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    }
  } else {
    dict set facts launch [expr {[[[$path_end path] start_path] arrival] * 1e12}]
  }
  if {[dict get $facts launch] ne ""} {
    dict set facts skew [expr {[dict get $facts capture] - [dict get $facts launch]}]
  }
  set inst [database_inst $inst_name]
  if {$inst eq "NULL"} {
    give_up "$endpoint names no instance in the database"
  }
  if {[string match fake* [[$inst getMaster] getName]]} {
    dict set facts class "macro input"
  } elseif {$pin_name eq "SI"} {
    dict set facts class "scan shift"
  } elseif {[string first / $start] < 0} {
    dict set facts class "input port"
  } else {
    dict set facts class functional
  }
  return $facts
}

# Classes
set facts_of {}
set class_buffers {}
set class_ends {}
set pairs {}
set ports {}
set rows {}
dict for {name inst} $buffers {
  set ends [chain_ends $name]
  if {![llength $ends]} {
    give_up "hold buffer $name reaches no load"
  }
  set chosen ""
  foreach end $ends {
    if {![dict exists $facts_of $end]} {
      dict set facts_of $end [end_facts $end]
    }
    set slack [dict get $facts_of $end slack]
    if {$chosen eq "" || ($slack ne "" && ([dict get $facts_of $chosen slack] eq "" || $slack < [dict get $facts_of $chosen slack]))} {
      set chosen $end
    }
  }
  set facts [dict get $facts_of $chosen]
  set class [dict get $facts class]
  set endpoint [dict get $facts endpoint]
  dict incr class_buffers $class
  dict set class_ends $class $endpoint $chosen
  if {$class eq "functional"} {
    dict incr pairs "[module_of [dict get $facts start]] to [module_of $endpoint]"
  }
  if {$class eq "input port"} {
    dict incr ports [regsub {\[.*} [dict get $facts start] {}]
  }
  lappend rows [list $name [[$inst getMaster] getName] $class $endpoint [dict get $facts start] [dict get $facts skew]]
}

# Report
set total [dict size $buffers]
puts ""
puts "$db_file: $total hold buffers among $cells standard cells ([format %.1f [expr {100.0 * $total / $cells}]]%)"
puts ""
puts [format "%-14s %8s %6s %10s %12s %10s %10s %14s" class buffers share endpoints "buffers/end" "skew mean" "skew p90" "distance mean"]
set classes {"scan shift" functional "input port" "macro input" "output port" other}
foreach class $classes {
  if {![dict exists $class_buffers $class]} {
    puts [format "%-14s %8d %5.1f%% %10d" $class 0 0.0 0]
    continue
  }
  set count [dict get $class_buffers $class]
  set ends [dict values [dict get $class_ends $class]]
  set skews [lsort -real [lmap end $ends {
    set skew [dict get $facts_of $end skew]
    if {$skew eq ""} continue
    set skew
  }]]
  set distances [lmap end $ends {
    set distance [dict get $facts_of $end distance]
    if {$distance eq ""} continue
    set distance
  }]
  set mean [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$skews] / [llength $skews]}]] : "-"}]
  set p90 [expr {[llength $skews] ? [format %.1f [lindex $skews [expr {int(0.9 * ([llength $skews] - 1))}]]] : "-"}]
  set far [expr {[llength $distances] ? [format "%.1f um" [expr {[tcl::mathop::+ 0.0 {*}$distances] / [llength $distances]}]] : "-"}]
  puts [format "%-14s %8d %5.1f%% %10d %12.2f %10s %10s %14s" $class $count [expr {100.0 * $count / $total}] \
    [llength $ends] [expr {double($count) / [llength $ends]}] $mean $p90 $far]
}
puts "Skew is the capture clock's late arrival less the launch clock's early arrival (ps), and distance is"
puts "from the launching flop to the endpoint's cell, both over the endpoints."

puts ""
puts "Functional buffers by source and destination module"
set pair_list {}
dict for {pair count} $pairs {
  lappend pair_list [list $pair $count]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $pair_list] 0 11] {
  puts [format "  %-40s %6d" {*}$entry]
}

if {[dict size $ports]} {
  puts ""
  puts "Input port buffers by port"
  set port_list {}
  dict for {port count} $ports {
    lappend port_list [list $port $count]
  }
  foreach entry [lsort -integer -decreasing -index 1 $port_list] {
    puts [format "  %-40s %6d" {*}$entry]
  }
}

# Scan chain links by clock branch
# Each shift link runs from a flop's QN, through any hold buffers, to the
# next flop's SI. Its two flops hang on one leaf buffer, on two leaves of
# one tree (the ungated tree or one clock gate's), or on two trees.
set gate_of_net {}
proc clock_tree_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} {
    return ""
  }
  set start [$net getName]
  if {[dict exists $::gate_of_net $start]} {
    return [dict get $::gate_of_net $start]
  }
  set tree ungated
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set tree [timing_name [$driver getName]]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
  }
  dict set ::gate_of_net $start $tree
  return $tree
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set links {}
set next_flop {}
foreach inst [$block getInsts] {
  set shift_in [$inst findITerm SI]
  if {$shift_in eq "NULL" || [set net [$shift_in getNet]] eq "NULL"} continue
  set held 0
  set source ""
  while {$source eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[dict exists $buffers [$driver getName]]} {
      incr held
      set net [[$driver findITerm A] getNet]
    } else {
      set source $driver
    }
  }
  if {$source eq ""} continue
  dict set next_flop [$source getName] $inst
  if {[$source findITerm CLK] eq "NULL"} continue
  if {[leaf_of $source] eq [leaf_of $inst]} {
    set kind "one leaf"
  } elseif {[clock_tree_of $source] eq [clock_tree_of $inst]} {
    set kind "one tree"
  } elseif {"ungated" in [list [clock_tree_of $source] [clock_tree_of $inst]]} {
    set kind "gated and ungated"
  } else {
    set kind "two gates"
  }
  dict incr links $kind,all
  if {$held} {
    dict incr links $kind,held
    dict incr links $kind,buffers $held
  }
}
puts ""
puts "Scan shift links between flops by clock branch"
puts [format "  %-20s %8s %14s %8s" branch links "with buffers" buffers]
foreach kind {"one leaf" "one tree" "gated and ungated" "two gates"} {
  set all [expr {[dict exists $links $kind,all] ? [dict get $links $kind,all] : 0}]
  set held [expr {[dict exists $links $kind,held] ? [dict get $links $kind,held] : 0}]
  set count [expr {[dict exists $links $kind,buffers] ? [dict get $links $kind,buffers] : 0}]
  puts [format "  %-20s %8d %14d %8d" $kind $all $held $count]
}

# Links across trees if each chain took its flops tree by tree
set regrouped 0
foreach inst [$block getInsts] {
  if {![string match scan_in_buffer_* [$inst getName]]} continue
  set trees {}
  set name [$inst getName]
  while {[dict exists $next_flop $name]} {
    set flop [dict get $next_flop $name]
    dict set trees [clock_tree_of $flop] 1
    set name [$flop getName]
  }
  incr regrouped [expr {max([dict size $trees] - 1, 0)}]
}
puts "  with each chain's flops taken tree by tree, $regrouped links would cross trees"

# Buffers against skew, per endpoint
puts ""
puts "Buffers per endpoint by skew"
puts [format "  %-14s %-14s %10s %8s" class skew endpoints buffers]
set buffers_at {}
foreach row $rows {
  dict incr buffers_at [lindex $row 3]
}
foreach class $classes {
  if {![dict exists $class_ends $class]} continue
  set bins {}
  dict for {endpoint end} [dict get $class_ends $class] {
    set skew [dict get $facts_of $end skew]
    if {$skew eq ""} {
      set bin "unknown"
    } elseif {$skew < 0} {
      set bin "below 0"
    } elseif {$skew < 20} {
      set bin "0 to 20"
    } elseif {$skew < 40} {
      set bin "20 to 40"
    } else {
      set bin "40 and more"
    }
    dict lappend bins $bin $endpoint
  }
  foreach bin {"below 0" "0 to 20" "20 to 40" "40 and more" unknown} {
    if {![dict exists $bins $bin]} continue
    set count 0
    foreach endpoint [dict get $bins $bin] {
      incr count [dict get $buffers_at $endpoint]
    }
    puts [format "  %-14s %-14s %10d %8d" $class $bin [llength [dict get $bins $bin]] $count]
  }
}

# Macro clock against the launching flops
if {[dict exists $class_ends "macro input"]} {
  set macro_launch {}
  set macro_capture {}
  set macro_hold {}
  foreach end [dict values [dict get $class_ends "macro input"]] {
    set facts [dict get $facts_of $end]
    if {[dict get $facts skew] eq ""} continue
    lappend macro_launch [dict get $facts launch]
    lappend macro_capture [dict get $facts capture]
    lappend macro_hold [dict get $facts hold_time]
  }
  if {[llength $macro_launch]} {
    puts ""
    puts [format "Macro inputs: %d endpoints, launch flops' early clock %.1f to %.1f ps (mean %.1f), macro clock late %.1f to %.1f ps (mean %.1f), hold time %.1f to %.1f ps" \
      [llength $macro_launch] [tcl::mathfunc::min {*}$macro_launch] [tcl::mathfunc::max {*}$macro_launch] \
      [expr {[tcl::mathop::+ 0.0 {*}$macro_launch] / [llength $macro_launch]}] \
      [tcl::mathfunc::min {*}$macro_capture] [tcl::mathfunc::max {*}$macro_capture] \
      [expr {[tcl::mathop::+ 0.0 {*}$macro_capture] / [llength $macro_capture]}] \
      [tcl::mathfunc::min {*}$macro_hold] [tcl::mathfunc::max {*}$macro_hold]]
  }

  # Buffers by macro and pin
  set macro_pins {}
  foreach row $rows {
    if {[lindex $row 2] ne "macro input"} continue
    set endpoint [lindex $row 3]
    set master [[[database_inst [lindex [split $endpoint /] 0]] getMaster] getName]
    dict incr macro_pins "$master [regsub {\[.*} [lindex [split $endpoint /] 1] {}]"
  }
  puts ""
  puts "Macro input buffers by macro and pin"
  set pin_list {}
  dict for {key count} $macro_pins {
    lappend pin_list [list $key $count]
  }
  foreach entry [lsort -integer -decreasing -index 1 $pin_list] {
    puts [format "  %-40s %6d" {*}$entry]
  }
}

# Table of buffers
if {[info exists ::env(TRS_HOLD_TABLE)] && $::env(TRS_HOLD_TABLE) ne ""} {
  set table [open $::env(TRS_HOLD_TABLE) w]
  puts $table "# scripts/hold_classes.tcl on $db_file"
  puts $table [join {buffer cell class endpoint start skew} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
  puts ""
  puts "Wrote $::env(TRS_HOLD_TABLE)"
}

