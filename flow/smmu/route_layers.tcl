# The top routes signals on Metal2 to Metal5, with its own grid above.
# Horizontal tracks are kept nearly whole, because the wires of each channel
# run east to its mouth and the translated buses cross the macro field on
# Metal3 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(SMMU_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(SMMU_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(SMMU_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(SMMU_ADJUST_METAL5)
