# CTRL.STEAL_DISABLE drawn on release 1.0's routed database
#
# The edits of release 1.1, run by the routed ECO stage (eco/stage.tcl) as
# its regression case: on route-h's database they give release 1.1's
# layout.

set enable_flop [inst_of {u_regs.enable$_SDFFE_PP0P_}]
set response_flop [inst_of {u_regs.response_data[1]$_DFF_P_}]
set error_flop [inst_of {u_regs.response_error$_DFF_P_}]
set write_data_flop [inst_of {u_apb.request_write_data[1]$_DFF_P_}]
set victim_flops {}
for {set window 0} {$window < 7} {incr window} {
  lappend victim_flops [inst_of "u_steal.g_window\[$window\].victim_valid\$_DFF_P_"]
}

# The enable flop's next state is OA211(enable, write_control, NAND(~data[0],
# write_control), ~core_reset). Its write strobe and reset term serve the new
# bit as they stand.
set enable_next [[driver_of [pin_net $enable_flop D]] getInst]
if {![string match OA211x2_ASAP7_75t_* [[$enable_next getMaster] getName]]} {
  utl::error FLW 953 "CTRL.ENABLE's next state is [[$enable_next getMaster] getName], not OA211"
}
set write_control [pin_net $enable_next A2]
set not_reset [pin_net $enable_next C]
set write_data_n [pin_net $write_data_flop QN]
set address_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend address_n [pin_net [inst_of "u_apb.request_address\[$bit\]\$_DFF_P_"] QN]
}
set unknown [pin_net $error_flop D]
set response_next [pin_net $response_flop D]

# Register, on the enable flop's leaf, scan enable and chain
set flop [add_cell SDFHx1_ASAP7_75t_L {u_regs.steal_disable$_SDFFE_PP0P_}]
set state_n [new_net eco_steal_disable_n]
set state [new_net eco_steal_disable]
set next_state [new_net eco_steal_disable_next]
set keep_or_write [new_net eco_steal_disable_write]
hook $flop CLK [pin_net $enable_flop CLK]
hook $flop SE [pin_net $enable_flop SE]
hook $flop QN $state_n
hook $flop D $next_state

# The new flop goes in ahead of the enable flop on its chain.
hook $flop SI [pin_net $enable_flop SI]
hook $enable_flop SI $state_n

set invert [add_cell INVx1_ASAP7_75t_L eco_steal_disable_invert]
hook $invert A $state_n
hook $invert Y $state

set mask [add_cell NAND2x1_ASAP7_75t_L eco_steal_disable_mask]
hook $mask A $write_data_n
hook $mask B $write_control
hook $mask Y $keep_or_write

set next [add_cell OA211x2_ASAP7_75t_L eco_steal_disable_update]
hook $next A1 $state
hook $next A2 $write_control
hook $next B $keep_or_write
hook $next C $not_reset
hook $next Y $next_state

# CTRL read-back: bit 1 reads the register at offset 0
set known [new_net eco_read_known]
set read_term [new_net eco_read_steal_disable]
set read_next [new_net eco_response_data_1_next]
set known_invert [add_cell INVx1_ASAP7_75t_L eco_read_known_invert]
hook $known_invert A $unknown
hook $known_invert Y $known
set select [add_cell AND5x1_ASAP7_75t_L eco_read_select]
hook $select A [lindex $address_n 0]
hook $select B [lindex $address_n 1]
hook $select C [lindex $address_n 2]
hook $select D $known
hook $select E $state
hook $select Y $read_term
set merge [add_cell OR2x2_ASAP7_75t_L eco_response_data_1_merge]
hook $merge A $response_next
hook $merge B $read_term
hook $merge Y $read_next
hook $response_flop D $read_next

# Victim gating
# The victim registers lie 130 to 190 um east of the register. A buffer at
# the register, one halfway and one among the victims split the run, since
# one BUFx4f over the whole of it left 373 ps of slew at SS at the far gates.
set run [new_net eco_steal_enable_0]
set driver [add_cell BUFx4f_ASAP7_75t_L eco_steal_enable_buffer_0]
hook $driver A $state_n
hook $driver Y $run
set repeaters [list $driver]
foreach stage {1 2} {
  set next_run [new_net "eco_steal_enable_$stage"]
  set repeater [add_cell BUFx4f_ASAP7_75t_L "eco_steal_enable_buffer_$stage"]
  hook $repeater A $run
  hook $repeater Y $next_run
  lappend repeaters $repeater
  set run $next_run
}
set gates {}
set window 0
foreach victim $victim_flops {
  set gated [new_net "eco_victim_valid_next_$window"]
  set gate [add_cell AND2x2_ASAP7_75t_L "eco_victim_valid_gate_$window"]
  hook $gate A [pin_net $victim D]
  hook $gate B $run
  hook $gate Y $gated
  hook $victim D $gated
  lappend gates [list $gate $victim]
  incr window
}

# Placement
set register_cells [list $flop $invert $mask $next $known_invert $select $merge [lindex $repeaters 0]]
foreach cell $register_cells {
  place_cell $cell {*}[anchor $enable_flop]
}
foreach pair $gates {
  lassign $pair gate victim
  place_cell $gate {*}[anchor $victim]
}

# The last repeater at the victims' centre, the middle one halfway to it
set x 0
set y 0
foreach pair $gates {
  lassign [anchor [lindex $pair 1]] victim_x victim_y
  incr x $victim_x
  incr y $victim_y
}
set centre_x [expr {$x / [llength $gates]}]
set centre_y [expr {$y / [llength $gates]}]
lassign [anchor $enable_flop] start_x start_y
place_cell [lindex $repeaters 2] $centre_x $centre_y
place_cell [lindex $repeaters 1] [expr {($start_x + $centre_x) / 2}] [expr {($start_y + $centre_y) / 2}]
