# Channel fence of the SRAM field

# Fix each est_store register at the SRAM pins that it reaches
# It goes to the channel that holds most of its SRAM data, address and
# control pins, at their mean position, and stays fixed through global
# placement. The capture registers then sit at the dout1 pins, which give
# them half a cycle.
proc pin_est_store {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel_boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      set box [$blockage getBBox]
      lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $channel_boxes] == 0} {
    error "fence: no channel blockages in the database"
  }
  set margin [expr {round($::env(MACRO_HALO) * $dbu)}]
  set pinned 0
  foreach inst [$block getInsts] {
    if {![string match u_est_store.* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [lrepeat [llength $channel_boxes] {}]
    foreach pin {D Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          continue
        }
        lassign [$other getAvgXY] found px py
        set index 0
        foreach box $channel_boxes {
          lassign $box x1 y1 x2 y2
          if {$px >= $x1 && $px <= $x2 && $py >= $y1 - $dbu && $py <= $y2 + $dbu} {
            lset votes $index [concat [lindex $votes $index] [list [list $px $py]]]
          }
          incr index
        }
      }
    }
    set best -1
    set most 0
    for {set index 0} {$index < [llength $votes]} {incr index} {
      if {[llength [lindex $votes $index]] > $most} {
        set most [llength [lindex $votes $index]]
        set best $index
      }
    }
    if {$best < 0} {
      continue
    }
    lassign [lindex $channel_boxes $best] x1 y1 x2 y2
    set sum_x 0
    set sum_y 0
    foreach point [lindex $votes $best] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set master [$inst getMaster]
    set x [expr {min(max($sum_x / $most - [$master getWidth] / 2, $x1), $x2 - [$master getWidth])}]
    set y [expr {min(max($sum_y / $most, $y1 + $margin), $y2 - $margin - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr pinned
  }
  if {$pinned == 0} {
    error "fence: no est_store register reaches an SRAM pin"
  }
  puts "fence: $pinned est_store registers fixed at their SRAM pins in [llength $channel_boxes] channels"
}

# Turn the hard blockages of the row channels into an exclusive region
# Its group holds the est_store registers fixed at the SRAM pins, which are
# freed for legalization.
proc fence_channels {} {
  set block [ord::get_db_block]
  if {[$block findGroup est_store] ne "NULL"} {
    return
  }
  set region [odb::dbRegion_create $block est_store_channels]
  $region setRegionType EXCLUSIVE
  set channels 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
    incr channels
  }
  if {$channels == 0} {
    error "fence: no channel blockages in the database"
  }
  set group [odb::dbGroup_create $region est_store]
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match u_est_store.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" &&
        ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      $inst setPlacementStatus PLACED
      incr registers
    }
  }
  if {$registers == 0} {
    error "fence: no fixed est_store registers to fence"
  }
  puts "fence: $registers est_store registers fenced in $channels channels"
}
