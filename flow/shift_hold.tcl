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

# Repair with a margin for the routed parasitics
# The margin covers part of the change from placement estimates to
# extraction: hold on core_clk at ff went from +0.063 ns after V2's tree
# to -0.236 ns in its final report. The global route stage repairs hold
# again, but in the functional mode only.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
fence_buffers
detailed_placement -max_displacement {600 600}
optimize_mirroring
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
