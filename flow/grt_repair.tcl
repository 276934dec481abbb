# Repair of csce on a fresh global route

# The first stage's repairs and guard buffers are routed incrementally, and
# incremental routes read worse than a fresh route of the same database:
# in run Q3 a fresh route of P8d's database read -1.004 ns against the
# -1.564 ns of its incremental routes. This stage opens the database in a
# new session, routes it again and repairs on the estimate from that route.
# A repair after repair_antennas in the same session stopped on EST-0104
# (inconsistent parasitics state) in runs V3b, V3c and P4b, which a new
# session also avoids.

set grt_stage grt_repair
set grt_input 6_1_1_grt.odb
set grt_congestion 6_1_congestion_fresh.rpt
set grt_report 6_1_2_before_repair
source flow/grt_open.tcl

# Repair slew, capacitance and fanout
# scan_en and test_mode are freed as at placement, since repair_design
# skips a constant net: in run P8d their nets, with diodes on them, read
# slews up to 5.24 ns at the clock multiplexers' selects.
set before [cell_places]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_repair repair_design_2 $before

# Repair setup with a margin, then hold with scan enable free so that shift paths get it
# The legalization and incremental reroute after a repair cost the worst
# endpoint 0.33 ns in run R3 (-0.004 to -0.335 ns) and 0.54 ns in run R4
# (-0.017 to -0.557 ns), and a fresh route of R4's cells read -0.315 ns:
# the estimate moves by that much between routes of the same cells. The
# repairs here aim SETUP_REPAIR_MARGIN above zero so that the endpoints
# stay within the gate for detailed routing after the reroute.
set before [cell_places]
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
legalize_repair repair_timing_2 $before

# Repair setup once more on the routes of the changes
# In run R3 the setup repair above ended at -0.004 ns on core_clk at ss,
# and the legalization and incremental reroute of its cells and of the
# hold buffers took it to -0.335 ns. A second pass changes far fewer
# cells, so its own reroute costs less.
report_stage grt_repair 6_1_2_rerouted
set before [cell_places]
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100
legalize_repair repair_timing_3 $before

# One more round of guard buffers and jumpers for the nets that the repair rerouted
report_stage grt_repair 6_1_2_after_repair
check_antennas
if {[ant::antenna_violation_count] > 0} {
  guard_antennas guards_2 5
  insert_jumpers
  estimate_parasitics -global_routing
}

# Report and save
check_antennas -report_file $reports/6_1_2_grt_antenna.rpt
report_stage grt_repair 6_1_2_grt
write_db $build/6_1_2_grt.odb
puts "grt_repair: done"
