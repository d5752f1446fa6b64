# Routing resources
# The platform keeps a quarter of every layer in reserve. With that, a few
# edges on M4 and M6 near the south end of the west strip stayed over, and
# the incremental route after repair stopped on them. The upper layers keep
# 12% instead, as the router suggests (GRT-0704).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.12
