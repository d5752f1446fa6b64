# Deliberate test bug: the D input of the core reset synchronizer's second
# stage left open in the routed netlist
#   tclsh tests/faults/cut_reset_synchronizer.tcl

# The routed files of the variant that the make targets read (eco while the
# release has timing edits). TRS_FAULT_PATH names another build's file,
# such as release 1.1's.
set variant [exec make --no-print-directory -s print-variant]
set path build/trs/results/asap7/trs/$variant/6_final.v
if {[info exists ::env(TRS_FAULT_PATH)]} {
  set path $::env(TRS_FAULT_PATH)
}
set in [open $path]
set text [read $in]
close $in

set connection {.D(\u_reset_core.first_stage )}
set first [string first $connection $text]
if {$first < 0 || [string first $connection $text [expr {$first + 1}]] >= 0} {
  error "$path does not drive exactly one D pin from u_reset_core.first_stage"
}
set text [string replace $text $first [expr {$first + [string length $connection] - 1}] {.D()}]

set out [open $path w]
puts -nonewline $out $text
close $out
puts "cut the D input of u_reset_core.second_stage in $path"
