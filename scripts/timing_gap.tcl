# Slack of the flow's global-route estimate and extraction against sign-off, per endpoint
#   TRS_RESULTS=<flow results> TRS_SIGNOFF=<sign-off run> TRS_GAP_OUT=<folder> \
#   TRS_GAP_STEP=estimate|extracted TRS_CORNER=slow|fast openroad -no_init -exit scripts/timing_gap.tcl
#   TRS_GAP_OUT=<folder> TRS_GAP_STEP=summary tclsh scripts/timing_gap.tcl

proc give_up {message} {
  puts "FAIL $message"
  puts "Timing gap failed: it could not run"
  exit 1
}

foreach name {TRS_GAP_STEP TRS_GAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set step $::env(TRS_GAP_STEP)
if {$step ni {estimate extracted summary}} {
  give_up "TRS_GAP_STEP is '$step', not estimate, extracted or summary"
}
set out $::env(TRS_GAP_OUT)
file mkdir $out

set endpoint_count 500
set detail_count 20

# Sign-off tables by corner
# Hold is judged in both modes at FF, and an endpoint counts with its worse one.
set checks {slow setup fast hold}
set tables {slow {func/SS} fast {func/FF shift/FF}}

proc table_file {table} {
  set file $::env(TRS_SIGNOFF)/timing/$table/sta.tsv
  if {![file readable $file]} {
    give_up "$file is missing"
  }
  return $file
}

# Sign-off's slack of every endpoint, and the midpoint of early and late
# clock arrival at every register clock pin, in ps
proc read_signoff {corner} {
  set check [dict get $::checks $corner]
  set slacks {}
  set sinks {}
  foreach table [dict get $::tables $corner] {
    set mode [lindex [split $table /] 0]
    set count 0
    set channel [open [table_file $table]]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        slack {
          if {[lindex $fields 2] ni [list $check "output $check"]} continue
          lassign $fields - - - - value endpoint
          if {![string is double -strict $value] || $endpoint eq ""} {
            give_up "[table_file $table]: unparsed slack line '$line'"
          }
          set value [expr {$value * 1000.0}]
          incr count
          if {![dict exists $slacks $endpoint] || $value < [lindex [dict get $slacks $endpoint] 0]} {
            dict set slacks $endpoint [list $value $mode]
          }
        }
        sink {
          lassign $fields - clock pin value
          if {![string is double -strict $value]} {
            give_up "[table_file $table]: unparsed sink line '$line'"
          }
          if {![dict exists $sinks $mode $pin]} {
            dict set sinks $mode $pin [expr {$value * 1000.0}]
          }
        }
      }
    }
    close $channel
    if {$count == 0} {
      give_up "[table_file $table] has no $check slack"
    }
    if {![dict exists $sinks $mode]} {
      give_up "[table_file $table] has no clock arrival"
    }
  }
  list $slacks $sinks
}

# Endpoints by sign-off slack, worst first
proc worst_endpoints {slacks count} {
  set entries {}
  dict for {endpoint entry} $slacks {
    lappend entries [list $endpoint {*}$entry]
  }
  lrange [lsort -real -index 1 $entries] 0 [expr {$count - 1}]
}

# Percentile by nearest rank
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set rank [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  lindex $sorted [expr {max($rank, 0)}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

if {$step eq "summary"} {
  # Summary
  # Gaps are the estimate's or the extraction's slack less sign-off's, so a
  # positive gap is optimism that a repair margin must cover.
  proc read_table {name} {
    set file $::env(TRS_GAP_OUT)/$name.tsv
    if {![file readable $file]} {
      give_up "$file is missing: run the $name session first"
    }
    set channel [open $file]
    set rows {}
    set header ""
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line]} continue
      set fields [split $line \t]
      if {$header eq ""} {
        set header $fields
        continue
      }
      set row {}
      foreach key $header value $fields {
        dict set row $key $value
      }
      foreach key {signoff_slack slack launch cell net capture crpr check} {
        if {![string is double -strict [dict get $row $key]]} {
          give_up "$file: unparsed $key in '$line'"
        }
      }
      dict set rows [dict get $row endpoint] $row
    }
    close $channel
    if {[dict size $rows] != $::endpoint_count} {
      give_up "$file has [dict size $rows] endpoints, not $::endpoint_count"
    }
    return $rows
  }

  proc spread_line {label values} {
    format "%-34s %8.1f %8.1f %8.1f %8.1f %8.1f" $label [mean $values] [percentile $values 0.9] \
      [percentile $values 0.99] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]
  }

  # Share of each part of the path in the slack difference between two sessions
  proc contributions {check first second} {
    set sign [expr {$check eq "setup" ? -1.0 : 1.0}]
    set parts {}
    dict set parts launch [expr {$sign * ([dict get $first launch] - [dict get $second launch])}]
    dict set parts cell [expr {$sign * ([dict get $first cell] - [dict get $second cell])}]
    dict set parts net [expr {$sign * ([dict get $first net] - [dict get $second net])}]
    dict set parts capture [expr {-$sign * ([dict get $first capture] - [dict get $second capture])}]
    dict set parts crpr [expr {-$sign * ([dict get $first crpr] - [dict get $second crpr])}]
    dict set parts check [expr {-$sign * ([dict get $first check] - [dict get $second check])}]
    return $parts
  }

  proc endpoint_kind {row} {
    set endpoint [dict get $row endpoint]
    if {[string first / $endpoint] < 0} {
      return "output port"
    }
    if {[dict get $row start_port]} {
      return "from input port"
    }
    if {[string match "*u_macro/*" $endpoint]} {
      return "macro pin"
    }
    if {[string match "*/ENA" $endpoint]} {
      return "clock gate enable"
    }
    if {[string match "*/SE" $endpoint]} {
      return "scan enable"
    }
    if {[string match "*/SI" $endpoint]} {
      return "scan input"
    }
    return "flop data"
  }

  foreach {corner check} $checks {
    set estimate [read_table estimate_$corner]
    set extracted [read_table extracted_$corner]
    set endpoints [dict keys $estimate]

    puts ""
    puts "== [string totitle $check] at the $corner corner, the $endpoint_count worst endpoints of sign-off ([join [dict get $tables $corner] {, }])"
    puts [format "%-34s %8s %8s %8s %8s %8s" "gap (ps)" mean p90 p99 worst best]
    foreach {label first second} {
      "estimate less sign-off" estimate signoff
      "extraction less sign-off" extracted signoff
      "estimate less extraction" estimate extracted
    } {
      set values {}
      foreach endpoint $endpoints {
        set a [dict get [set $first] $endpoint slack]
        set b [expr {$second eq "signoff" ? [dict get $estimate $endpoint signoff_slack] : [dict get [set $second] $endpoint slack]}]
        lappend values [expr {$a - $b}]
      }
      puts [spread_line $label $values]
    }
    set worst_signoff [tcl::mathfunc::min {*}[lmap endpoint $endpoints {dict get $estimate $endpoint signoff_slack}]]
    set worst_estimate [tcl::mathfunc::min {*}[lmap endpoint $endpoints {dict get $estimate $endpoint slack}]]
    puts [format "worst slack of these: sign-off %.1f ps, estimate %.1f ps" $worst_signoff $worst_estimate]

    # By kind of endpoint
    puts ""
    puts [format "%-34s %6s %8s %8s %8s" "estimate less sign-off, by kind" count mean p90 worst]
    set kinds {}
    foreach endpoint $endpoints {
      set row [dict get $estimate $endpoint]
      dict lappend kinds [endpoint_kind $row] [expr {[dict get $row slack] - [dict get $row signoff_slack]}]
    }
    foreach kind [lsort [dict keys $kinds]] {
      set values [dict get $kinds $kind]
      puts [format "%-34s %6d %8.1f %8.1f %8.1f" $kind [llength $values] [mean $values] [percentile $values 0.9] \
        [tcl::mathfunc::max {*}$values]]
    }

    # Parts of the path, estimate against extraction, where both time the same path
    foreach {label count} [list "all $endpoint_count" $endpoint_count "worst $detail_count" $detail_count] {
      set sums {}
      set same 0
      foreach endpoint [lrange $endpoints 0 [expr {$count - 1}]] {
        set first [dict get $estimate $endpoint]
        set second [dict get $extracted $endpoint]
        if {[dict get $first start] ne [dict get $second start]} continue
        incr same
        dict for {part value} [contributions $check $first $second] {
          dict lappend sums $part $value
        }
      }
      puts ""
      puts "Estimate less extraction by part of the path, mean over the $label ($same with the same startpoint), ps of slack"
      dict for {part values} $sums {
        puts [format "  %-10s %8.1f   (p90 %6.1f, p10 %6.1f)" $part [mean $values] [percentile $values 0.9] [percentile $values 0.1]]
      }
    }

    # Capture clock arrival against sign-off's
    puts ""
    puts "Capture clock arrival (midpoint of early and late) less sign-off's, ps"
    foreach {label source} {estimate estimate extraction extracted} {
      set values {}
      foreach endpoint $endpoints {
        set row [dict get [set $source] $endpoint]
        if {[dict get $row capture_mid] eq "" || [dict get $row signoff_capture_mid] eq ""} continue
        lappend values [expr {[dict get $row capture_mid] - [dict get $row signoff_capture_mid]}]
      }
      if {![llength $values]} {
        give_up "no capture clock arrival to compare for $check"
      }
      puts [format "  %-10s %4d pins, mean %6.1f, min %6.1f, max %6.1f" $label [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Worst endpoints one by one
    puts ""
    puts "The $detail_count worst endpoints, slack in ps (sign-off, extraction, estimate) and the estimate's parts against the extraction"
    puts [format "%-58s %7s %7s %7s %7s %7s %7s %7s" endpoint signoff extract estim launch cell+net capture other]
    foreach endpoint [lrange $endpoints 0 [expr {$detail_count - 1}]] {
      set first [dict get $estimate $endpoint]
      set second [dict get $extracted $endpoint]
      set parts [contributions $check $first $second]
      set other [expr {[dict get $parts crpr] + [dict get $parts check]}]
      set name $endpoint
      if {[dict get $first start] ne [dict get $second start]} {
        append name " *"
      }
      puts [format "%-58s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name [dict get $first signoff_slack] \
        [dict get $second slack] [dict get $first slack] [dict get $parts launch] \
        [expr {[dict get $parts cell] + [dict get $parts net]}] [dict get $parts capture] $other]
    }
  }

  # Stages of the worst setup paths
  # Each stage of the estimate's path that the extraction times too, by the
  # change of its delay.
  proc read_stages {name} {
    set file $::env(TRS_GAP_OUT)/${name}_stages.tsv
    if {![file readable $file]} {
      give_up "$file is missing"
    }
    set channel [open $file]
    set stages {}
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line] || [string match "endpoint\t*" $line]} continue
      lassign [split $line \t] endpoint pin driver cap delay
      dict set stages "$endpoint $pin" [list $driver $cap $delay]
    }
    close $channel
    return $stages
  }

  set estimate_stages [read_stages estimate_slow]
  set extracted_stages [read_stages extracted_slow]
  set changes {}
  set totals {driver,estimate 0.0 driver,extracted 0.0 load,estimate 0.0 load,extracted 0.0}
  set seen {}
  dict for {key stage} $estimate_stages {
    if {![dict exists $extracted_stages $key]} continue
    set pin [lindex $key 1]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lassign $stage driver cap delay
    lassign [dict get $extracted_stages $key] - extracted_cap extracted_delay
    set kind [expr {$driver ? "driver" : "load"}]
    dict set totals $kind,estimate [expr {[dict get $totals $kind,estimate] + $delay}]
    dict set totals $kind,extracted [expr {[dict get $totals $kind,extracted] + $extracted_delay}]
    lappend changes [list $pin $kind $cap $extracted_cap $delay $extracted_delay [expr {$extracted_delay - $delay}]]
  }
  puts ""
  puts "Stages of the $detail_count worst setup paths, each pin once ([dict size $seen] pins): delay in ps, load in fF"
  foreach kind {driver load} {
    puts [format "  %-7s estimate %8.1f, extraction %8.1f" [dict get {driver "cells" load "wires"} $kind] \
      [dict get $totals $kind,estimate] [dict get $totals $kind,extracted]]
  }
  puts [format "%-56s %-6s %7s %7s %7s %7s %7s" pin kind est_cap ext_cap est ext change]
  foreach change [lrange [lsort -real -decreasing -index 6 $changes] 0 24] {
    puts [format "%-56s %-6s %7s %7s %7.1f %7.1f %7.1f" {*}$change]
  }
  exit 0
}

# Session inputs
foreach name {TRS_RESULTS TRS_SIGNOFF TRS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(TRS_CORNER)
if {$corner ni {slow fast}} {
  give_up "TRS_CORNER is '$corner', not slow or fast"
}
set check [dict get $checks $corner]
set results $::env(TRS_RESULTS)
if {$step eq "estimate"} {
  set inputs [list $results/5_1_grt.odb $results/5_1_grt.sdc]
} else {
  set inputs [list $results/6_final.odb $results/6_final.sdc $results/6_final.spef]
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
lassign [read_signoff $corner] signoff_slacks signoff_sinks
set worst [worst_endpoints $signoff_slacks $endpoint_count]
if {[llength $worst] < $endpoint_count} {
  give_up "sign-off lists only [llength $worst] $check endpoints"
}

# Libraries of the corner
source [file join [file dirname [info script]] read_libraries.tcl]
read_libraries [dict get {slow SS fast FF} $corner]

read_db [lindex $inputs 0]
read_sdc [lindex $inputs 1]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The estimate needs the global router's guides, which the database keeps.
# Without them the estimate would quietly leave the nets unloaded.
set block [ord::get_db_block]
if {$step eq "estimate"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided < [llength [$block getNets]] / 2} {
    give_up "[lindex $inputs 0] has guides on only $guided of [llength [$block getNets]] nets"
  }
  estimate_parasitics -global_routing
} else {
  sta::redirect_string_begin
  set code [catch {read_spef [lindex $inputs 2]} message]
  set spef_log [sta::redirect_string_end]
  if {$code || [regexp -nocase {warning|error} $spef_log]} {
    give_up "[lindex $inputs 2]: $message $spef_log"
  }
}
set side [dict get {setup max hold min} $check]
puts "Worst $check slack of the $step: [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"

# Path report
# Rows with a load are drivers and carry the cell's delay, and the other pin
# rows carry the wire's delay into that pin. Clock rows before the launching
# pin and after the data arrival are the two clock paths.
proc path_report {pin side} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {input_pins cap slew} -digits 3
  return [sta::redirect_string_end]
}

proc path_figures {text} {
  set start ""
  set rows {}
  set section launch
  set figures [dict create launch 0.0 cell 0.0 net 0.0 capture 0.0 crpr 0.0 check 0.0 edge 0.0 \
    slack "" arrival "" capture_pin "" start "" start_port 0 stages {}]
  set number {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)( \(input port)?} $line -> name port]} {
      set start $name
      set start_is_port [expr {$port ne ""}]
      dict set figures start $name
      dict set figures start_port $start_is_port
      continue
    }
    if {$section eq "launch" && [regexp "^\\s*($number)\\s+data arrival time" $line -> time]} {
      dict set figures arrival $time
      set section capture
      set last_time 0.0
      continue
    }
    if {[regexp "^\\s*($number)\\s+slack" $line -> value]} {
      dict set figures slack $value
      continue
    }
    if {[regexp "^\\s*(($number\\s+){2,3})($number)\\s+(\[v^\])\\s+(\\S+) \\((.*)\\)\\s*\$" $line -> numbers - time - pin cell]} {
      set numbers [regexp -all -inline -- $number $numbers]
      set delay [lindex $numbers end]
      set driver [expr {[llength $numbers] == 3}]
      set cap [expr {$driver ? [lindex $numbers 0] : ""}]
      if {$section eq "launch"} {
        lappend rows [list $pin $driver $cap $delay $time]
      } else {
        dict set figures capture_pin $pin
        set last_time $time
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[v^\]\\s+)?(\\S.*?)\\s*\$" $line -> delay time label]} {
      switch -glob -- $label {
        "clock source latency" {}
        "clock * edge)" - max_delay - min_delay {
          if {$section eq "capture"} {
            dict set figures edge $time
            set last_time $time
          }
        }
        "clock reconvergence pessimism" {
          dict set figures crpr $delay
        }
        "library * time" - "output external delay" - "clock gating * time" {
          dict set figures check [expr {[dict get $figures check] + $delay}]
        }
        "input external delay" {
          lappend rows [list "" 0 "" $delay $time]
        }
      }
    }
  }
  if {$start eq "" || [dict get $figures arrival] eq "" || [dict get $figures slack] eq ""} {
    return ""
  }
  if {[dict get $figures capture_pin] ne ""} {
    dict set figures capture [expr {$last_time - [dict get $figures edge]}]
  }

  # Launching pin: a register's clock pin, or the time ahead of an input port
  set first ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set pin [lindex $rows $index 0]
    if {$start_is_port && $pin eq $start} {
      set first $index
      dict set figures launch [expr {$index > 0 ? [lindex $rows [expr {$index - 1}] 4] : 0.0}]
      break
    }
    if {!$start_is_port && [string first "$start/" $pin] == 0} {
      set first [expr {$index + 1}]
      dict set figures launch [lindex $rows $index 4]
      break
    }
  }
  if {$first eq ""} {
    return ""
  }
  foreach row [lrange $rows $first end] {
    lassign $row pin driver cap delay
    dict set figures [expr {$driver ? "cell" : "net"}] [expr {[dict get $figures [expr {$driver ? "cell" : "net"}]] + $delay}]
    dict lappend figures stages [list $pin $driver $cap $delay]
  }
  return $figures
}

# Midpoint of early and late arrival of the rising clock at a pin, in ps
proc clock_midpoint {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Endpoint table
set table [open $out/${step}_$corner.tsv w]
puts $table "# scripts/timing_gap.tcl, $step at the $corner corner ($check), [lindex $inputs 0]"
puts $table [join {endpoint mode signoff_slack slack start start_port launch cell net capture crpr check capture_pin capture_mid signoff_capture_mid} \t]
set stages [open $out/${step}_${corner}_stages.tsv w]
puts $stages "# scripts/timing_gap.tcl, data path stages of the $detail_count worst $check endpoints, $step at the $corner corner"
puts $stages [join {endpoint pin driver cap delay} \t]
set rank 0
foreach entry $worst {
  lassign $entry endpoint signoff_slack mode
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    give_up "$endpoint of sign-off is not in [lindex $inputs 0]"
  }
  set text [path_report $pin $side]
  set figures [path_figures $text]
  if {$figures eq ""} {
    give_up "no $check path to $endpoint, or its report was not understood:\n$text"
  }
  set capture_pin [dict get $figures capture_pin]
  set midpoint [expr {$capture_pin eq "" ? "" : [clock_midpoint $capture_pin]}]
  set signoff_midpoint ""
  if {$capture_pin ne "" && [dict exists $signoff_sinks $mode $capture_pin]} {
    set signoff_midpoint [dict get $signoff_sinks $mode $capture_pin]
  }
  set row [list $endpoint $mode [format %.3f $signoff_slack]]
  foreach key {slack start start_port launch cell net capture crpr check capture_pin} {
    set value [dict get $figures $key]
    lappend row [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
  }
  lappend row [expr {$midpoint eq "" ? "" : [format %.3f $midpoint]}] \
    [expr {$signoff_midpoint eq "" ? "" : [format %.3f $signoff_midpoint]}]
  puts $table [join $row \t]
  if {$rank < $detail_count} {
    foreach stage [dict get $figures stages] {
      puts $stages [join [list $endpoint {*}$stage] \t]
    }
  }
  incr rank
}
close $table
close $stages
puts "Wrote $out/${step}_$corner.tsv ($rank endpoints)"
