# ============================================================================
# global_route.tcl : layer capacities for the global router
# ============================================================================

# M2 carries the rails and the cells' pin access, and the first detailed
# routing pass of flow run p7 left 52,130 violations, mostly on M2. With M2
# derated to 0.6, global routing moved 40% of its M2 demand to M4 with no
# overflow. The placer never sees this setting.
set_global_routing_layer_adjustment M2 0.6
