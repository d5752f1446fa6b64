# Scan flop swap
# Every plain flop is rebuilt as its scan twin under the same name. Until the
# chains are stitched, SI takes the flop's own QN, which loads each QN net as
# its chain neighbour will.

source $::env(TRS_SCAN_TCL)

set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }

  # odb swaps only masters with equal pin lists, so the flop is replaced
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  lappend scan_flops $scan_flop
}
utl::report "Swapped [llength $scan_flops] flops to scan flops"

# Scan enable tree
# As one net of 10,000 pins, scan_en makes the resizer rebuild a Steiner tree
# of all of them after every buffer it adds, for hours. Flops sorted by name
# (so by unit) are taken 48 at a time behind an inverter, and those inverters
# 24 at a time behind a second level. Inverters are used because timing-driven
# global placement removes every buffer before it starts.
proc fan_out {loads group_size level} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set index [llength $inputs]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set driver [odb::dbInst_create $block $inverter "scan_enable_${level}_inverter_$index"]
    [$driver findITerm Y] connect $net
    foreach load [lrange $loads $first [expr {$first + $group_size - 1}]] {
      $load connect $net
    }
    lappend inputs [$driver findITerm A]
  }
  return $inputs
}

set named {}
foreach flop $scan_flops {
  lappend named [list [$flop getName] [$flop findITerm SE]]
}
set flop_pins [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach input [fan_out [fan_out $flop_pins 48 group] 24 branch] {
  $input connect $scan_enable
}

# Write-mask ties of the queue macros
source $::env(TRS_MACRO_TIES_TCL)
