# Location-sorted buffer trees for large nets

# Find signal nets with more loads than a limit, clock nets aside
proc large_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr loads
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock && $loads > $limit} {
      lappend found $net
    }
  }
  return $found
}

# Order points in bands of a given height, snaking across each band
proc snake_order {points band} {
  set sorted [lsort -real -index 2 $points]
  set ordered {}
  set row {}
  set bottom [lindex $sorted 0 2]
  set forward 1
  foreach point $sorted {
    if {[lindex $point 2] >= $bottom + $band} {
      lappend ordered {*}[lsort -real -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $row]
      set forward [expr {!$forward}]
      set bottom [lindex $point 2]
      set row {}
    }
    lappend row $point
  }
  lappend ordered {*}[lsort -real -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $row]
  return $ordered
}

# Split the loads of a net into groups of neighbours, each behind a
# buffer placed at its centre, level by level until the driver sees no
# more than the given fanout
proc buffer_by_location {net fanout buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }
  set level 0
  set added 0
  while {[llength $points] > $fanout} {
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0])) * max(1.0, ([lindex $ys end] - [lindex $ys 0]))}]
    set band [expr {sqrt($area * $fanout / [llength $points])}]
    set ordered [snake_order $points $band]
    set points {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set name "[string map {[ _ ] _ . _} [$net getName]]_tree${level}_[expr {$start / $fanout}]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      set x 0.0
      set y 0.0
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      set input [$buffer findITerm A]
      $input connect $net
      lappend points [list $input $x $y]
      incr added
    }
    incr level
  }
  puts "fanout: [$net getName] split over $level levels with $added buffers"
  return $added
}

# Move each register whose name matches a pattern to the centre of the
# loads of its outputs, for the detailed placer to legalize
proc pull_to_loads {pattern} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set x 0.0
    set y 0.0
    set loads 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    error "fanout: no placed register matches $pattern"
  }
  puts "fanout: $moved registers of $pattern moved to their loads"
  return $moved
}
