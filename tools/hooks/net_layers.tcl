# ===========================================================================
# net_layers.tcl  Layer ranges of single nets for the router
# ===========================================================================

# laypnr keeps a layer range on each net through repair and routing.

proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc free_net_layers {nets} {
  set_net_routing -reset $nets
}
