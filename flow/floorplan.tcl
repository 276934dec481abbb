# Floorplan of csce

source flow/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap registers for their scan twins
# This runs ahead of placement so that the placer and the outline see the
# scan flop area. The scan inputs are stitched after global placement.
set scan_en [$block findNet scan_en]
set swapped 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9])$} $master_name -> kind size]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
  if {$twin eq "NULL"} {
    error "floorplan: $master_name has no scan twin"
  }
  set scan_area [expr {$scan_area + double([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight] / $dbu / $dbu}]

  # Rebuild the instance, since the twin has two more pins
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}
puts "floorplan: $swapped registers swapped for scan flops"

# Sum the standard cell area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}
set sram [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Derive the outline from the utilization target
# Height is 1.5 times the width, and the core keeps a margin on every side.
# Utilization counts the cells over the core outside the macros and halos.
# Placement adds port and repair buffers to the synthesized and scan cells,
# so the outline is sized for the placed area that PLACEMENT_GROWTH predicts.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth $::env(PLACEMENT_GROWTH)
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set keepout [expr {8 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set needed [expr {$growth * $cell_area / $utilization + $keepout}]
set constant [expr {4.0 * $margin * $margin - $needed}]
set die_width [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * $constant)) / 3.0}]
set die_width [expr {ceil($die_width)}]
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  puts [format "floorplan: derived width %.0f um, set to %s um" $die_width $::env(DIE_WIDTH)]
  set die_width $::env(DIE_WIDTH)
}
set die_height [expr {1.5 * $die_width}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cell area %.0f um2, macro keep-out %.0f um2" $cell_area $keepout]
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2, utilization %.1f%% synthesized, %.1f%% placed as predicted" \
  $die_width $die_height $core_area [expr {100.0 * $cell_area / ($core_area - $keepout)}] \
  [expr {100.0 * $growth * $cell_area / ($core_area - $keepout)}]]

# Create the outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Read back the core as snapped to the rows
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Read the unit areas of synthesis and add the scan flops
# Each unit is counted in the region where placement puts it. Only the
# store's registers at the SRAM pins go into the channels, and the rest of
# the store and the register file go to the west strip.
set unit_regions {
  smp_capture north  smp_fifo north  pss_search north
  sss_detect west  est_extract west  est_spread west  link_rx west  link_tx west
  est_store west
  est_interp south  axil_regs west  csce_ctrl south
}
set scan_growth [expr {$swapped > 0 ? $scan_area / $swapped : 0.0}]
foreach region {north west field south} {
  set region_cells($region) 0.0
}
set channel [open $build/cells_by_unit.txt]
set unit_lines [split [string trim [read $channel]] "\n"]
close $channel
set counted 0.0
foreach line $unit_lines {
  if {[string match #* $line] || [lindex $line 0] in {instance total logic}} {
    continue
  }
  lassign $line path module cells flops gates area
  if {$module eq "sram_512x32"} {
    continue
  }
  if {![dict exists $unit_regions $module]} {
    error "floorplan: unit $module of cells_by_unit.txt has no region"
  }
  set area [expr {$area + $flops * $scan_growth}]
  set region [dict get $unit_regions $module]
  set region_cells($region) [expr {$region_cells($region) + $area}]
  set counted [expr {$counted + $area}]
}
if {$counted <= 0.0} {
  error "floorplan: no unit areas in cells_by_unit.txt"
}
foreach region {north west field south} {
  set region_cells($region) [expr {$region_cells($region) * $cell_area / $counted}]
}

# Size the SRAM field and the bands around it
# Rows from the north: antenna 0 banks 0 and 1, antenna 0 banks 2 and 3,
# then antenna 1 alike. Rows 1 and 3 are mirrored, so read channels lie
# between rows 1 and 2 and rows 3 and 4, and the write channel between 2 and 3.
# The bands share the height left by the field in proportion to their units,
# so both start at the same density.
set site_width 0.46
set centre_channel 60.0
set east_channel 30.0
# Every net into the field passes a channel's west mouth, and at 45 um the
# mouths overflowed in global routing (probe 12,292 against 9,397 at 70 um)
set read_channel 70.0
set write_channel 70.0
set field_height [expr {4 * $sram_height + 2 * $read_channel + $write_channel + 2 * $halo}]
set core_width [expr {$core_right - $core_left}]
set band_height [expr {$core_top - $core_bottom - $field_height}]
# Placement grows the south band's cells more than the north band's (1.179
# against 1.109 times the synthesized area in run P4), since the south band
# also takes the cells that no unit claims and the buffers of its ports, so
# its share is weighted by the ratio of the two.
set south_weight [expr {1.179 / 1.109}]
set north_height [expr {$band_height * $region_cells(north) / ($region_cells(north) + $south_weight * $region_cells(south))}]
set north_band [expr {$north_height + $halo}]

# Put each SRAM's top edge 0.8 um above a multiple of 6.9 um, the offset at
# which the top pins of this macro route cleanly. The macros need not sit on
# the rows, whose halos cut them anyway. Snapped to whole rows with the least
# offset within four rows, all three channels came out at 59.5 um.
proc snap_row {bottom} {
  global sram_height
  set top [expr {6.9 * round(($bottom + $sram_height - 0.8) / 6.9) + 0.8}]
  return [expr {round(($top - $sram_height) * 1000.0) / 1000.0}]
}
set east_left [expr {$core_right - $east_channel - $sram_width}]
set west_left [expr {$east_left - $centre_channel - $sram_width}]
set east_left [expr {$core_left + ceil(($east_left - $core_left) / $site_width) * $site_width}]
set west_left [expr {$core_left + floor(($west_left - $core_left) / $site_width) * $site_width}]
# Each row snaps from its planned place, so that the offsets do not add up
# and the south band keeps its planned height.
set planned [expr {$core_top - $north_band - $sram_height}]
set row1_bottom [snap_row $planned]
set planned [expr {$planned - $read_channel - $sram_height}]
set row2_bottom [snap_row $planned]
set planned [expr {$planned - $write_channel - $sram_height}]
set row3_bottom [snap_row $planned]
set planned [expr {$planned - $read_channel - $sram_height}]
set row4_bottom [snap_row $planned]
set row_bottoms [list $row1_bottom $row2_bottom $row3_bottom $row4_bottom]
set row_orients {MX R0 MX R0}

# Report the planned utilization of each region
set field_top [expr {$row1_bottom + $sram_height + $halo}]
set field_bottom [expr {$row4_bottom - $halo}]
set field_left [expr {$west_left - $halo}]
set region_free(north) [expr {$core_width * ($core_top - $field_top)}]
set region_free(south) [expr {$core_width * ($field_bottom - $core_bottom)}]
set region_free(west) [expr {($field_left - $core_left) * ($field_top - $field_bottom)}]
set region_free(field) [expr {($core_right - $field_left) * ($field_top - $field_bottom) - $keepout}]
foreach region {north west field south} {
  puts [format "floorplan: %-5s region %8.0f um2 of cells in %8.0f um2, %.1f%% planned" $region \
    $region_cells($region) $region_free($region) [expr {100.0 * $region_cells($region) / $region_free($region)}]]
}
puts [format "floorplan: north band %.1f um, south band %.1f um, west strip %.1f um" \
  [expr {$core_top - $field_top}] [expr {$field_bottom - $core_bottom}] [expr {$field_left - $core_left}]]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {sram_a([01])_b([0-3])} $name -> antenna bank]} {
    error "floorplan: cannot tell the bank of $name"
  }
  set row [expr {2 * $antenna + $bank / 2}]
  set x [expr {$bank % 2 == 0 ? $west_left : $east_left}]
  set y [lindex $row_bottoms $row]
  set orient [lindex $row_orients $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y $orient]
}

# Route signals on met1 to met4, clocks on met3 and met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Cut rows under the macros and insert taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# Keep global placement out of the row channels
# The row channels open only at their west mouths, so any other logic there
# has its nets cross the macros, which block met1 to met4. Hard blockages keep
# global placement out, and the est_store registers are fixed at their pins
# ahead of it. Placement removes the blockages again before legalization.
foreach upper [lrange $row_bottoms 0 2] lower [lrange $row_bottoms 1 3] {
  create_blockage -region [list $west_left [expr {$lower + $sram_height}] $core_right $upper]
}

# Keep the placer out of the channel mouths
# A soft blockage stops global placement from packing the mouths, which
# otherwise overflow in global routing, and still lets legalized cells in.
set mouth_length 60.0
foreach {top bottom} [list \
  [expr {$row1_bottom}] [expr {$row2_bottom + $sram_height}] \
  [expr {$row2_bottom}] [expr {$row3_bottom + $sram_height}] \
  [expr {$row3_bottom}] [expr {$row4_bottom + $sram_height}]] {
  create_blockage -region [list [expr {$field_left - $mouth_length}] $bottom [expr {$field_left + $mouth_length}] $top] -soft
}
set centre_left [expr {$west_left + $sram_width}]
foreach y [list [expr {$row1_bottom + $sram_height}] $row4_bottom] {
  create_blockage -region [list $centre_left [expr {$y - $mouth_length}] [expr {$centre_left + $centre_channel}] [expr {$y + $mouth_length}]] -soft
}

# Place the pins by edge
set north_pins {}
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match smp_* $name]} {
    lappend north_pins $name
  } elseif {[regexp {^(fft_|est_)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(axi_|scan_|cfg_clk|cfg_rst_n|core_rst_n|test_mode)} $name]} {
    lappend south_pins $name
  } elseif {$name ne "core_clk"} {
    error "floorplan: no edge for pin $name"
  }
}
# Keep each group on the western half of its edge, near its logic
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$core_left}]-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$middle - 300}]-[expr {$middle + 300}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_left}]-[expr {$die_width / 2}]
place_pin -pin_name core_clk -layer met3 -location [list 0 $middle] \
  -pin_size {2.0 0.3} -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2

# Save
write_db $build/2_floorplan.odb
puts "floorplan: done"
