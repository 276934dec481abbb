# Corners and wire settings of the stages from the tree on

source flow/layer_rc.tcl

# Define the corners and read their views
# Corners must be defined before any Liberty is read, so these stages read
# their own views rather than those of flow/common.tcl.
proc read_corners {corners} {
  set libraries [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB) tt $::env(TYPICAL_LIB)]
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $libraries $corner]
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# Wire parasitics, cells kept out and routing layers before global routing
# Clock wires run on met3 across and met4 up and down, as routed, rather
# than on met3 alone as the platform's setting has it.
proc set_tree_wires {} {
  set_layer_parasitics $::flow_corners
  foreach corner $::flow_corners {
    set_wire_rc -clock -layers {met3 met4} -corner $corner
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
}
