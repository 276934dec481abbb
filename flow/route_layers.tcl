# Routing layers and their global routing capacity

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Leave a share of the lower layers' tracks to detailed routing
# At 0.45, 0.35, 0.10 and 0.10 the route of run I2's tree ended with
# 50,527 overflow. On run M2's tree 0.30, 0.20, 0.05 and 0.05 ended with
# 8,210, and these with 231.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
