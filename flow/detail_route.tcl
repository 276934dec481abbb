# Detailed route of csce

set build $::env(BUILD_DIR)

# Route on ROUTE_THREADS threads (14 in the flow settings)
# Detailed routing is most of the run's time and the only stage that
# scales beyond the flow's 8 threads. The count is fixed so that the
# routes repeat.
set_thread_count $::env(ROUTE_THREADS)
read_db $build/6_1_grt.odb
source flow/legalize.tcl
puts "detail_route: opened 6_1_grt.odb"
set reports $build/reports
file mkdir $reports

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

# Report the antennas that the router's detours made
# Diodes go in at the ECO stage (flow/eco.tcl), with every placed cell
# held. A round of antenna repair after the route that let cells move
# sent the next detailed_route back over the whole design: in run V1 its
# first pass climbed from 37,165 to over 61,000 violations with 436 um of
# cell displacement in all, so the passes spent before it were lost.
check_antennas -report_file $reports/6_2_route_antenna.rpt

# Report and save
set channel [open $reports/6_2_route_summary.txt w]
puts $channel "drc_violations=[drt::detailed_route_num_drvs]"
puts $channel "antenna_violations=[ant::antenna_violation_count]"
close $channel
puts "detail_route: [drt::detailed_route_num_drvs] routing violations, [ant::antenna_violation_count] antenna violations"
write_db $build/6_2_route.odb
puts "detail_route: done"
