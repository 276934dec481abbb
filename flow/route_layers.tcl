# Routing layers and their global routing capacity

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Leave a share of the lower layers' tracks to detailed routing
# At 0.45, 0.35, 0.10 and 0.10 the route of run I2's tree ended with
# 50,527 overflow. At 0.25 and 0.15 on met1 and met2 the routes of runs
# R1 and U1 ended without overflow, but with 1.7 m of met1, which detailed
# routing left with 49,337 violations after three passes (29,512 met1
# shorts) and antenna repair with 1,400 violations. Probes of placement
# U3 gave 5 overflow at 0.25 and 0.15, 37 at 0.40 and 0.25 and 230 at 0.45
# and 0.30. Its full route at 0.40 and 0.25 ended with 112, on met3 and
# met4 (run U5), so met2 keeps its share.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
