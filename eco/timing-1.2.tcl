# Release 1.2: the last setup and hold misses of route-n, drawn on its
# routed database by the routed ECO stage (eco/stage.tcl)
#
# route-n's sign-off (signoff-n) met every locked limit but missed two of
# release 1.2's goals: setup slack at SS of at least 40 ps and hold slack at
# FF of at least 4 ps.
#   setup 29.4 and 35.5 ps: u_scoreboard.merge_word[4] to tag 0's
#     stored_mask[31] and [11]. Both paths pass _66247_, an AOI21x1 that
#     drives 17.5 fF of wire at a 237 ps slew, and the first also _71769_, an
#     AO22x1 that drives 17.4 fF at 225 ps.
#   hold 2.1 and 3.4 ps: complete_data[118] through its input buffer to
#     u_complete.g_port[7].stored_first[6] and stored_second[6] (441 ps of
#     setup slack at SS); 3.8 ps: scan_in[19] through its scan input buffer to
#     u_regs.acknowledge's SI (742 ps of setup slack).
# A buffer beside each weak driver takes its long wire, and a delay cell
# before the hold endpoints' pins adds some 15 ps at FF.

# A cell between a net and some of its loads: the loads move to the cell's
# output, and the cell is placed at the anchor given.
proc insert_before {master name net loads x y} {
  set cell [add_cell $master $name]
  set out [new_net "${name}_net"]
  hook $cell A $net
  hook $cell Y $out
  foreach load $loads {
    lassign $load inst pin
    hook $inst $pin $out
  }
  lappend ::eco_places [list $cell $x $y]
  note "[$cell getName] ($master) takes [llength $loads] loads of [$net getName]"
  return $cell
}

# Every load of a net but the cell that is to drive them
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

set eco_places {}

# Setup: buffers beside the two weak drivers
foreach {driver_name buffer_name} {_66247_ eco_setup_buffer_0 _71769_ eco_setup_buffer_1} {
  set driver [inst_of $driver_name]
  set net [pin_net $driver Y]
  insert_before BUFx4f_ASAP7_75t_L $buffer_name $net [loads_of $net] {*}[anchor $driver]
}

# Hold: delay cells before the endpoints' pins
set complete_first [inst_of {u_complete.g_port[7].stored_first[6]$_DFF_P_}]
set complete_second [inst_of {u_complete.g_port[7].stored_second[6]$_DFF_P_}]
set complete_net [pin_net $complete_first D]
if {[pin_net $complete_second D] ne $complete_net} {
  utl::error FLW 960 "stored_first[6] and stored_second[6] of port 7 no longer share their D net"
}
insert_before HB1xp67_ASAP7_75t_L eco_hold_delay_0 $complete_net \
  [list [list $complete_first D] [list $complete_second D]] {*}[anchor $complete_first]

set acknowledge [inst_of {u_regs.acknowledge$_SDFF_PP0_}]
insert_before HB1xp67_ASAP7_75t_L eco_hold_delay_1 [pin_net $acknowledge SI] \
  [list [list $acknowledge SI]] {*}[anchor $acknowledge]

# Placement
foreach place $eco_places {
  place_cell {*}$place
}
