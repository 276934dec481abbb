# Separate abutted cells whose nitride poly cuts break npc.1 or npc.2
# Where two abutted cells end their npc shapes at the shared edge at
# different heights, the merged shape can hold a notch or gap under 0.27 um
# (run R12's sign-off: o21ai_0 abutting and2_0, one npc.2 marker). The
# legalizer does not know the rule. flow/npc_pairs.py writes the table of
# failing side profiles from the kit's cell GDS, and this moves one cell of
# each failing pair by a site into a free site beside it. The caller keeps
# a global route open incrementally, so that the moved cells' nets are
# routed again.

# Read the table: side profiles by master and orientation, and failing pairs
proc read_npc_table {path} {
  if {![file exists $path]} {
    error "npc: no table $path (flow/npc_pairs.py writes it)"
  }
  set channel [open $path]
  set ::npc_side [dict create]
  set ::npc_bad [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[lindex $line 0] eq "pair"} {
      dict set ::npc_bad "[lindex $line 1] [lindex $line 2]" 1
    } elseif {[lindex $line 0] in {L R} && [llength $line] == 4} {
      lassign $line side master orient profile
      dict set ::npc_side "$side $master $orient" $profile
    } else {
      close $channel
      error "npc: unread line in $path: $line"
    }
  }
  close $channel
  if {[dict size $::npc_side] == 0} {
    error "npc: no side profiles in $path"
  }
}

# Tell whether a cell abutting another on its right makes a failing pair
proc npc_fails {left right} {
  set key_r "R [[$left getMaster] getName] [$left getOrient]"
  set key_l "L [[$right getMaster] getName] [$right getOrient]"
  if {![dict exists $::npc_side $key_r] || ![dict exists $::npc_side $key_l]} {
    return 0
  }
  return [dict exists $::npc_bad "[dict get $::npc_side $key_r] [dict get $::npc_side $key_l]"]
}

# Standard cells of each row, sorted by x, with the row's extent
proc npc_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend cells $y [list $x [expr {$x + [$master getWidth]}] $inst]
  }
  set result {}
  dict for {y spans} $rows {
    if {![dict exists $cells $y]} {
      continue
    }
    lappend result [list $y $spans [lsort -integer -index 0 [dict get $cells $y]]]
  }
  return $result
}

# Is [x1, x2) free in a row: inside one of its spans and clear of the other cells
proc npc_free {spans cells x1 x2 self} {
  set inside 0
  foreach span $spans {
    lassign $span left right
    if {$x1 >= $left && $x2 <= $right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach cell $cells {
    lassign $cell a b inst
    if {$inst ne $self && $a < $x2 && $b > $x1} {
      return 0
    }
  }
  return 1
}

# Tell whether a cell's new neighbours on each side, if abutting, make no failing pair
# Each neighbour is an empty string or a list {x1 x2 inst}, and the cell
# would span [x1, x2).
proc npc_clear {before x1 x2 inst after} {
  if {$before ne "" && [lindex $before 1] == $x1 && [npc_fails [lindex $before 2] $inst]} {
    return 0
  }
  if {$after ne "" && [lindex $after 0] == $x2 && [npc_fails $inst [lindex $after 2]]} {
    return 0
  }
  return 1
}

# Find the failing pairs, and with "move" part each one by a site
# A pair is parted by moving its right cell one site right or its left cell
# one site left, into a free site, where the move makes no new failing pair
# and the cell is not fixed. In a packed row, where neither has a free site
# beside it, one cell of the pair changes places with its other neighbour
# (the right cell with the cell on its right, or the left cell with the
# cell on its left), where neither is fixed and no new abutment fails. Run
# R14's grt_finish left one pair in a packed row of the north band, which
# neither one-site move could part. Pairs that cannot be parted are listed.
proc separate_npc_pairs {table {mode move}} {
  read_npc_table $table
  set found 0
  set moved 0
  set left_over {}
  foreach entry [npc_rows] {
    lassign $entry y spans cells
    set count [llength $cells]
    for {set i 0} {$i + 1 < $count} {incr i} {
      lassign [lindex $cells $i] a1 a2 left
      lassign [lindex $cells [expr {$i + 1}]] b1 b2 right
      if {$a2 != $b1 || ![npc_fails $left $right]} {
        continue
      }
      incr found
      if {$mode ne "move"} {
        lappend left_over "[$left getName] ([[$left getMaster] getName]) | [$right getName] ([[$right getMaster] getName]) at [expr {$b1 / 1000.0}] [expr {$y / 1000.0}]"
        continue
      }
      set site [lindex $spans 0 2]
      set done 0
      # Right cell one site right
      if {![$right isFixed] && [npc_free $spans $cells [expr {$b1 + $site}] [expr {$b2 + $site}] $right]} {
        set next [expr {$i + 2 < $count ? [lindex $cells [expr {$i + 2}] 2] : ""}]
        if {$next eq "" || [lindex $cells [expr {$i + 2}] 0] != $b2 + $site || ![npc_fails $right $next]} {
          $right setLocation [expr {$b1 + $site}] $y
          lset cells [expr {$i + 1}] [list [expr {$b1 + $site}] [expr {$b2 + $site}] $right]
          set done 1
        }
      }
      # Left cell one site left
      if {!$done && ![$left isFixed] && [npc_free $spans $cells [expr {$a1 - $site}] [expr {$a2 - $site}] $left]} {
        set before [expr {$i > 0 ? [lindex $cells [expr {$i - 1}] 2] : ""}]
        if {$before eq "" || [lindex $cells [expr {$i - 1}] 1] != $a1 - $site || ![npc_fails $before $left]} {
          $left setLocation [expr {$a1 - $site}] $y
          lset cells $i [list [expr {$a1 - $site}] [expr {$a2 - $site}] $left]
          set done 1
        }
      }
      # Right cell and the cell on its right change places
      if {!$done && $i + 2 < $count} {
        lassign [lindex $cells [expr {$i + 2}]] c1 c2 other
        set after [expr {$i + 3 < $count ? [lindex $cells [expr {$i + 3}]] : ""}]
        set right_at [expr {$b1 + $c2 - $c1}]
        if {$c1 == $b2 && ![$right isFixed] && ![$other isFixed]
            && [npc_clear [lindex $cells $i] $b1 $right_at $other ""]
            && [npc_clear [list $b1 $right_at $other] $right_at $c2 $right $after]} {
          $other setLocation $b1 $y
          $right setLocation $right_at $y
          lset cells [expr {$i + 1}] [list $b1 $right_at $other]
          lset cells [expr {$i + 2}] [list $right_at $c2 $right]
          set done 1
        }
      }
      # Left cell and the cell on its left change places
      if {!$done && $i > 0} {
        lassign [lindex $cells [expr {$i - 1}]] p1 p2 other
        set before [expr {$i > 1 ? [lindex $cells [expr {$i - 2}]] : ""}]
        set other_at [expr {$p1 + $a2 - $a1}]
        if {$p2 == $a1 && ![$left isFixed] && ![$other isFixed]
            && [npc_clear $before $p1 $other_at $left ""]
            && [npc_clear [list $p1 $other_at $left] $other_at $a2 $other [lindex $cells [expr {$i + 1}]]]} {
          $left setLocation $p1 $y
          $other setLocation $other_at $y
          lset cells [expr {$i - 1}] [list $p1 $other_at $left]
          lset cells $i [list $other_at $a2 $other]
          set done 1
        }
      }
      if {$done} {
        incr moved
      } else {
        lappend left_over "[$left getName] ([[$left getMaster] getName]) | [$right getName] ([[$right getMaster] getName]) at [expr {$b1 / 1000.0}] [expr {$y / 1000.0}]"
      }
    }
  }
  puts "npc: $found abutted pairs fail npc, $moved parted, [llength $left_over] left"
  foreach pair $left_over {
    puts "npc: left: $pair"
  }
  return [llength $left_over]
}
