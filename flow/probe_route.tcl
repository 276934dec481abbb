# Global route probe of a placed database
# Routes the placed design with the stage's layer settings and a few
# congestion iterations, to judge a floorplan or placement change before
# the clock trees are built. It writes the congestion report and never a
# database. PROBE_DB names the database, PROBE_ITERATIONS the iterations.

source flow/common.tcl
read_db $::env(PROBE_DB)
puts "probe_route: opened $::env(PROBE_DB)"
set block [ord::get_db_block]

# Leave the clock nets to the tree stage
# Before the trees are built each clock is one net to thousands of pins,
# which no routing of the finished design carries.
set clock_nets 0
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $net setSpecial
      incr clock_nets
      break
    }
  }
}
puts "probe_route: $clock_nets clock nets left out"
set reports $build/reports
file mkdir $reports
source flow/route_layers.tcl
global_route -congestion_iterations $::env(PROBE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/probe_congestion.rpt -verbose
puts "probe_route: done"
