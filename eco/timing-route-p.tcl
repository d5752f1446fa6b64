# Release 1.2: the last hold and slew misses of route-p, drawn on its routed
# database by the routed ECO stage (eco/stage.tcl)
#
# route-p's sign-off timing met setup at SS by 46.3 ps but missed the locked
# hold limit at FF on one scan input, and release 1.2's goal of 4 ps of hold
# slack on two more. The five worst hold endpoints are all scan inputs (SI),
# whose setup slack in shift is most of the 10 ns period:
#   -0.5 ps  scan_in[16] to u_scoreboard.g_tag[0].stored_failed[22]
#    1.7 ps  scan_in[17] to u_scoreboard.g_slot[4].stored_mask[23]
#    3.6 ps  scan_in[22] to g_core[0].u_queue.tail[5]
#    4.2 ps  u_scoreboard.slot_age[4] to u_scoreboard.g_slot[28].stored_word[7]
#    4.5 ps  g_core[1].u_queue.tail[5] to g_core[1].u_port.back_data[50]
# The last two meet the goal, but sit within the drift of an ECO's new
# routes. A delay cell before the SI pin adds some 15 ps at FF where a free
# site lies within reach of the flop. Queue 0's tail[5] and port 1's
# back_data[50] have none within 20 um, and a cell 105 to 151 um away broke
# the slew limit on its long wire, so port 1's endpoint is left at 4.5 ps
# and queue 0's takes a slower flavour of its own scan input buffer in
# place, which needs no new wire.

set eco_places {}
foreach endpoint {
  {u_scoreboard.g_tag[0].stored_failed[22]$_DFF_P_}
  {u_scoreboard.g_slot[4].stored_mask[23]$_DFF_P_}
  {u_scoreboard.g_slot[28].stored_word[7]$_DFFE_PP_}
} {
  set flop [inst_of $endpoint]
  set name eco_hold_delay_[llength $eco_places]
  set cell [add_cell HB1xp67_ASAP7_75t_L $name]
  set net [pin_net $flop SI]
  set out [new_net "${name}_net"]
  hook $cell A $net
  hook $cell Y $out
  hook $flop SI $out
  note "$name (HB1xp67_ASAP7_75t_L) before $endpoint SI, from [$net getName]"
  lappend eco_places [list $cell {*}[anchor $flop]]
}

# The same footprint and pins in the SRAM flavour, whose higher threshold
# slows the buffer
set buffer [inst_of scan_in_buffer_22]
set slower [[ord::get_db] findMaster BUFx2_ASAP7_75t_SRAM]
if {$slower eq "NULL"} {
  utl::error FLW 961 "BUFx2_ASAP7_75t_SRAM is not in the libraries"
}
$buffer swapMaster $slower
note "scan_in_buffer_22 swapped to BUFx2_ASAP7_75t_SRAM"

# Slew: two long westward wires read over 0.32 ns at SS (0.339 ns at
# place9117/A on net9118, a BUFx5 with 27 loads, and 0.328 ns at _79552_/A
# from _79488_, an AO21x1 70 um east of it), with 378 and 82 ps of setup
# slack. A BUFx4f beside each driver takes the far load and its wire.
foreach {driver_name load_name name} {
  place9119 place9117 eco_slew_buffer_0
  _79488_ _79552_ eco_slew_buffer_1
} {
  set driver [inst_of $driver_name]
  set load [inst_of $load_name]
  set net [pin_net $driver Y]
  set load_pin A
  if {[pin_net $load $load_pin] ne $net} {
    utl::error FLW 962 "$load_name $load_pin is no longer driven by $driver_name"
  }
  set cell [add_cell BUFx4f_ASAP7_75t_L $name]
  set out [new_net "${name}_net"]
  hook $cell A $net
  hook $cell Y $out
  hook $load $load_pin $out
  note "$name (BUFx4f_ASAP7_75t_L) takes $load_name $load_pin from [$net getName]"
  lappend eco_places [list $cell {*}[anchor $driver]]
}

# Placement
foreach place $eco_places {
  place_cell {*}$place
}
