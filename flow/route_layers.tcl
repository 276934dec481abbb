# Routing layers and their global routing capacity

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Leave a share of the lower layers' tracks to detailed routing
# At 0.45, 0.35, 0.10 and 0.10 the route of run I2's tree ended with
# 50,527 overflow. At 0.25 and 0.15 on met1 and met2 the routes of runs
# R1, U1 and U3b ended without overflow, but with 1.6 m of met1, which
# detailed routing of U3b took from 80,293 violations to 6,677 in ten
# passes, most of them met1 and met2 shorts. Probes of placement U3 gave
# 5 overflow at 0.25 and 0.15, 37 at 0.40 and 0.25 and 230 at 0.45 and
# 0.30; the full route at 0.40 and 0.25 ended with 112, on met3 and met4
# (run U5). At 0.35 and 0.15 the route of U6 had no overflow, but its
# stage stopped on EST-0104 with diodes after repair, and took 87 minutes
# with diodes ahead of repair (run U7), so these stay.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
