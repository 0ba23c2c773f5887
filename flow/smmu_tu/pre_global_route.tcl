# Cells are spread for routing first, because the global route crowded Metal1
# and Metal3 where the link nets run west from the south edge.
improve_placement

# Signals stay on Metal1 to Metal4 under the Metal5 grid. Metal3 is the only
# open horizontal layer, so it keeps nearly all of its tracks, while Metal2
# gives up half of its own to the vertical Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 $::env(TU_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(TU_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TU_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TU_ADJUST_METAL4)

# The repair on global routes mends hold with buffers too, because the kit
# update bans the delay cells.
set_dont_use $::env(TU_DELAY_CELLS)
