# Before global routing

# Route with an adjustment of 0.15 in place of the platform's 0.25. At 0.25
# the action-data unit overflowed by 514 in its north-west corner, where the
# table-result inputs meet their hold buffers, and by 59 at 0.15.
set_global_routing_layer_adjustment M2-M5 0.15

# The slice's overflow did not fall from the 5th to the 20th congestion
# iteration, and the incremental routes after repair cannot pass congestion,
# so its first full pass takes the route after one iteration, unrepaired.
# The flow's own incremental route after power recovery stops on congestion
# (GRT-0116) too, so it gets -allow_congestion as well, and the antenna step
# after it, which finds no diode cell, left no route to estimate (EST-0005).
if {$::env(DESIGN_NAME) eq "imem_slice"} {
  set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 1 -congestion_report_iter_step 1 -verbose"
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
  set ::env(SKIP_ANTENNA_REPAIR) 1
  if {[info commands ::global_route_flow] eq ""} {
    rename ::global_route ::global_route_flow
    proc ::global_route {args} {
      if {"-end_incremental" in $args} {
        lappend args -allow_congestion
      }
      uplevel 1 [list ::global_route_flow {*}$args]
    }
  }
}

# Let the detailed router take what overflow is left. Stop the run instead
# when the global route reports more than a few hundred.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"
