# Deliberate test bug: the clock root buffer and the clk tree's first
# buffer are made BUFx2 in the routed database
#   openroad -no_init -exit tests/faults/weak_clock_buffer.tcl

# The routed files of the variant that the make targets read (eco while the
# release has timing edits). TRS_FAULT_PATH names another build's file,
# such as release 1.1's.
set variant [exec make --no-print-directory -s print-variant]
set path build/trs/results/asap7/trs/$variant/6_final.odb
if {[info exists ::env(TRS_FAULT_PATH)]} {
  set path $::env(TRS_FAULT_PATH)
}
read_db $path
set block [ord::get_db_block]

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$weak eq "NULL"} {
  error "no BUFx2_ASAP7_75t_SL"
}
foreach name {clkbuf_root_clk clkbuf_0_clk} {
  set chosen [$block findInst $name]
  if {$chosen eq "NULL"} {
    error "no $name in $path"
  }
  puts "$name ([[$chosen getMaster] getName]) becomes BUFx2_ASAP7_75t_SL"
  $chosen swapMaster $weak
}
write_db $path
