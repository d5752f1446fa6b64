# Routing resources
# The platform keeps a quarter of every layer in reserve. With that, edges on
# M4 and M6 along the west strip's east edge stay over, where the strip's
# wires meet the backs of queue macros 0 and 8. M4 to M7 keep 12%, at
# which route-a routed clean in detail. route-e needed 5%, because
# one stray clock flop put a wide leaf wire along a congested row, and then
# took seven detailed-routing passes to come down to 412 violations; with
# stray sinks moved (macro_clocks.tcl) grt-stray has no overflow at 12%
# (run records Floorplan rework and First routes).
#
# M2 and M3 carry the cells' pin access, and route-f's detailed route spent
# 2 h 18 min in its first three passes on 32,068 violations after the
# first, while M7 was 3% used. M2 keeps 45% and M3 35% since route-g: on
# route-g's tree database, a global route alone (one thread) then had no
# overflow after 9 extra passes (3 at 25%), with 22% less demand on M2 and
# 9% less on M3, moved to M4 to M7, for 2.8% more wire (run record
# route-g).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.12

# Setup margin of the repair after global routing
# Over route-b's 500 worst setup endpoints, all in the scoreboard, extraction
# came out 79 ps slower than this stage's estimate on average and 96 ps at
# the 90th percentile, from coupling in the dense slot logic
# (runs/timing-gap.rst). The repair after the tree runs without margin.
set ::env(SETUP_SLACK_MARGIN) 100
