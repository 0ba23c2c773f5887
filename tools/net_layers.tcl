# layers for single nets, which the router's estimates, repairs and global
# and detailed routing keep to; nets behind new buffers take them over
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The router routes again every net that misses the layers asked for it, so a
# metal-only change drops what was asked of the nets that it leaves alone.
proc drop_net_layers {nets} {
    set_net_routing -reset $nets
}
