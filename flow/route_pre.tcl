# ==========================================================================
# route_pre.tcl
# Routing resource reserved ahead of global routing
# ==========================================================================

# With the platform's 0.25 on every layer, run 08 left 36,240 markers after
# the first detailed-routing pass, mostly end-of-line and short markers on
# M2 and M3, where the cell pins are reached. More of M2 and M3 is kept
# back here for pin access, and the placer does not see it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
