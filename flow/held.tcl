# Freeing and holding again of the dont_touch nets and cells around repair_design
# Sourced by flow/grt_finish.tcl and flow/route_repair.tcl.

# Free every dont_touch net and cell for repair_design, and hold them again after it
# The reset trees are dont_touch so that repair keeps their releases even,
# but a top net that spans the die breaks the slew limit at ss once routed:
# on run R7n's route the buf_16 at the root of core_free_reset drove six
# branch buffers far apart, at 1.27 ns on core_free_reset_branch1_5/A
# against 0.75 ns, and the root of cfg_domain_reset put 4 more branch
# inputs over. repair_design stops the session on a net that it would
# repair with a dont_touch cell on it (RSZ-3006), and the nets that it
# made on a freed root in one round meet the held branch buffers in the
# next (net9293 into cfg_domain_reset_branch2_2 in a dry run of these
# rounds on R7f's route), so all marks come off for repair_design alone.
# repair_timing runs with them held, and the reset release check
# (scripts/reset_release.tcl) holds the trees' spread to its limit.
proc free_held {} {
  set nets {}
  set cells {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend cells [$inst getName]
    }
  }
  puts "held: [llength $nets] dont_touch nets and [llength $cells] cells freed for repair_design"
  return [list $nets $cells]
}

# The objects are found again by name, in case repair took one out
proc hold_again {freed} {
  set block [ord::get_db_block]
  lassign $freed nets cells
  set held 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "held: $held of [expr {[llength $nets] + [llength $cells]}] freed nets and cells held again"
}
