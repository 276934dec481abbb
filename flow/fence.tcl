# Channel fence of the SRAM field

# Find the bounding box of the SRAM macros in database units
proc field_box {} {
  set left 1e12
  set bottom 1e12
  set right 0
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return [list $left $bottom $right $top]
}

# Put a cell on the nearest row and site to a point
# A fixed cell off the rows has its supply pins off the rails, and the
# power grid check of the placed database then fails. Rows within three
# row heights count, since the halos cut the rows next to a macro.
proc snap_to_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set distance 1e12
  set reach [expr {3 * ([[ord::get_db_block] getDbUnitsPerMicron] * 272 / 100)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} {
      continue
    }
    set gap [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x + $width > [$box xMax] ? $x + $width - [$box xMax] : 0)}]
    set gap [expr {$gap + ($y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0))}]
    if {$gap < $distance} {
      set distance $gap
      set best $row
    }
  }
  if {$best eq ""} {
    error "fence: no row near [expr {$y / 1000.0}] um for [$inst getName]"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
}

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
  set channels [llength $channel_boxes]

  # The write pins of the outer rows face the bands: a strip of three halos
  # along the field's north and south edges takes their registers
  lassign [field_box] left bottom right top
  lappend channel_boxes [list $left $top $right [expr {$top + 3 * $margin}]]
  lappend channel_boxes [list $left [expr {$bottom - 3 * $margin}] $right $bottom]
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
        # Pins on the macro ends vote for the nearest channel within 100 um
        set index 0
        set nearest -1
        set distance [expr {100 * $dbu}]
        foreach box $channel_boxes {
          lassign $box x1 y1 x2 y2
          if {$px >= $x1 && $px <= $x2} {
            set gap [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
            if {$gap <= $distance} {
              set distance $gap
              set nearest $index
            }
          }
          incr index
        }
        if {$nearest >= 0} {
          lset votes $nearest [concat [lindex $votes $nearest] [list [list $px $py]]]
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
    snap_to_row $inst $x $y
    $inst setPlacementStatus FIRM
    incr pinned
  }
  if {$pinned == 0} {
    error "fence: no est_store register reaches an SRAM pin"
  }

  # Fix the read selection at the west mouth of the southern read channel
  # Each antenna's multiplexer sits at its own read channel's mouth and
  # feeds it, and the interpolator in the south band takes its output. At
  # the write channel's mouth both its inputs from the south and its
  # outputs to the south crossed the west strip beside row 3, where global
  # routing overflowed (run N1).
  set boxes [lsort -integer -index 1 [lrange $channel_boxes 0 [expr {$channels - 1}]]]
  lassign [lindex $boxes 0] x1 y1 x2 y2
  set x [expr {$x1 - 3 * $margin}]
  set y [expr {($y1 + $y2) / 2}]
  set selected 0
  set pitch [expr {round(12 * $dbu)}]
  set row [expr {round(2.72 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[regexp {^u_est_store\.(read_early_data|read_late_data|selection)} [$inst getName]]} {
      set column [expr {$selected % 8}]
      set line [expr {$selected / 8 - 5}]
      snap_to_row $inst [expr {$x - ($column + 1) * $pitch}] [expr {$y + $line * $row}]
      $inst setPlacementStatus FIRM
      incr selected
    }
  }
  if {$selected == 0} {
    error "fence: no read selection registers in est_store"
  }
  puts "fence: $selected read selection registers fixed at the southern read channel's west mouth"
  puts "fence: $pinned est_store registers fixed at their SRAM pins in $channels channels and along the field's edges"
}

# Remove the hard blockages of the row channels
# Once the est_store registers are fixed and every other movable cell is in
# a band's group, the blockages keep nothing out, and global placement counts
# their area against each group's region (GPL-0017), which puts the south
# band over 100%.
proc drop_channel_blockages {} {
  set block [ord::get_db_block]
  set channels 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    incr channels
  }
  if {$channels == 0} {
    error "fence: no channel blockages to remove"
  }
  puts "fence: $channels channel blockages removed"
}

# Fence the row channels for est_store
# The est_store registers fixed at their SRAM pins form a group in an
# exclusive region over the three row channels, so that legalization keeps
# every other cell out. Repair buffers of long nets otherwise land in the
# channels, and their wires cross the macros. Every fixed est_store register
# is then freed for legalization.
proc fence_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left 1e12
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  if {[llength $rows] != 4} {
    error "fence: expected 4 SRAM rows, found [llength $rows]"
  }
  set region [odb::dbRegion_create $block est_store_channels]
  $region setRegionType EXCLUSIVE
  set boxes {}
  foreach lower [lrange $rows 0 2] upper [lrange $rows 1 3] {
    set box [list $left [lindex $lower 1] [$core xMax] [lindex $upper 0]]
    odb::dbBox_create $region {*}$box
    lappend boxes $box
  }
  set group [odb::dbGroup_create $region est_store]
  set fenced 0
  set freed 0
  foreach inst [$block getInsts] {
    if {![string match u_est_store.* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM" ||
        [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr fenced
        break
      }
    }
    $inst setPlacementStatus PLACED
    incr freed
  }
  if {$fenced == 0} {
    error "fence: no fixed est_store register in the channels"
  }
  puts "fence: $fenced est_store registers fenced in 3 channels, $freed freed"
}

# Keep each unit in the band or strip that the plan gives it
# Global placement otherwise splits units such as the SSS detector and the
# PSS back end between the north and south bands, and their nets then cross
# the whole SRAM field. Every movable cell is given a band: registers by
# their unit's name and other cells by the band that most of their
# neighbours have. Each band gets a group in a rectangle of its own, which
# holds no macro. One region of two
# rectangles was tried first: global placement spread its cells over the
# region's bounding box, over the macros.
# The store's logic between its fixed registers goes to the upper west
# strip, which holds the mouths of the write channel and the northern read
# channel. The register file's read words of the PSS and SSS results go
# with their sources, so that only cfg_clk paths cross to the south band.
set ::unit_bands {
  capture north  fifo north  pss north
  sss upper  extract west  spread west  link_rx west  link_tx west
  interp south  regs west  ctrl south  est_store upper
}

# Tell the band beside a fixed store register
# Those above the field's mid-height vote for the upper west strip, and
# those below for the lower, so that the read multiplexer of each antenna
# lies at the mouth of its own read channel.
proc field_side {inst} {
  if {![info exists ::field_rows]} {
    set ::field_rows [field_box]
  }
  lassign $::field_rows left bottom right top
  lassign [$inst getLocation] x y
  if {$y > $top} {
    return north
  } elseif {$y < $bottom} {
    return south
  }
  return [expr {$y >= ($bottom + $top) / 2 ? "upper" : "west"}]
}

proc group_units {} {
  set block [ord::get_db_block]
  set bands {north upper west south}

  # Label the registers by unit
  set label [dict create]
  set unlabeled {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[$inst isFixed] && [string match u_est_store.* [$inst getName]]} {
      dict set label $inst [field_side $inst]
    } elseif {[regexp {^u_regs\.read_(pss|sss)} [$inst getName] -> source]} {
      dict set label $inst [dict get $::unit_bands $source]
    } elseif {[regexp {^u_([a-z_]+)\.} [$inst getName] -> unit] && [dict exists $::unit_bands $unit]} {
      dict set label $inst [dict get $::unit_bands $unit]
    } else {
      lappend unlabeled $inst
    }
  }

  # Spread the labels over the logic between registers
  # Every pin of a net up to 200 pins votes, so that a decoder goes with
  # the 52 mux selects that it drives rather than with its two inputs.
  for {set pass 0} {$pass < 12} {incr pass} {
    set waiting {}
    set labeled 0
    foreach inst $unlabeled {
      set votes [dict create north 0 upper 0 west 0 south 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 200} {
          continue
        }
        foreach neighbour [$net getITerms] {
          set other [$neighbour getInst]
          if {[dict exists $label $other]} {
            dict incr votes [dict get $label $other]
          }
        }
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      if {[dict get $votes $best] > 0} {
        dict set label $inst $best
        incr labeled
      } else {
        lappend waiting $inst
      }
    }
    set unlabeled $waiting
    if {$labeled == 0} {
      break
    }
  }
  # What no vote reaches (ties, large-net buffers) goes to the south band
  foreach inst $unlabeled {
    dict set label $inst south
  }

  # Bound the bands by the SRAM field and its halo
  set dbu [$block getDbUnitsPerMicron]
  lassign [field_box] left bottom right top
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]

  # Split the west strip by area between the SSS detector, next to the PSS
  # bank in the north band, and the estimator units below it
  # Spread over the whole strip, the SSS detector's paths from the PSS
  # bank took 14 repeaters and missed by 2.3 ns.
  set area [dict create north 0.0 upper 0.0 west 0.0 south 0.0]
  dict for {inst band} $label {
    set master [$inst getMaster]
    if {[$inst isFixed]} {
      continue
    }
    dict set area $band [expr {[dict get $area $band] + double([$master getWidth]) * [$master getHeight]}]
  }
  set strip_top [expr {$top + $halo}]
  set strip_bottom [expr {$bottom - $halo}]
  set share [expr {[dict get $area upper] / ([dict get $area upper] + [dict get $area west])}]
  set split [expr {$strip_top - round(($strip_top - $strip_bottom) * $share)}]

  # Keep the groups back from the field's west and north faces
  # Placement packed the bins beside the macros' pin edges there to 55 to
  # 68%, and most detailed routing violations lay in them (run V2). The
  # keep-out holds only through global placement, so repair and tree
  # buffers may still use it. Placement counts a partial blockage's area
  # against every group's region (GPL-0301), so none is used.
  set keepout [expr {round(20 * $dbu)}]
  set boxes [dict create \
    north [list [$core xMin] [expr {$strip_top + $keepout}] [$core xMax] [$core yMax]] \
    upper [list [$core xMin] $split [expr {$left - $halo - $keepout}] [expr {$strip_top + $keepout}]] \
    west [list [$core xMin] $strip_bottom [expr {$left - $halo - $keepout}] $split] \
    south [list [$core xMin] [$core yMin] [$core xMax] $strip_bottom]]
  foreach band $bands {
    set region [odb::dbRegion_create $block band_$band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $band]
    set group($band) [odb::dbGroup_create $region band_$band]
    set members($band) 0
  }
  dict for {inst band} $label {
    if {[$inst isFixed]} {
      continue
    }
    $group($band) addInst $inst
    incr members($band)
  }
  foreach band $bands {
    if {$members($band) == 0} {
      error "fence: no cells in the $band band"
    }
  }
  puts "fence: cells grouped: north $members(north), upper west $members(upper), lower west $members(west),\
    south $members(south), [llength $unlabeled] without a vote put south, west strip split at [expr {$split / $dbu}] um"
}

# Remove the band groups and their regions
# Repair and legalization after global placement then move cells freely,
# since the legalizer would keep every new buffer out of the regions.
proc ungroup_units {} {
  set block [ord::get_db_block]
  foreach band {north upper west south} {
    set group [$block findGroup band_$band]
    if {$group eq "NULL"} {
      error "fence: no band_$band group to remove"
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "fence: band groups removed"
}
