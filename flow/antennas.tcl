# Antenna protection: guard buffers, jumpers and diodes

# Put diodes on the nets over the antenna ratio, with the placed cells held
# The reset trees are dont_touch against repair, which also refuses a
# diode on them (ODB-0373), so they are freed for this step alone.
# The cells are locked while repair_antennas runs, since it legalizes on
# its own: in run P8 its second round moved all 100,529 cells, and the
# incremental reroute after it stopped on GRT-0232 (congestion too high).
# The caller legalizes the diodes (legalize_changes) and routes their nets.
proc place_diodes {iterations margin} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set locked [lock_unchanged [cell_places]]
  set fence [lift_channel_fence]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin $margin
  restore_channel_fence $fence
  unlock $locked
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# Read each input's gate area from the cell LEF and the SRAM's run-time LEF, as master/pin
proc gate_areas {} {
  set areas [dict create]
  foreach lef [list $::env(CELL_LEF) $::env(SRAM_LEF)] {
    set channel [open $lef]
    set macro ""
    set pin ""
    set read 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        if {![dict exists $areas $macro/$pin]} {
          dict set areas $macro/$pin $area
          incr read
        }
      }
    }
    close $channel
    if {$read == 0} {
      error "antennas: no gate area read from $lef"
    }
  }
  return $areas
}

# Read an antenna report's violating pins, with the worst ratio over its limit for each
# Returns a dict from pin (instance/terminal) to that factor. A report line
# that none of the patterns takes stops the step, so that a changed report
# format cannot pass as no violation.
proc antenna_pins {report} {
  set pins [dict create]
  set channel [open $report]
  set pin ""
  set ratio ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*$} $line] || [regexp {^Net: } $line] || [regexp {^\s*Layer: } $line]} {
      continue
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} {
      continue
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \([^)]*\)( \(VIOLATED\))?\s*$} $line -> required violated]} {
      if {$violated ne "" && $pin ne "" && $required > 0} {
        set factor [expr {$ratio / $required}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} {
          dict set pins $pin $factor
        }
      }
    } else {
      close $channel
      error "antennas: unread line in $report: $line"
    }
  }
  close $channel
  return $pins
}

# Put a receiving buffer beside each small gate that a long run breaks the antenna rule on
# A long run of met3 or met4 into a small gate needs more diode area than
# diode_2 cells give: in run P8d, single-sink nets of 300 to 1,000 um got
# up to 55 diodes each, 7,224 of its 8,152 on signal nets, and those still
# failed. A buffer with a larger gate beside the small one takes the run on
# its own input: 1,000 um of met4 (1,690 um2 of side area) into a 0.126 um2
# gate reads 13,400, into buf_8's 0.7425 um2 2,276 and into buf_16's
# 1.485 um2 1,138, which one to a few diodes mend (each diode_2 adds about
# 174 to the side-area limit of 400, 2,609 from the first). The pins come
# from the antenna checker's own report; a pin over its limit by less than
# min_factor is left to jumpers and diodes, and so are clock nets,
# dont_touch nets and, unless macros is given, SRAM pins. Violating pins of one net within 25 um share a
# buffer. The buffers are not dont_touch: in run R1 a dont_touch guard
# stopped the next stage's repair_design, which could not buffer the net
# into it (RSZ-3006), so a guard that a later repair sizes down or takes
# out is found by the next guard round or left to the diodes of the ECO.
# Returns the number of buffers.
proc guard_antennas {name min_factor {macros ""}} {
  global reports
  check_antennas -report_file $reports/6_1_${name}_check.rpt
  set pins [antenna_pins $reports/6_1_${name}_check.rpt]
  set areas [gate_areas]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {25 * $units}]

  # Group the violating pins by net
  set nets [dict create]
  set skipped 0
  dict for {pin factor} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antennas: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set master [$inst getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$factor < $min_factor || ([$master isBlock] && $macros eq "") || ![dict exists $areas $key]
        || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      incr skipped
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    dict lappend nets [$net getName] [list $iterm $x $y [dict get $areas $key] $factor]
  }

  # Cluster each net's pins and put one buffer at each cluster's centre
  set added 0
  set guards {}
  global_route -start_incremental
  set before [cell_places]
  dict for {net_name sinks} $nets {
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] first fx fy
      set cluster {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
          lappend cluster $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sx 0
      set sy 0
      set gate 0.0
      set worst 0.0
      set loads {}
      foreach sink $cluster {
        lassign $sink iterm x y area factor
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set gate [expr {$gate + $area}]
        set worst [expr {max($worst, $factor)}]
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set count [llength $cluster]
      # buf_8 unless the run would still read over 5 times a limit of 400 on its gate
      set cell sky130_fd_sc_hd__buf_8
      if {$worst * 400 * $gate / 0.7425 > 2000} {
        set cell sky130_fd_sc_hd__buf_16
      }
      incr added
      set guard antenna_guard_${name}_$added
      set result [insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads \
        -location [list [expr {double($sx) / $count / $units}] [expr {double($sy) / $count / $units}]] \
        -buffer_name $guard -net_name ${guard}_net]
      # insert_buffer gives the new instance, named from the base name
      if {[catch {sta::sta_to_db_inst $result} inst]} {
        set inst $result
      }
      if {[catch {[$inst getMaster] getName} master] || $master ne $cell} {
        error "antennas: insert_buffer gave no $cell for $guard ($result)"
      }
    }
  }
  legalize_changes $before
  global_connect
  global_route -end_incremental -congestion_report_file $reports/6_1_congestion_$name.rpt
  puts "antennas: $added guard buffers for [expr {[dict size $pins] - $skipped}] pins over [format %g $min_factor] times their limit; $skipped violating pins left to jumpers and diodes"
  return $added
}

# Lift long runs off the gates' own layers with the global router's jumpers
# A jumper moves the last stretch of a run into a gate up one layer, so
# that the lower layer's piece at the gate is short; it places no cell.
proc insert_jumpers {} {
  check_antennas
  set before [ant::antenna_violation_count]
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 1 -ratio_margin 30
  check_antennas
  puts "antennas: jumpers took the nets over the antenna ratio from $before to [ant::antenna_violation_count]"
}
