# Routing layers for the global and the detailed router

# With M7 as the top routing layer, the global router takes M7 over a lane as
# blocked, since the lane obstructs M6 below it and no layer above it is in
# range. Every wire that must cross a lane then runs round it through the
# channels (trial 6a: 418 port nets in overflow, -697 ps after global route).
# M8 is put in range with no capacity, which leaves M7 over the lanes open and
# keeps every signal wire at or below M7.
proc routing_layers_global {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  set_global_routing_layer_adjustment M8 1.0
}

# The detailed router stops at M7.
proc routing_layers_detailed {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
