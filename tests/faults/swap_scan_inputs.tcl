# Deliberate test bug: scan_in[3] and scan_in[4] swapped in the routed netlist
#   tclsh tests/faults/swap_scan_inputs.tcl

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

foreach port {{scan_in[3]} {scan_in[4]}} {
  set count 0
  set position 0
  while {[set position [string first "($port)" $text $position]] >= 0} {
    incr count
    incr position
  }
  if {$count != 1} {
    error "$path connects $port to $count pins, not one"
  }
}
set text [string map [list {(scan_in[3])} {(scan_in[4])} {(scan_in[4])} {(scan_in[3])}] $text]

set out [open $path w]
puts -nonewline $out $text
close $out
puts "swapped scan_in\[3\] and scan_in\[4\] in $path"
