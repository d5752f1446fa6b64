# Read the slow and fast models of trs back and report some of their arcs
#   TRS_VIEWS=<folder with trs_slow.lib and trs_fast.lib> sta -no_init -exit scripts/check_liberty.tcl

if {![info exists ::env(TRS_VIEWS)] || $::env(TRS_VIEWS) eq ""} {
  error "set TRS_VIEWS"
}
set views $::env(TRS_VIEWS)
set corners {slow fast}
set failures 0

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/trs_$corner.lib
  if {[get_lib_cells -quiet trs_$corner/trs] eq ""} {
    error "$views/trs_$corner.lib has no cell trs in a library trs_$corner"
  }
}

# Ports of each model
proc model_ports {library} {
  set ports {}
  set iterator [[get_lib_cells $library/trs] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set indexes {}
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indexes $index
      }
      $members finish
    }
    lappend ports [list [$port name] [get_property $port direction] $indexes]
  }
  $iterator finish
  return [lsort -index 0 $ports]
}

set ports [model_ports trs_slow]
if {$ports ne [model_ports trs_fast]} {
  error "the slow and fast models have different ports"
}

# One instance of the model, with every port brought out
set names {}
set declarations {}
set connections {}
foreach port $ports {
  lassign $port name direction indexes
  set range ""
  if {[llength $indexes]} {
    set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set out [file tempfile netlist trs_model_check.v]
puts $out "module trs_model_check ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  trs model (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $netlist
file delete $netlist
link_design trs_model_check
set_load 4 [all_outputs]

# Arcs
set arcs {
  clk dispatch_valid[0] {Reg Clk to Q}
  clk dispatch_data[0] {Reg Clk to Q}
  clk complete_valid[0] setup
  clk complete_valid[0] hold
  clk scene_valid setup
  pclk prdata[0] {Reg Clk to Q}
  pclk pwdata[0] setup
}

# A corner's model that lacks an arc would be given the slow one's when
# linked, so each library is searched on its own first.
foreach corner $corners {
  set found {}
  foreach arc_set [[get_lib_cells trs_$corner/trs] timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
      dict set found [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]] 1
    }
  }
  foreach {from to role} $arcs {
    if {![dict exists $found [list $from $to $role]]} {
      puts "FAIL the $corner model has no $role arc from $from to $to"
      incr failures
    }
  }
}

# Values at both corners
# arc_delays gives the minimum and maximum of each corner in turn, in seconds.
# A fast model written in a session with both corners loaded keeps 95 to 99%
# of the slow clock-to-output, where a correct one has 55 to 70%, so a fast
# arc above 90% of its slow one is taken as that fault.
puts [format "%-6s %-20s %-13s %-5s %9s %9s" from to role edges slow fast]
foreach {from to role} $arcs {
  set found 0
  foreach edge [get_timing_edges -from [get_pins model/$from] -to [get_pins model/$to]] {
    if {[$edge role] ne $role} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set values [$edge arc_delays $arc]
      if {[llength $values] != 4} {
        error "$from to $to has [llength $values] delays, not one pair for each corner"
      }
      set slow [expr {[lindex $values 1] * 1e12}]
      set fast [expr {[lindex $values 3] * 1e12}]
      set edges "[string index [$arc from_edge_name] 0]-[string index [$arc to_edge_name] 0]"
      puts [format "%-6s %-20s %-13s %-5s %9.1f %9.1f" $from $to $role $edges $slow $fast]
      if {$role eq "Reg Clk to Q" && $fast > 0.9 * $slow} {
        puts [format "FAIL the fast clock-to-output of %s is %.0f%% of the slow one" $to [expr {100 * $fast / $slow}]]
        incr failures
      }
      incr found
    }
  }
  if {!$found} {
    puts "FAIL no $role arc from $from to $to"
    incr failures
  }
}

if {$failures} {
  error "$failures failures in the timing models"
}
puts "Both models read back, with every arc above"
