# Mainline: the last hold, slew and setup misses of route-q, drawn on its
# routed database by the routed ECO stage (eco/stage.tcl)
#
# route-q is route-p's flow with the clk pin at M6's minimum width (kit rule
# M6.W.3). Its placement and routes moved a little, and route-p's edits
# (eco/timing-route-p.tcl, sourced below) still apply to it by name: with them
# alone (run timing-q1, signoff run --only slack,electrical), hold and setup
# passed, but electrical failed on 14 pins of two nets, 0.3311 ns of slew
# at most against 0.32 at SS:
#   net9498, place9499 (BUFx6f at 70.0, 60.8 um) to 27 loads, of which the
#     14 north-east of it, up to 31 um away, read 0.321 to 0.331 ns
#   _06085_, u_xbar.g_queue[8].word[56] QN (67.3, 27.3 um) to place7010/A,
#     72 um north (0.328 ns), and three loads near the flop
# with 599 ps and more of setup slack. Release 1.2's goals also missed
# narrowly: setup at SS 39.7 ps (u_scoreboard.slot_valid[29] to
# u_scoreboard.g_slot[27].stored_mask[28], against 40), and hold at FF
# 3.1 ps (g_core[1].u_queue.tail[5] to g_core[1].u_port.back_data[50] SI,
# against 4), the endpoint that route-p's edits left at 4.5 ps for want of a
# free site within 20 um.
#
# The edits below take the two slew misses and narrow the hold goal's miss,
# which stays open; the setup goal is met by 0.009 ps in the sign-off's
# timing of this form (signoff-q2). For the hold endpoint the stage's
# nearest place for a delay cell before its SI was 105.5 um away (this
# script's first form), and the capturing flop in the SLVT flavour reads
# 1.4 ps in the flow's timing, so the launching flop's clock comes a little
# later instead. The
# setup path's next-to-last gate, _65260_, in its SLVT flavour gave 9.4 ps
# more there, but the gate's nets were then routed again, though the stage
# does not list them among the nets that it changed, and the sign-off found
# 15 corner-spacing faults on M2 to M4 between those nets and their
# neighbours (signoff-q), so that swap is left out.
#
# route-p's edits, which place their own cells
source [file join [file dirname [info script]] timing-route-p.tcl]

# route-q's edits
set eco_places {}

# A new BUFx4f on a driver's net takes some of its loads, each on the pin
# that the net reaches, and is placed at the loads' middle or at an anchor
# given.
proc take_loads {driver_name driver_pin load_names name {anchor {}}} {
  set driver [inst_of $driver_name]
  set net [pin_net $driver $driver_pin]
  set cell [add_cell BUFx4f_ASAP7_75t_L $name]
  set out [new_net "${name}_net"]
  hook $cell A $net
  hook $cell Y $out
  set x_sum 0
  set y_sum 0
  foreach load_name $load_names {
    set load [inst_of $load_name]
    set load_pin ""
    foreach iterm [$load getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
        set load_pin [[$iterm getMTerm] getName]
      }
    }
    if {$load_pin eq ""} {
      utl::error FLW 963 "$load_name is no longer driven by $driver_name"
    }
    hook $load $load_pin $out
    lassign [anchor $load] x y
    incr x_sum $x
    incr y_sum $y
  }
  note "$name (BUFx4f_ASAP7_75t_L) takes [llength $load_names] loads from [$net getName]"
  if {$anchor eq ""} {
    set count [llength $load_names]
    set anchor [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  lappend ::eco_places [list $cell {*}$anchor]
}

# Slew: a BUFx4f at the middle of the far loads of net9498 takes them, so the
# BUFx6f drives one wire to it and the 13 near loads.
take_loads place9499 Y {
  _70293_ _70414_ _70271_ _70227_ _70328_ _70021_ _70371_ _70437_ _69886_ _69956_ _69929_ _70394_
  _72143_ _70354_
} eco_slew_buffer_2

# Slew: a BUFx4f beside the flop takes the far load of _06085_.
set flop {u_xbar.g_queue[8].word[56]$_DFF_P_}
take_loads $flop QN place7010 eco_slew_buffer_3 [anchor [inst_of $flop]]

# A cell in another flavour of the same footprint and pins, in place
proc swap_flavour {inst_name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "$master_name is not in the libraries"
  }
  [inst_of $inst_name] swapMaster $master
  note "$inst_name swapped to $master_name"
}

# Hold: queue 1's tail[5] sits on clock leaf clkbuf_leaf_39_clk_regs, a
# BUFx12f of the SLVT flavour. In the LVT flavour the leaf's 14 flops take
# their clock about 1 ps later at FF and 3.3 ps later at SS in the flow's
# timing, and port 1's back_data[50] SI reads 4.4 ps of hold at FF (3.5 ps
# before). The balancing buffer above the leaf in the SRAM flavour gave
# 14.2 ps there, but 20 ps later at SS, which took the clock's skew at SS
# to 77.5 ps of the 80 allowed (this script's second form).
swap_flavour clkbuf_leaf_39_clk_regs BUFx12f_ASAP7_75t_L

# Placement
foreach place $eco_places {
  place_cell {*}$place
}
