# Electrical repair of the test_mode net
# The flow holds test_mode at 0 by case analysis, as sign-off's functional
# mode does. The resizer treats a constant net as needing no repair, which
# left it unbuffered: 201 pins, among them every clock gate's test enable,
# at a 4 us slew. For repair_design alone the case analysis is lifted, and
# set again before any timing repair, since with test_mode free the timer
# would also time paths through the test-mode arms of the reset bypasses.
proc repair_design_with_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
