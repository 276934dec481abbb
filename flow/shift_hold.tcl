# Hold repair of csce in scan shift mode

# In shift mode scan_clk drives all three trees, so the paths from cfg to
# core registers, which are crossings in the functional mode, have a hold
# check. The tree stage repairs hold with the functional constraints only,
# and V2's sign-off run read hold misses on them down to -0.592 ns at
# ss_100C_1v60 and -0.337 ns at ff_n40C_1v95. One session cannot hold both modes' constraints
# (the port budgets of the second SDC stop on the first's reference
# pins), so this stage reads the shift constraints alone.

# The typical corner joins for hold: the SRAMs have a typical view only,
# and V2's sign-off run read its worst hold at their address pins at
# tt_025C_1v80 (-0.162 ns, 26 endpoints), not at ff.
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/corners.tcl
read_corners {ss ff tt}
read_db $build/5_cts.odb
source flow/legalize.tcl
puts "shift_hold: opened 5_cts.odb"
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_tree_wires
set reports $build/reports
file mkdir $reports

# Worst hold and setup in shift mode by corner
proc shift_summary {} {
  set summary {}
  foreach corner {ss ff tt} {
    foreach {delay kind} {max setup min hold} {
      # One path for each group: the worst of them is the mode's
      set slack none
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.3f $slack]
      }
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
      lappend summary "${kind}_wns_shift_$corner=$slack" "${kind}_failing_shift_$corner=$failing"
    }
  }
  return $summary
}

estimate_parasitics -placement
set before [shift_summary]
puts "shift_hold: before [join $before {, }]"

# Name the clock tree that reaches a register's clock pin
# The walk goes up from the pin through gates and buffers (CLK, then A,
# A0, A1) to the first cell that the tree stage named after its root.
proc clock_tree_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(core|cfg|smp|est)_clk} [$driver getName] -> tree]} {
      return $tree
    }
    set iterm NULL
    foreach pin {CLK A A0 A1} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        break
      }
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Repair with a margin for the routed parasitics, by clock tree
# The margin covers the change from placement estimates to extraction.
# Measured on run R5p (sign-off's SPEF against placement estimates of the
# same cells), the endpoints of the cfg_clk tree lost up to 0.275 ns at
# ff and 0.368 ns at tt, and those of the other trees up to 0.27 ns, but
# 0.04 to 0.18 ns at the first percentile. One margin of 0.3 ns on all of
# them put 23,851 endpoints under it and 14,933 hold buffers into the
# bands (149,000 um2, 11% of the cells' area), where detailed routing then
# failed to converge. The cfg_clk tree keeps SHIFT_HOLD_MARGIN_CFG and the
# others take SHIFT_HOLD_MARGIN (770 endpoints under 0.15 ns). The
# margins go in as hold uncertainty on the registers' clock pins, on top
# of the clock's own, and come out again after the repair. The global
# route stage repairs hold again, but in the functional mode only.
# A pin's uncertainty replaces the clock's, so the clock's is read from
# the shift constraints and added
set clock_uncertainty ""
set channel [open $::env(SHIFT_SDC)]
foreach line [split [read $channel] "\n"] {
  regexp {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks scan_clk\]} $line -> clock_uncertainty
}
close $channel
if {$clock_uncertainty eq ""} {
  error "shift_hold: no hold uncertainty of scan_clk in $::env(SHIFT_SDC)"
}
set margined [dict create cfg {} other {}]
set untraced 0
foreach pin [all_registers -clock_pins] {
  set tree [clock_tree_of [sta::sta_to_db_pin $pin]]
  if {$tree eq ""} {
    incr untraced
  }
  dict lappend margined [expr {$tree eq "cfg" ? "cfg" : "other"}] $pin
}
puts "shift_hold: [llength [dict get $margined cfg]] registers on the cfg_clk tree,\
  [llength [dict get $margined other]] on the others, $untraced untraced (given the others' margin)"
if {[llength [dict get $margined cfg]] == 0 || [llength [dict get $margined other]] == 0} {
  error "shift_hold: a clock tree has no registers"
}
foreach {group margin} [list cfg $::env(SHIFT_HOLD_MARGIN_CFG) other $::env(SHIFT_HOLD_MARGIN)] {
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $margin}] [dict get $margined $group]
}
repair_timing -hold -hold_margin 0.0
foreach group {cfg other} {
  unset_clock_uncertainty -hold [dict get $margined $group]
}
fence_buffers
detailed_placement -max_displacement {600 600}
mirror_cells 5_2_shift
check_placement -verbose
global_connect

estimate_parasitics -placement
set after [shift_summary]
puts "shift_hold: after [join $after {, }]"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -digits 3 \
  > $reports/5_2_shift_hold.txt
set channel [open $reports/5_2_shift_summary.txt w]
puts $channel "# Shift mode slack at placement estimates, before and after hold repair"
puts $channel "before: [join $before { }]"
puts $channel "after: [join $after { }]"
close $channel

write_db $build/5_2_shift.odb
puts "shift_hold: done"
