# Before global routing

# Keep the platform's adjustment where cells and pins are, and take less
# from M6 and M7, which carry no pins and are the only layers over the
# partitions. At 0.25 on every layer, the bypass bus and the broadcast had
# too few M6 tracks over the slices, and the route did not converge.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Route the clock nets at default width and spacing. Left with overflow
# after its rounds, the router drops one net's rule and starts all its
# rounds again, net by net (GRT-0273), as it did on the slice (runs/r13).
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "global route: clock rule dropped from $dropped nets"

# Keep what overflow is left through the incremental routes too, so that
# the detailed router gets every net's guides, and route their nets by
# resistance as the main route does
if {[info commands ::global_route_flow] eq ""} {
  rename ::global_route ::global_route_flow
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
      if {"-resistance_aware" in $::env(GLOBAL_ROUTE_ARGS) && "-resistance_aware" ni $args} {
        lappend args -resistance_aware
      }
    }
    uplevel 1 [list ::global_route_flow {*}$args]
  }
}

# The antenna step after the route finds no diode cell in the kit and
# leaves no route to estimate (EST-0005), as on the slice, so the top skips
# it too. The kit has no antenna rules.
set ::env(SKIP_ANTENNA_REPAIR) 1
