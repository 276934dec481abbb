# Last repair and diodes of csce on a fresh global route

set grt_stage grt_finish
set grt_input 6_1_2_grt.odb
set grt_congestion 6_1_3_congestion_fresh.rpt
set grt_report 6_1_3_before_repair
source flow/grt_open.tcl
source flow/held.tcl

# Repair slew and capacitance on every net, with a margin
# The repair of the stage before comes ahead of its timing repairs, guard
# buffers and jumpers, and run R7 left it with 143 slew misses at ss
# (core_free_reset_branch1_5/A worst, 1.24 ns against 0.75 ns), the reset
# tree roots among them since they are dont_touch. Sign-off read 357 on
# R7's detailed route. This repair frees the reset and scan trees for
# itself alone, and aims GRT_SLEW_MARGIN inside the limits for the
# detailed routes' longer wires.
set before [cell_places]
unset_case_analysis [get_ports {scan_en test_mode}]
set freed [free_held]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
hold_again $freed
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_repair repair_design_3 $before

# Guard the worst antenna runs with receiving buffers
# Five iterations of diodes at a 30% ratio margin put 6,570 diodes on 903
# nets in run R11, up to 55 on one SRAM input net and 16 or more on 154
# nets, and took setup at ss from the repairs' figure to -1.118 ns. A pin
# over twice its limit, SRAM inputs included, gets a guard buffer here
# instead, ahead of the timing repair that then times it. The guards follow
# the slew repair, whose legalization readies the detailed placer: a guard
# on a net of one load, placed before any legalization in the session,
# stopped OpenROAD with a floating point exception in pointOffMacro.
check_antennas
if {[ant::antenna_violation_count] > 0} {
  guard_antennas guards_3 2 macros
  estimate_parasitics -global_routing

  # Repair slew again on the guards' input nets
  # Each guard's input takes the long run that the guard is there for, and
  # the slew repair above came before the guards, so nothing repaired
  # those nets: R13's sign-off read its second worst slew at ss on a
  # guard's input (antenna_guard_guards_3_129101/A, 0.879 ns against 0.75).
  set before [cell_places]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set freed [free_held]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
  hold_again $freed
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  legalize_repair repair_design_guards $before
}

# Repair setup and hold on the routes of the new buffers
report_stage grt_finish 6_1_3_after_slew
set before [cell_places]
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
legalize_repair repair_timing_4 $before

# Put diodes on the nets still over the antenna ratio
# Run R7 left all of them to the routed design (564 nets here, 586 after
# its detailed route), and the repair of run R8's route then changed
# about 560 cells and routed 1,789 nets again in one round, 209 violations
# left after 14 passes. The diodes go last, since a repair after
# repair_antennas in one session stops on EST-0104 (runs V3b, V3c, P4b and
# R10's first try, with the estimate made afresh between them). In that
# try the 2,316 diodes moved no setup or hold figure.
# One iteration at a 10% ratio margin left run R10 with 104 nets over the
# ratio here and 203 on its detailed route, and the routed design's first
# round then put 953 diodes into full rows, whose route did not converge.
# A 30% margin leaves room for the detailed route's longer runs, and one
# iteration keeps the diodes off the nets that the guards above serve.
check_antennas
if {[ant::antenna_violation_count] > 0} {
  set before [cell_places]
  global_route -start_incremental
  place_diodes 1 30
  legalize_changes $before
  global_connect
  global_route -end_incremental -congestion_report_file $reports/6_1_3_congestion_diodes.rpt
  estimate_parasitics -global_routing
}

# Part abutted cells whose npc shapes break npc.1 or npc.2 (flow/npc.tcl)
# This follows the stage's last legalization, and the routing session parts
# the pairs that its own legalizations make.
source flow/npc.tcl
global_route -start_incremental
separate_npc_pairs $build/npc_pairs.txt
global_connect
global_route -end_incremental -congestion_report_file $reports/6_1_3_congestion_npc.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Report and save
check_antennas -report_file $reports/6_1_grt_antenna.rpt
report_stage grt_finish 6_1_grt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_1_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -digits 3 > $reports/6_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_limits.txt
write_db $build/6_1_grt.odb
puts "grt_finish: done"
