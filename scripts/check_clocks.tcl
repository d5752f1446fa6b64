# Clock insertion delay and skew of trs at one corner
#   TRS_DB=<odb> TRS_SPEF=<spef>|placement|global_route TRS_CORNER=slow|fast openroad -no_init -exit scripts/check_clocks.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc give_up {message} {
  puts "FAIL $message"
  puts "Clock check failed: it could not run"
  exit 1
}

# Inputs
foreach name {TRS_DB TRS_SPEF TRS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(TRS_CORNER)
if {$corner ni {slow fast}} {
  give_up "TRS_CORNER is '$corner', not slow or fast"
}
set parasitics $::env(TRS_SPEF)
foreach file [list $::env(TRS_DB) constraints/func.sdc] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
if {$parasitics ni {placement global_route} && ![file readable $parasitics]} {
  give_up "$parasitics is missing"
}

# Libraries of the corner
source [file join [file dirname [info script]] read_libraries.tcl]
read_libraries [dict get {slow SS fast FF} $corner]

read_db $::env(TRS_DB)

# Parasitics
# Before routing they can be estimated from placement, to follow the tree
# while it is built. Such figures are marked and are not for sign-off.
# After global routing they come from the global routes, which follow the
# tree's wide wires.
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement"
} elseif {$parasitics eq "global_route"} {
  if {![grt::have_routes]} {
    give_up "$::env(TRS_DB) holds no global routes"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set source "estimated from the global routes"
} else {
  sta::redirect_string_begin
  set code [catch {read_spef $parasitics} message]
  set spef_log [sta::redirect_string_end]
  puts $spef_log
  if {$code} {
    give_up "$parasitics: $message"
  }
  foreach line [split $spef_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$parasitics: $line"
    }
  }
  set source "from $parasitics"
}

# Functional constraints with the built tree
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  give_up "constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]
# The arrival queries below do not start a timing update of their own, so
# one is forced here.
sta::worst_slack -max

# Registers that neither clock reaches
set registers [llength [all_registers -clock_pins]]
set clocked [expr {[llength [all_registers -clock clk -clock_pins]] + [llength [all_registers -clock pclk -clock_pins]]}]
if {$clocked != $registers} {
  fail "[expr {$registers - $clocked}] of $registers registers are clocked by neither clk nor pclk"
}

# Clock pins of the macros
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock==1"]
if {[llength $macro_pins] != 36} {
  fail "found [llength $macro_pins] macro clock pins, not 36 (rclk and wclk of 16 queues, clk of 4 scoreboard macros)"
}

# Late arrival of the rising edge at a pin, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e12}
}

# Arrivals of one clock, by kind of sink
# Flops come from the timer's register list. The write clocks of the queue
# macros have only setup and hold checks and are not on that list, so every
# macro clock pin is added by its Liberty clock flag.
proc measure {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin $::macro_pins {
    if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set times [dict create flops {} macros {}]
  dict for {name pin} $sinks {
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$name has no arrival of $clock"
      continue
    }
    set kind [expr {[lsearch -exact $::macro_pins $pin] >= 0 ? "macros" : "flops"}]
    dict lappend times $kind [list $time $name]
  }
  return $times
}

# Count, earliest, mean and latest of a list of arrivals
proc spread {times} {
  set times [lsort -real -index 0 $times]
  set sum 0.0
  foreach entry $times {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  list [llength $times] [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]
}

# Report
puts ""
puts "Corner $corner, parasitics $source"
puts "Late arrival of the rising edge at each clock pin, with the SDC's derates (ps)"
puts [format "%-6s %-7s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set figures {}
foreach clock {clk pclk} {
  set times [measure $clock]
  set all [concat [dict get $times flops] [dict get $times macros]]
  if {![llength $all]} {
    fail "$clock reaches no register"
    continue
  }
  foreach kind {all flops macros} {
    set group [expr {$kind eq "all" ? $all : [dict get $times $kind]}]
    if {![llength $group]} continue
    lassign [spread $group] count earliest mean latest
    puts [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count [lindex $earliest 0] $mean \
      [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  }
  dict set figures $clock [spread $all]
  if {$clock eq "clk" && [llength [dict get $times macros]] != 36} {
    fail "clk reaches [llength [dict get $times macros]] of the 36 macro clock pins"
  }
}
puts ""
dict for {clock figure} $figures {
  lassign $figure count earliest mean latest
  puts "$clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
}

# Limits
proc judge {label value limit} {
  if {$limit eq ""} {
    set result info
  } elseif {$value <= $limit} {
    set result PASS
  } else {
    set result FAIL
    fail [format "%s is %.1f ps, above %s ps" $label $value $limit]
  }
  puts [format "%-22s %8.1f %8s  %s" $label $value [expr {$limit eq "" ? "-" : $limit}] $result]
}

puts ""
puts [format "%-22s %8s %8s  %s" figure ps limit result]
dict for {clock figure} $figures {
  lassign $figure count earliest mean latest
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {$clock eq "clk"} {
    judge "clk insertion delay" [lindex $latest 0] 350
    judge "clk skew" $skew 80
  } else {
    judge "$clock insertion delay" [lindex $latest 0] ""
    judge "$clock skew" $skew ""
  }
}
if {$parasitics in {placement global_route}} {
  puts "These figures rest on parasitics $source."
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Clock check failed at the $corner corner: [llength $failures] problems"
  exit 1
}
puts "Clock check passed at the $corner corner"
