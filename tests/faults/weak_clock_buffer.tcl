# Deliberate test bug: the clk leaf buffer with the most sinks is made a
# BUFx2 in the routed database
#   openroad -no_init -exit tests/faults/weak_clock_buffer.tcl

set path build/trs/results/asap7/trs/base/6_final.odb
read_db $path
set block [ord::get_db_block]

set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set sinks [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$sinks > $most} {
    set chosen $inst
    set most $sinks
  }
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$chosen eq "" || $weak eq "NULL"} {
  error "no clk leaf buffer or no BUFx2_ASAP7_75t_SL in $path"
}
puts "[$chosen getName] ([[$chosen getMaster] getName] with [expr {$most - 1}] sinks) becomes BUFx2_ASAP7_75t_SL"
$chosen swapMaster $weak
write_db $path
