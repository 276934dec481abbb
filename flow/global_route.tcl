# Global route, first repair and antenna guard buffers of csce

# Open the shift hold stage's database and route it
set grt_stage global_route
set grt_input 5_2_shift.odb
set grt_congestion 6_1_congestion.rpt
set grt_report 6_1_grt_before_repair
source flow/grt_open.tcl

# Repair slew, capacitance and fanout on the routed estimates
set before [cell_places]
repair_design
legalize_repair repair_design $before

# Repair setup, then hold with scan enable free so that shift paths get it
set before [cell_places]
repair_timing -setup -setup_margin 0.0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
legalize_repair repair_timing $before

# Protect long nets into gates with buffers and jumpers, not yet diodes
# Diodes at global route cost the setup that repair had won: in run P8d
# core_clk went from -0.135 ns after setup repair to -1.564 ns after 8,271
# diodes in five rounds, and in run R1, with the guard buffers below ahead
# of them, from -0.135 ns to -1.551 ns after about 7,500. The worst paths
# after them carried no diode; their nets had taken detours in the
# incremental reroutes. The diodes go in on the routed design instead, in
# the routing session (flow/route_repair.tcl), after its timing repair on the
# extracted parasitics. Long runs into small gates get a receiving buffer
# here, since no number of diodes mends them (guard_antennas in
# flow/antennas.tcl), and the router's jumpers lift the other long runs
# off the gates' own layers; neither moves a placed cell.
guard_antennas guards 5
insert_jumpers
check_antennas -report_file $reports/6_1_1_grt_antenna.rpt

# Report and save
estimate_parasitics -global_routing
report_stage global_route 6_1_1_grt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_1_1_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -digits 3 > $reports/6_1_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_1_grt_limits.txt
write_db $build/6_1_1_grt.odb
puts "global_route: done"
