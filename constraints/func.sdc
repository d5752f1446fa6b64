# Sheridan-TRS functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Scan shift and test mode are off in functional use. The flow leaves scan
# enable free (TRS_SCAN_FREE) so that it repairs the hold of the shift paths
# too.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(TRS_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Core clock ports
set core [at_mean_arrival clk]

set dispatch_inputs [get_ports {dispatch_ready[*] complete_valid[*] complete_data[*]}]
set dispatch_outputs [get_ports {dispatch_valid[*] dispatch_data[*] complete_ready[*]}]
set_input_delay {*}$core -max 625 $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs
set_output_delay {*}$core -max 625 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

set intake_inputs [get_ports {scene_valid scene_data[*] ring_ready}]
set intake_outputs [get_ports {scene_ready ring_valid ring_tail[*]}]
set_input_delay {*}$core -max 500 $intake_inputs
set_input_delay {*}$core -min 0 $intake_inputs
set_output_delay {*}$core -max 500 $intake_outputs
set_output_delay {*}$core -min 0 $intake_outputs

# Test ports, a quarter of their clock's period
# Chains 0 to 22 run on clk and chain 23 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay {*}$core -max 312.5 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 312.5 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# APB clock ports
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

set_input_delay {*}$apb -max 2500 [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# The zero input delays only give the timer a launch for the bounds below.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# rst_n and presetn reach only their two-flop synchronizers here, so each path
# is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# Every path between clk and pclk ends on a synchronizer or on a register
# qualified by a synchronized request or acknowledge, with the source held
# stable meanwhile, so it is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
