# Timing and electrical ECO of csce

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
source flow/corners.tcl
read_corners {ss ff tt}
read_db $build/6_2_route.odb
source flow/legalize.tcl
source flow/antennas.tcl
puts "eco: opened 6_2_route.odb"

# Name nets apart from cells before the first extraction, as the final stage does
# The tree stage names each tree net after the cell that drives it, and the
# timer then takes a SPEF node such as search_clk_leaf_224:139 for a pin
# of that cell. In runs R7f and R7h the ECO stage's extraction left such
# nodes unread (STA-1652, over 1,000 times: reset leaves and branches,
# scan enable branches, clock nodes and leaves), so the stage timed the
# tree nets without their wires and saw none of the reset branches that
# sign-off reads at up to 1.27 ns of slew.
source flow/names.tcl
rename_for_readers eco
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
source flow/route_layers.tcl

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
  puts "eco: [dict size $touched] nets to route again"
}

# Take the wires off every net whose stored wire has a point with an extension
# The router writes such points at pin access, and reads them back from
# the database as a non-orthogonal piece (DRT-1010). On run R7f's route,
# 3,349 nets have one, and every one of the 611 nets that the ECO's route
# attempts of runs R7f and R7g stopped on is among them (229, 179, 105,
# 51, 30 and 16 nets in R7f's six attempts). Their wires are taken off
# ahead of the route, so that one route takes them all.
proc unroute_extended_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr count
        break
      }
    }
    $decoder -delete
  }
  puts "eco: wires of $count nets with extended points taken off"
}

# Take the wires off every clock and reset tree net
# On an unfinished route the tree nets' wires are taken off ahead of the
# first attempt, since most of the nets that the router refused were
# theirs and each refusal costs an attempt.
proc unroute_trees {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [regexp {_(leaf|line|node|root|feed|branch|trunk)[0-9_]|_skew[0-9]|_gclk} [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "eco: wires of $count tree nets taken off"
}

# Legalize and route the changes since a record of cell places
proc route_changes {before} {
  global reports
  legalize_changes $before
  global_connect
  unroute_changes $before
  unroute_extended_wires
  if {$::unfinished} {
    unroute_trees
  }
  global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt
  route_stale_again
  check_antennas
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
        error "eco: the router named pin $name/$pin, which the database does not have"
      }
      dict set stale [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
  return $stale
}

proc route_stale_again {} {
  global reports
  set last 1000000000
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set failed [catch {
      tee -variable output [list detailed_route -output_drc $reports/6_3_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
    } message]
    if {!$failed} {
      return
    }
    set stale [stale_nets $output]
    if {[dict size $stale] == 0} {
      error "eco: detailed_route failed without a stale wire to take off: $message"
    }
    if {[dict size $stale] >= $last} {
      error "eco: detailed_route stopped on [dict size $stale] nets with stale wires, no fewer than the attempt before"
    }
    set last [dict size $stale]
    foreach name [dict keys $stale] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: the router named net $name, which the database does not have"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: route $attempt stopped on [dict size $stale] nets with stale wires, which are routed again"
  }
  error "eco: detailed_route still stopped on stale wires after eight attempts"
}

# Free the reset tree nets that break the slew limit, with their drivers, for repair
# The reset trees are dont_touch so that repair keeps their releases even,
# but a top net that spans the die breaks the slew limit at ss once routed:
# on run R7n's route the buf_16 at the root of core_free_reset drove six
# branch buffers far apart, at 1.27 ns on core_free_reset_branch1_5/A
# against 0.75 ns, and the root of cfg_domain_reset put 4 more branch
# inputs over. Repair may buffer those nets alone; the reset release check
# (scripts/reset_release.tcl) then holds the spread to its limit. The pins
# come from the timer's own list of violators, and a line of it that is
# not read stops the stage.
proc free_slow_reset_nets {} {
  set block [ord::get_db_block]
  tee -quiet -variable listing {report_check_types -max_slew -violators}
  set freed {}
  foreach line [split $listing "\n"] {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$|^Corner:|^Scene:} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      error "eco: unread line in the slew violators: $line"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: the timer named pin $pin, which the database does not have"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || ![regexp {_reset_|_rst_} [$net getName]]} {
      continue
    }
    if {[lsearch -exact $freed $net] < 0} {
      lappend freed $net
    }
  }
  foreach net $freed {
    $net setDoNotTouch 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 0
    }
  }
  puts "eco: [llength $freed] reset tree nets over the slew limit freed for repair: [join [lmap net $freed {$net getName}] {, }]"
  return $freed
}

# Hold the freed reset tree nets and their drivers again
proc hold_reset_nets {freed} {
  foreach net $freed {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 1
    }
  }
}

# Time the routed design on its own extraction
extract_corners $build/6_3_eco
set summary [timing_summary]
set channel [open $reports/6_3_eco_before_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
set failing [failing_endpoints $summary]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before [join $summary {, }]"
puts "eco: $failing failing endpoints and $electrical slew and capacitance misses"

# Read the detailed route's own count of violations
set channel [open $reports/6_2_route_summary.txt]
if {![regexp {drc_violations=([0-9]+)} [read $channel] -> routing]} {
  error "eco: no drc_violations line in 6_2_route_summary.txt"
}
close $channel
set ::unfinished [expr {$routing > 0}]

# Diodes and the repair on the extracted figures, then one route of the changes
# Diodes at global route cost the setup that repair had won (runs P8d and
# R1: -0.135 ns after setup repair, about -1.55 ns after the diodes), so
# they go in here, on the detailed routes, ahead of the repair on the
# extracted figures. Both are routed together: each detailed_route of
# the whole die starts with about 10 minutes of pin access on 14 threads
# (run R5), so a route for the diodes and another for the repair would
# double that.
check_antennas
set antennas [ant::antenna_violation_count]
if {$antennas > 0 || $failing > 0 || $electrical > 0} {
  set before [cell_places]
  global_route -start_incremental
  if {$antennas > 0} {
    puts "eco: diodes on $antennas nets over the antenna ratio"
    place_diodes 1 10
  }
  if {$failing > 0 || $electrical > 0} {
    # scan_en and test_mode are freed for repair_design as at global route
    unset_case_analysis [get_ports {scan_en test_mode}]
    set freed [free_slow_reset_nets]
    repair_design
    hold_reset_nets $freed
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.02
    set_case_analysis 0 [get_ports scan_en]
  }
  route_changes $before
  set routing [drt::detailed_route_num_drvs]

  # Protect the rerouted nets
  # The reroute of the changed nets can break the antenna rule again, so
  # one more round of diodes and route follows if it did.
  if {[ant::antenna_violation_count] > 0} {
    puts "eco: antenna round on [ant::antenna_violation_count] nets"
    set before [cell_places]
    global_route -start_incremental
    place_diodes 1 10
    route_changes $before
    set routing [drt::detailed_route_num_drvs]
  }

  # Time the repaired design on a fresh extraction
  extract_corners $build/6_3_eco
  set summary [timing_summary]
} else {
  puts "eco: no diode, timing or electrical repair needed"
}

# Report and save
check_antennas -report_file $reports/6_3_eco_antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_eco_limits.txt
set channel [open $reports/6_3_eco_summary.txt w]
puts $channel [join $summary "\n"]
puts $channel "slew_capacitance_misses=[expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
puts $channel "drc_violations=$routing"
puts $channel "antenna_violations=[ant::antenna_violation_count]"
close $channel
puts "eco: after [join $summary {, }]"
write_db $build/6_3_eco.odb
puts "eco: done"
