# Before global routing

# Route with an adjustment of 0.15 in place of the platform's 0.25. At 0.25
# the action-data unit overflowed by 514 in its north-west corner, where the
# table-result inputs meet their hold buffers, and by 59 at 0.15.
set_global_routing_layer_adjustment M2-M5 0.15

# Let the detailed router take what overflow is left. Stop the run instead
# when the global route reports more than a few hundred.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"
