# Cell moves ahead of legalization

# Add the buffers and ties that serve est_store or an SRAM inside the channels to its group
# Tree and repair buffers join no group, so the legalizer would otherwise
# push the buffer of a capture register out of the channel, up to several
# hundred um away. Every other cell in the field is moved to its edge.
proc fence_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup est_store]
  if {$group eq "NULL"} {
    error "fence: the database has no est_store group"
  }
  set boxes [lmap box [[$group getRegion] getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  # Repeat until no buffer joins, since a chain of delay cells joins one
  # link at a time from the group member outwards.
  set added 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {![regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__(clk)?inv_|__sdlclkp_|__conb_|__diode_} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        lappend candidates $inst
        break
      }
    }
  }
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
      if {$serves} {
        $group addInst $inst
        incr joined
      } else {
        lappend waiting $inst
      }
    }
    set candidates $waiting
    incr added $joined
  }
  puts "fence: $added buffers joined the est_store group"

  # Move every other movable cell in the field to its nearest edge
  # Cells that repair or the trees put over an SRAM or in a channel may
  # lie farther from a free row than the legalizer searches, up to 1,400 um
  # at the east end of the write channel.
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set field {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      if {$field eq ""} {
        set field $edges
      } else {
        lassign $field x1 y1 x2 y2
        lassign $edges ex1 ey1 ex2 ey2
        set field [list [expr {min($x1, $ex1)}] [expr {min($y1, $ey1)}] [expr {max($x2, $ex2)}] [expr {max($y2, $ey2)}]]
      }
    }
  }
  # The rowless channel east of the field counts as field too, since repair
  # puts buffers of nets between the bands there (run U1, wire6537).
  lassign $field x1 y1 x2 y2
  set x2 [[$block getCoreArea] xMax]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
      continue
    }
    set master [$inst getMaster]
    set west [expr {$x - $x1}]
    set north [expr {$y2 - $y}]
    set south [expr {$y - $y1}]
    if {$west <= $north && $west <= $south} {
      set x [expr {$x1 - [$master getWidth] - $dbu}]
    } elseif {$north <= $south} {
      set y [expr {$y2 + $dbu}]
    } else {
      set y [expr {$y1 - [$master getHeight] - $dbu}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "fence: $moved other cells moved out of the SRAM field"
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
