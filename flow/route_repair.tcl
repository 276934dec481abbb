# Guard buffers, repair and diodes of the routed design, in the routing session
# Sourced by flow/detail_route.tcl once the route has ended, with the
# corners read, the names made readable and the router's own copy of the
# routes in memory. Each round changes cells, routes their nets again with
# detailed_route in the same session, and reads the antenna checker.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/route_layers.tcl
source flow/held.tcl
source flow/npc.tcl

# Count the failing endpoints of a timing summary
proc failing_endpoints {summary} {
  set failing 0
  foreach entry $summary {
    if {[regexp {_failing_[^=]*=([0-9]+)} $entry -> count]} {
      incr failing $count
    }
  }
  return $failing
}

# Take the wires off every net of a cell that was added, resized or moved
proc unroute_changes {before} {
  set touched [dict create]
  set places [cell_places]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $places $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_repair: [dict size $touched] nets to route again"
}

# Legalize and route the changes since a record of cell places
# The global router's incremental run, opened by the caller, gives the
# changed nets their guides, and detailed_route in the routing session
# routes them on the router's own copy of the other routes.
proc route_changes {before name} {
  global reports build
  legalize_changes $before
  separate_npc_pairs $build/npc_pairs.txt
  check_placement -verbose
  global_connect
  unroute_changes $before
  global_route -end_incremental -congestion_report_file $reports/6_2_congestion_$name.rpt
  route_stale_again $name
  check_antennas
  puts "route_repair: $name: [drt::detailed_route_num_drvs] routing violations, [ant::antenna_violation_count] nets over the antenna ratio"
}

# Detailed route, taking the wires off untouched nets that the router refuses
# The router can refuse the old wires of nets that no change touched, and
# the cause was not found. In run R5e it stopped in its first pass on 234
# untouched nets (DRT-1010, a non-orthogonal wire), and 430 of the 514 that
# its attempts named were clock and reset tree nets. Routed again with no
# change at all, R5p's unfinished route stopped on one reset leaf pin
# without an access point in each attempt (DRT-1231). The named nets'
# wires are taken off and the route runs again while their count falls, at
# most eight times; each attempt repeats pin access.
proc stale_nets {output} {
  set block [ord::get_db_block]
  set stale [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {ERROR DRT-(1010|1231)\].*\mnet ([^ ,]+)} $line -> code name]} {
      dict set stale $name 1
    } elseif {[regexp {ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> name pin]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "route_repair: the router named pin $name/$pin, which the database does not have"
      }
      dict set stale [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
  return $stale
}

proc route_stale_again {name} {
  global reports
  set last 1000000000
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set failed [catch {
      tee -variable output [list detailed_route -output_drc $reports/6_2_${name}_drc.rpt \
        -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
    } message]
    if {!$failed} {
      return
    }
    set stale [stale_nets $output]
    if {[dict size $stale] == 0} {
      error "route_repair: detailed_route failed without a stale wire to take off: $message"
    }
    if {[dict size $stale] >= $last} {
      error "route_repair: detailed_route stopped on [dict size $stale] nets with stale wires, no fewer than the attempt before"
    }
    set last [dict size $stale]
    foreach name [dict keys $stale] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "route_repair: the router named net $name, which the database does not have"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route_repair: route $attempt stopped on [dict size $stale] nets with stale wires, which are routed again"
  }
  error "route_repair: detailed_route still stopped on stale wires after eight attempts"
}

# Repair in rounds, each timed on a fresh extraction and routed in the session
# Round 1 puts a receiving buffer beside each gate that a long run breaks
# the antenna rule on by over 5 times (guard_antennas in
# flow/antennas.tcl), SRAM inputs too: run R7s's route ran met3 into SRAM
# inputs up to 59.6 times over the limit of 400 on the 0.06 um2 gate area
# that the flow gives them, beyond what any number of diodes mends. The
# guarded nets' wires come off at once, so that the diodes, which every
# round puts on the nets still over the ratio, go only where a detailed
# route reads over it. Run R8 put them in a second round, after a first
# round's route of 1,789 nets that had not converged after 14 passes
# (about 1 h 50 min), and in this order one route serves both. Diodes at global
# route cost the setup that repair had won (runs P8d and R1: -0.135 ns
# after setup repair, about -1.55 ns after the diodes), so they go in
# here, on the detailed routes. Every round repairs slew, capacitance and
# timing on the extracted figures (new nets estimated until the next
# extraction), and each round's route can break the antenna rule on the
# nets that it routes again, so the rounds go on until the design is
# clean or ROUTE_REPAIR_ROUNDS have run (flow/config.mk). With none, the
# loop only extracts and reports the route.
set routing [drt::detailed_route_num_drvs]
for {set round 1} {1} {incr round} {
  extract_corners $build/6_2_route
  set summary [timing_summary]
  set channel [open $reports/6_2_route_round_$round.txt w]
  puts $channel [join $summary "\n"]
  close $channel
  set failing [failing_endpoints $summary]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  check_antennas
  set antennas [ant::antenna_violation_count]
  puts "route_repair: round $round: [join $summary {, }]"
  puts "route_repair: round $round: $failing failing endpoints, $electrical slew and capacitance misses,\
    $antennas nets over the antenna ratio, $routing routing violations"
  if {($failing == 0 && $electrical == 0 && $antennas == 0) || $round > $::env(ROUTE_REPAIR_ROUNDS)} {
    break
  }
  set before [cell_places]
  if {$round == 1 && $antennas > 0} {
    guard_antennas route_guards 5 macros
    unroute_changes $before
  }
  global_route -start_incremental
  if {$antennas > 0} {
    place_diodes 1 10
  }
  if {$failing > 0 || $electrical > 0} {
    # scan_en and test_mode are freed for repair_design as at global route
    unset_case_analysis [get_ports {scan_en test_mode}]
    set freed [free_held]
    repair_design -slew_margin 10 -cap_margin 10
    hold_again $freed
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.02
    set_case_analysis 0 [get_ports scan_en]
  }
  route_changes $before round_$round
  set routing [drt::detailed_route_num_drvs]
  # Each round's route is kept, so that a session stopped in a later round
  # leaves the last one that ended for the final stage
  write_db $build/6_2_route_round_$round.odb
}

# Report
check_antennas -report_file $reports/6_2_route_antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_route_limits.txt
set channel [open $reports/6_2_route_summary.txt w]
puts $channel [join $summary "\n"]
puts $channel "slew_capacitance_misses=$electrical"
puts $channel "drc_violations=$routing"
puts $channel "antenna_violations=$antennas"
close $channel
puts "route_repair: done after [expr {$round - 1}] rounds"
