# Opening of the global route stages of csce
# Sourced at top level by flow/global_route.tcl, flow/grt_repair.tcl and
# flow/grt_finish.tcl, which set grt_stage (the stage's log prefix),
# grt_input (the database it opens in BUILD_DIR), grt_congestion (its
# congestion report) and grt_report (the report_stage name of its fresh
# route). It reads the corners, the database and the constraints, routes
# the database afresh and estimates the parasitics on that route.

# The typical corner joins for hold: the SRAMs have a typical view only,
# and V2's sign-off run read its worst hold at their address pins at
# tt_025C_1v80 (-0.162 ns, 26 endpoints), not at ff.
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/corners.tcl
read_corners {ss ff tt}
read_db $build/$grt_input
source flow/legalize.tcl
source flow/antennas.tcl
puts "$grt_stage: opened $grt_input"
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_layer_parasitics {ss ff tt}
set_dont_use $::env(DONT_USE_CELLS)
set reports $build/reports
file mkdir $reports

# Route afresh on the flow's layers and capacities
source flow/route_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/$grt_congestion -verbose
estimate_parasitics -global_routing
report_stage $grt_stage $grt_report
