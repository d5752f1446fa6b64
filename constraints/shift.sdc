# Sheridan-TRS scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Shift holds scan enable and test mode high, which opens every clock gate
# and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts. Through the test
# mode bypass they would otherwise reach every flop's reset logic directly.
set_case_analysis 1 [get_ports {rst_n presetn}]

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

# Core clock ports and the core reset
set core [at_mean_arrival clk]

# Chains 0 to 22 run on clk and chain 23 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat {rst_n scene_valid scene_data[*] dispatch_ready[*]
  complete_valid[*] complete_data[*] ring_ready} $core_scan_in]]
set core_outputs [get_ports [concat {scene_ready dispatch_valid[*] dispatch_data[*]
  complete_ready[*] ring_valid ring_tail[*]} $core_scan_out]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock ports and the APB reset
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[23]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[23]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test controls reach both domains.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$apb -max 2000 -add_delay $test_inputs
set_input_delay {*}$apb -min 0 -add_delay $test_inputs

# Clock crossings
# The functional paths between clk and pclk stay in the netlist while
# shifting. They are bounded to one shift period, which leaves room for the
# 2 ns port delay, and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
