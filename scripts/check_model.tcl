# Port arcs of a trs Liberty model against the block's own timing at one corner
#   TRS_DB=<odb> TRS_SPEF=<spef> TRS_SDC=<func.sdc> TRS_LIBS=<libraries> TRS_CORNER=slow|fast
#   TRS_LIBERTY=<model> openroad -no_init -exit scripts/check_model.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc give_up {message} {
  puts "FAIL $message"
  puts "Model check failed: it could not run"
  exit 1
}

# Inputs
foreach name {TRS_DB TRS_SPEF TRS_SDC TRS_LIBS TRS_CORNER TRS_LIBERTY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(TRS_CORNER)
if {$corner ni {slow fast}} {
  give_up "TRS_CORNER is '$corner', not slow or fast"
}
foreach file [concat $::env(TRS_DB) $::env(TRS_SPEF) $::env(TRS_SDC) $::env(TRS_LIBERTY) $::env(TRS_LIBS)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# Differences up to the larger of these pass (ps, fraction of the block's figure)
set tolerance_ps 2.0
set tolerance_share 0.02

# Model arcs
# The file is read line by line. Any line that is not a Liberty group,
# attribute or closing brace stops the check, and so does any timing group
# of a kind that is not compared below.
proc split_values {text} {
  set numbers {}
  foreach item [split [string map {\" ""} $text] ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      return ""
    }
    lappend numbers $item
  }
  return $numbers
}

proc read_model {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set text [regsub -all {/\*.*?\*/} $text ""]

  set arcs [dict create]
  set capacitances [dict create]
  set skipped 0
  set units 0
  set stack {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack $group
      switch $group {
        pin {
          set pin $argument
        }
        timing {
          set timing [dict create related "" type "" tables {}]
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          set table [dict create index {} values {}]
        }
      }
      continue
    }

    if {$line eq "\}"} {
      if {![llength $stack]} {
        give_up "$path line $number closes a group that was never opened"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch $group {
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          dict set timing tables $group $table
        }
        timing {
          set type [dict get $timing type]
          set tables [dict get $timing tables]
          switch $type {
            setup_rising {
              set class setup
              set keys {rise_constraint fall_constraint}
            }
            hold_rising {
              set class hold
              set keys {rise_constraint fall_constraint}
            }
            rising_edge {
              set class output
              set keys {cell_rise cell_fall}
            }
            min_clock_tree_path - max_clock_tree_path {
              incr skipped
              continue
            }
            default {
              give_up "$path has a timing group of type '$type' on $pin, which this check does not compare"
            }
          }
          set entry [dict create related [dict get $timing related]]
          foreach key $keys edge {rise fall} {
            if {![dict exists $tables $key]} {
              give_up "$path has no $key in the $type group of $pin"
            }
            dict set entry $edge [dict get $tables $key]
          }
          if {[dict exists $arcs [list $pin $class]]} {
            give_up "$path has two $type groups on $pin"
          }
          dict set arcs [list $pin $class] $entry
        }
      }
      continue
    }

    # Liberty lets a simple attribute end without its semicolon.
    if {[regexp {^(\w+)\s*:\s*([^;{}]*?)\s*;?$} $line -> name value]} {
      if {[lindex $stack end] eq "library" && $name eq "time_unit"} {
        if {$value ne {"1ps"}} {
          give_up "$path gives times in $value, not 1ps"
        }
        incr units
      }
      if {[lindex $stack end] eq "pin" && $name eq "capacitance"} {
        if {![string is double -strict $value]} {
          give_up "$path line $number: cannot read the capacitance of $pin"
        }
        dict set capacitances $pin $value
      }
      if {[lindex $stack end] eq "timing"} {
        switch $name {
          related_pin {
            dict set timing related [string map {\" ""} $value]
          }
          timing_type {
            dict set timing type $value
          }
          timing_sense {}
          default {
            give_up "$path line $number: unknown timing attribute '$name'"
          }
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      if {[lindex $stack end] eq "library" && $name eq "capacitive_load_unit"} {
        if {[string map {" " ""} $value] ne "1,fF"} {
          give_up "$path gives loads in $value, not 1 fF"
        }
        incr units
      }
      if {[lindex $stack end] in {cell_rise cell_fall rise_constraint fall_constraint rise_transition fall_transition}} {
        set numbers [split_values $value]
        if {![llength $numbers]} {
          give_up "$path line $number: cannot read the numbers of $name"
        }
        switch $name {
          index_1 {
            dict set table index $numbers
          }
          values {
            dict set table values $numbers
          }
          default {
            give_up "$path line $number: a table with '$name', which this check does not read"
          }
        }
      }
      continue
    }

    give_up "$path line $number is not Liberty this check can read: $line"
  }
  if {[llength $stack]} {
    give_up "$path ends inside the group [lindex $stack end]"
  }
  if {$units != 2} {
    give_up "$path does not state its time and load units"
  }
  return [list $arcs $capacitances $skipped]
}

# Value of a scalar or of a table over the output load, in ps
proc table_value {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {![llength $index]} {
    if {[llength $values] != 1} {
      give_up "a scalar table holds [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    give_up "a table has [llength $index] load points and [llength $values] values"
  }
  set upper 1
  while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

lassign [read_model $::env(TRS_LIBERTY)] model capacitances skipped_groups
if {![dict size $model]} {
  give_up "$::env(TRS_LIBERTY) has no setup, hold or output arcs"
}

# Block at the corner
foreach library $::env(TRS_LIBS) {
  read_liberty $library
}
read_db $::env(TRS_DB)

sta::redirect_string_begin
set code [catch {read_spef $::env(TRS_SPEF)} message]
set spef_log [sta::redirect_string_end]
if {$code} {
  give_up "$::env(TRS_SPEF): $message"
}
foreach line [split $spef_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    give_up "$::env(TRS_SPEF): $line"
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "cannot read the annotation report: $annotation"
}
# Dummy clock loads and tie cells have no wire, so a few percent of bare
# drivers is normal.
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr nets
  }
}
if {$partial > 0 || $bare > 0.05 * $nets} {
  give_up "$::env(TRS_SPEF) does not match the database: $bare bare and $partial partly annotated drivers"
}

# Constraints as the models are written
# The models come from func.sdc without the ports' driving cell, so the
# block is timed the same way here. The load stays, because each output
# table is read at it.
set in [open $::env(TRS_SDC)]
set constraints [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      give_up "set_driving_cell spans lines in $::env(TRS_SDC)"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  give_up "$::env(TRS_SDC) has no set_driving_cell to take out"
}
set sdc_copy [file tempfile sdc_path trs_check_model.sdc]
puts $sdc_copy [join $kept "\n"]
close $sdc_copy

set ::clock_tree_built 1
set code [catch {read_sdc $sdc_path} message]
file delete $sdc_path
if {$code} {
  give_up "$::env(TRS_SDC): $message"
}
foreach port {scan_en test_mode} {
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne "0"} {
    give_up "$port is not held at 0, as it is in the functional model"
  }
}
set_propagated_clock [all_clocks]

# write_timing_model leaves the SDC's derates out of every arc, and the top
# level derates the model as it does any cell. The block is compared
# without them.
unset_timing_derate
sta::worst_slack -max

# Source port of each clock, as the model's related pin
set clock_ports [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    give_up "clock [get_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Block arcs
# Inputs: the worst setup and hold path from each port and edge, measured
# from the port to the register and from the clock port to its clock pin.
# Outputs: the latest arrival at each port from its launching clock edge, at
# the SDC's load.
set block [dict create]
set longest [dict create setup 0.0 hold 0.0]
set start [clock seconds]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set class [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
      set clock [get_name [$path_end target_clk]]
      if {![dict exists $clock_ports $clock]} {
        give_up "$name is captured by $clock, which has no source port"
      }
      set launch [[lindex [get_property $path_end points] 0] arrival]
      set data [ps [expr {[$path_end data_arrival_time] - $launch}]]
      set latency [ps [$path_end target_clk_delay]]
      set margin [ps [$path_end margin]]
      if {$class eq "setup"} {
        set value [expr {$data + $margin - $latency}]
      } else {
        set value [expr {$latency + $margin - $data}]
      }
      dict set block [list $name $class] related [dict get $clock_ports $clock]
      dict set block [list $name $class] $edge $value
      dict set longest $class [expr {max([dict get $longest $class], $data + $latency)}]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] / [sta::unit_scale capacitance]}]
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} continue
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "" || ![dict exists $clock_ports [get_name $clock]]} {
      give_up "$name is not launched by a clock with a source port"
    }
    set value [ps [expr {[$path_end data_arrival_time] - [[sta::find_clock [get_name $clock]] time rise]}]]
    dict set block [list $name output] related [dict get $clock_ports [get_name $clock]]
    dict set block [list $name output] load $load
    dict set block [list $name output] $edge $value
  }
}
set search_time [expr {[clock seconds] - $start}]

# Comparison
set labels [dict create setup setup hold hold output clk-to-out]
set worst [dict create]
set counts [dict create setup 0 hold 0 output 0]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $block]]] {
  lassign $key name class
  set label [dict get $labels $class]
  if {![dict exists $block $key]} {
    fail "$name $label: the model has an arc from [dict get $model $key related] that the block does not"
    continue
  }
  if {![dict exists $model $key]} {
    fail "$name $label: the block has an arc from [dict get $block $key related] that the model lacks"
    continue
  }
  set related [dict get $model $key related]
  if {$related ne [dict get $block $key related]} {
    fail "$name $label: the model relates it to $related, the block to [dict get $block $key related]"
    continue
  }
  foreach edge {rise fall} {
    if {![dict exists $block $key $edge]} {
      fail "$name $label ($edge): the block has no such path"
      continue
    }
    # A timer loads the model's output with the pin's own capacitance, which
    # write_timing_model sets to the port's wire inside the block, besides
    # the load outside.
    set load 0
    if {$class eq "output"} {
      if {![dict exists $capacitances $name]} {
        give_up "the model gives $name no capacitance"
      }
      set load [expr {[dict get $block $key load] + [dict get $capacitances $name]}]
    }
    set figure [dict get $block $key $edge]
    set value [table_value [dict get $model $key $edge] $load]
    set difference [expr {$value - $figure}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($figure))}]
    dict incr counts $class
    if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
      dict set worst $class [list $difference "$name $edge" $figure $value]
    }
    if {abs($difference) > $allowed} {
      fail [format "%s %s (%s): model %.1f ps, block %.1f ps, apart by more than %.1f ps" \
        $name $label $edge $value $figure $allowed]
    }
  }
}

# Report
puts ""
puts "Corner $corner: [file tail $::env(TRS_LIBERTY)] against [file tail $::env(TRS_DB)] with\
  [file tail $::env(TRS_SPEF)] and [file tail $::env(TRS_SDC)], without driving cells or derates"
puts "Paths searched in $search_time s. $skipped_groups clock tree groups of the model are not compared."
puts [format "%-11s %5s %10s  %-24s %9s %9s" arcs count "worst (ps)" "port and edge" block model]
foreach class {setup hold output} {
  if {![dict exists $worst $class]} {
    puts [format "%-11s %5d" [dict get $labels $class] 0]
    continue
  }
  lassign [dict get $worst $class] difference where figure value
  puts [format "%-11s %5d %10.2f  %-24s %9.1f %9.1f" [dict get $labels $class] [dict get $counts $class] \
    $difference $where $figure $value]
}
puts [format "Longest data and clock path behind an input arc: %.0f ps for setup, %.0f ps for hold" \
  [dict get $longest setup] [dict get $longest hold]]
puts [format "Tolerance: %.0f ps or %.0f%% of the block's figure, whichever is larger" \
  $tolerance_ps [expr {100 * $tolerance_share}]]

foreach class {setup hold output} {
  if {![dict get $counts $class]} {
    fail "no [dict get $labels $class] arc was compared"
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "and [expr {[llength $failures] - 20}] more"
  }
  puts "Model check failed at the $corner corner: [llength $failures] problems"
  exit 1
}
puts "Model check passed at the $corner corner"
