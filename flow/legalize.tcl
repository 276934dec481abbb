# Cell moves ahead of legalization

# Add the buffers, ties and diodes in the row channels that serve est_store or an SRAM to its group
# Tree and repair buffers join no group, so the legalizer would otherwise
# push the buffer of a capture register out of the channel, up to several
# hundred um away. Every other cell over a macro or in a row channel moves
# to the nearest place with free rows: an upright channel or a band.
proc fence_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup est_store]
  if {$group eq "NULL"} {
    error "fence: the database has no est_store group"
  }
  set channels [lmap box [[$group getRegion] getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  # Find the macros with their halos
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set closed [concat $macros $channels]

  # Collect the buffers, ties and diodes in a row channel
  # Those over a macro stay out of the group, since with them the group
  # outgrew its channels and the legalizer crashed (run U3).
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    if {![regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__(clk)?inv_|__sdlclkp_|__conb_|__diode_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[inside $inst $channels]} {
      lappend candidates $inst
    }
  }

  # Join those that serve the group or an SRAM
  # Repeat until none joins, since a chain of delay cells joins one link
  # at a time from the group member outwards.
  set added 0
  set joined 1
  while {$joined > 0} {
    set joined 0
    set waiting {}
    foreach inst $candidates {
      set serves 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $group || [[[$other getInst] getMaster] isBlock]} {
            set serves 1
            break
          }
        }
        if {$serves} {
          break
        }
      }
      if {!$serves} {
        lappend waiting $inst
        continue
      }
      $group addInst $inst
      incr joined
    }
    set candidates $waiting
    incr added $joined
  }
  puts "fence: $added buffers joined the est_store group"

  # Find the places with free rows around and between the macros
  # These are the bands, the west strip and the upright channels between
  # the macro columns and east of them, outside the row channels.
  set core [$block getCoreArea]
  lassign [bounds $macros] fx1 fy1 fx2 fy2
  set open [list \
    [list [$core xMin] [$core yMin] $fx1 [$core yMax]] \
    [list [$core xMin] $fy2 [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] $fy1]]
  set columns {}
  foreach box [lsort -integer -index 0 $macros] {
    lassign $box x1 y1 x2 y2
    if {[llength $columns] > 0 && $x1 <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max($x2, [lindex $columns end 1])}]
    } else {
      lappend columns [list $x1 $x2]
    }
  }
  lappend columns [list [$core xMax] [$core xMax]]
  set bottoms [list $fy1]
  set tops {}
  foreach box [lsort -integer -index 1 $channels] {
    lappend tops [lindex $box 1]
    lappend bottoms [lindex $box 3]
  }
  lappend tops $fy2
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    foreach bottom $bottoms top $tops {
      if {[lindex $right 0] > [lindex $left 1] && $top > $bottom} {
        lappend open [list [lindex $left 1] $bottom [lindex $right 0] $top]
      }
    }
  }

  # Move every other movable cell over a macro or in a row channel
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[inside $inst $closed]} {
      move_into $inst $open
      incr moved
    }
  }
  puts "fence: $moved other cells moved off the macros and out of the row channels"
}

# Tell whether the origin of a cell lies in one of some boxes
proc inside {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Give the bounding box of some boxes
proc bounds {boxes} {
  lassign [lindex $boxes 0] x1 y1 x2 y2
  foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# Move a cell to the nearest point of some boxes where it fits whole
proc move_into {inst boxes} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 < $width || $y2 - $y1 < $height} {
      continue
    }
    set cx [expr {min(max($x, $x1), $x2 - $width)}]
    set cy [expr {min(max($y, $y1), $y2 - $height)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    error "fence: no box takes [$inst getName]"
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
}

# Lift the channel fence for a step that legalizes on its own
# repair_antennas places its diodes with the placer's default reach and
# no fence_buffers, and 236 diodes at SRAM pins then found no row outside
# the fenced channels (DPL-0036, run S1). The fence's boxes and members
# are returned for restore_channel_fence.
proc lift_channel_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup est_store]
  if {$group eq "NULL"} {
    error "fence: the database has no est_store group"
  }
  set region [$group getRegion]
  set boxes [lmap box [$region getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set members [lmap inst [$group getInsts] {$inst getName}]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "fence: channel fence lifted from [llength $members] cells"
  return [list $boxes $members]
}

# Put the channel fence back with its members, and add the new cells that serve them
proc restore_channel_fence {fence} {
  set block [ord::get_db_block]
  lassign $fence boxes members
  set region [odb::dbRegion_create $block est_store_channels]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region est_store]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  puts "fence: channel fence restored with [llength $members] cells"
  fence_buffers
}

# Record each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Legalize only the cells added or resized since a record of cell places
# The other placed cells are locked, so that the legalizer moves only the
# changed ones and few routes go stale. Legalizing every cell after the
# first repair at global route moved 107,264 cells by 23,487 um in all,
# and the incremental reroute after it ran on one thread for over an
# hour (run P7). Tie cells stay free, since the legalizer keeps their
# padding only when it can move them (DPL-0011 on 26 ties in run P8).
proc legalize_changes {before} {
  set locked [lock_unchanged $before]
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  fence_buffers
  detailed_placement -max_displacement {600 600}
  unlock $locked
  check_placement -verbose
}

# Lock the placed cells that kept their master since a record of cell places
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne $::env(TIE_CELL) && [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "fence: [llength $locked] unchanged cells locked"
  return $locked
}

# Release the cells that lock_unchanged locked
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the cells that a repair added or resized and route their nets
# again. Repair runs outside incremental routing: inside it the resizer
# legalizes on its own, with the placer's default reach and without
# fence_buffers, and stopped there on buffers over the SRAMs (DPL-0036,
# runs R1 and R2).
proc legalize_repair {name before} {
  global reports
  global_route -start_incremental
  legalize_changes $before
  global_connect
  global_route -end_incremental -congestion_report_file $reports/6_1_congestion_$name.rpt
  estimate_parasitics -global_routing
}

# Mirror cells to shorten wires, with a result that repeats
# After a session's earlier work (threaded timing repair among it),
# optimize_mirroring mirrors the same placement differently from run to
# run, also with address randomization off; in a process that has only
# read the database it gives one result. So the placement is written
# out, mirrored in such a process (flow/mirror.tcl), and the new
# orientations and origins are applied here.
proc mirror_cells {name} {
  set build $::env(BUILD_DIR)
  set database $build/${name}_unmirrored.odb
  set changes $build/${name}_mirrored.txt
  file mkdir $build/logs
  write_db $database
  exec env MIRROR_DB=$database MIRROR_LIST=$changes \
    openroad -no_init -no_splash -exit -threads 1 -log $build/logs/${name}_mirror.log flow/mirror.tcl \
    > /dev/null 2>@ stderr
  set block [ord::get_db_block]
  set channel [open $changes]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line inst_name orient x y
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "mirror: $inst_name is not in the design"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  close $channel
  file delete $database
  puts "mirror: $count instances mirrored or moved in $name"
}
