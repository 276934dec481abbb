# Detailed route of csce, and its repair in the same session

set build $::env(BUILD_DIR)

# Route on ROUTE_THREADS threads (14 in the flow settings)
# Detailed routing is most of the run's time and the only stage that
# scales beyond the flow's 8 threads. The count is fixed so that the
# routes repeat.
set_thread_count $::env(ROUTE_THREADS)
source flow/corners.tcl
read_corners {ss ff tt}
read_db $build/6_1_grt.odb
source flow/legalize.tcl
source flow/antennas.tcl
puts "detail_route: opened 6_1_grt.odb"
set reports $build/reports
file mkdir $reports

# Name nets apart from cells before the route, for the extraction after it
# The tree stage names each tree net after the cell that drives it, and the
# timer then takes a SPEF node such as search_clk_leaf_224:139 for a pin
# of that cell. Extracted with those names, the repair of runs R7f and R7h
# left such nodes unread (STA-1652, over 1,000 times), timed the tree nets
# without their wires, and saw none of the reset branches that sign-off
# reads at up to 1.27 ns of slew. The names change ahead of the route,
# since the router keeps its own copy of the design for the second route.
source flow/names.tcl
rename_for_readers route

# Route on the global routes, up to pass DETAIL_ROUTE_ITERATIONS (from 0)
# The route of run U3b still had 6,677 violations after ten passes of
# 5 to 14 minutes each, so the pass count is bounded and the stage
# always ends with a database. What is left is reported, never hidden.
# Run R7f's route ended at 0 violations after pass 19, in 5,560 s on 11
# threads.
# The router also writes its violation report after each pass from the
# second (6_2_route_drc.rpt-N.rpt), so that a route stopped before its
# end still leaves the map of its last pass: R6's route, still in pass 14
# (573 violations after pass 13) when its session ended, left none.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
puts "detail_route: [drt::detailed_route_num_drvs] routing violations after the route"
check_antennas -report_file $reports/6_2_1_route_antenna.rpt
set channel [open $reports/6_2_1_route_summary.txt w]
puts $channel "drc_violations=[drt::detailed_route_num_drvs]"
puts $channel "antenna_violations=[ant::antenna_violation_count]"
close $channel

# Keep the route before its repair, for the record only
# A database read back from disk does not route again in this OpenROAD:
# the router reads the extended points that it wrote at pin access as
# non-orthogonal wires (DRT-1010), and in run R7h, with those nets'
# wires taken off, it still began with 809,913 violations, on nets that
# no change had touched. So the diodes and the repair follow here, in the
# routing session, where the router keeps its own copy of the routes.
write_db $build/6_2_1_route.odb

# Without repair rounds (ROUTE_REPAIR_ROUNDS = 0, flow/config.mk) the
# stage's database is this route, written before the extraction below
set rounds $::env(ROUTE_REPAIR_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 0 || $rounds > 4} {
  error "detail_route: ROUTE_REPAIR_ROUNDS is '$rounds', not 0 to 4"
}
if {$rounds == 0} {
  write_db $build/6_2_route.odb
}

# Extraction and report of the route, then up to ROUTE_REPAIR_ROUNDS rounds
# of diodes, slew and timing repair and the route of their changes
# The log names the version of the repair that ran by its checksum.
puts "detail_route: $rounds repair rounds from flow/route_repair.tcl, md5 [lindex [exec md5sum flow/route_repair.tcl] 0]"
source flow/route_repair.tcl
if {$rounds > 0} {
  write_db $build/6_2_route.odb
}
puts "detail_route: done"
