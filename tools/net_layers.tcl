# layers for single nets, which the router's estimates, repairs and global
# and detailed routing keep to; nets behind new buffers take them over
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
