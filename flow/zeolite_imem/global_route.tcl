# Before global routing

# Keep the platform's adjustment where cells and pins are, and take less
# from M6 and M7, which carry no pins and are the only layers over the
# partitions. At 0.25 on every layer, the bypass bus and the broadcast had
# too few M6 tracks over the slices, and the route did not converge.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
