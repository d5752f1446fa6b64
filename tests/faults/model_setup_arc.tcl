# Deliberate test bug: the slow model's rising setup arc of scene_valid is
# made 20 ps later, as a hand edit of the Liberty file would
#   tclsh tests/faults/model_setup_arc.tcl

# TRS_FAULT_PATH names another build's file, such as release 1.1's
set path build/views/trs_slow.lib
if {[info exists ::env(TRS_FAULT_PATH)]} {
  set path $::env(TRS_FAULT_PATH)
}
set in [open $path]
set lines [split [read $in] "\n"]
close $in

set pin [lsearch -exact $lines "    pin(\"scene_valid\") \{"]
if {$pin < 0} {
  error "$path has no pin scene_valid"
}
set setup [lsearch -start $pin -exact $lines {        timing_type : setup_rising;}]
set constraint [lsearch -start $setup -exact $lines "        rise_constraint(scalar) \{"]
if {$setup < 0 || $constraint < 0 || ![regexp {values\("([-0-9.]+)"\)} [lindex $lines $constraint+1] -> value]} {
  error "cannot find the rising setup arc of scene_valid in $path"
}
set edited [format {          values("%.5f");} [expr {$value + 20.0}]]
set lines [lreplace $lines $constraint+1 $constraint+1 $edited]

set out [open $path w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "scene_valid setup (rise) in $path: $value ps, now [expr {$value + 20.0}] ps"
