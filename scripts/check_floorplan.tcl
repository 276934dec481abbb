# Floorplan and scan check

# Report a failed target and remember it
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

# Read the settings and the database
foreach name {BUILD_DIR CORE_UTILIZATION DIE_WIDTH MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SRAM_NAME} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: FAIL setting $name missing, run through make check-floorplan"
    exit 1
  }
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/4_place.odb"}]
if {![file exists $database]} {
  puts "check_floorplan: FAIL database $database missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_floorplan: FAIL $database holds no design"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: checking $database"

# Find the macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAM macros, 8 planned"
}

# Check halos, orientation and the field
# Rows from the north hold antenna 0 banks 0 and 1, antenna 0 banks 2 and 3,
# then antenna 1 alike, mirrored in pairs so that read ports face each other.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set planned_orient {MX R0 MX R0}
set keepouts {}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL"} {
    fail "$name has no halo"
  } elseif {[$halo_box xMin] != $halo || [$halo_box yMin] != $halo || [$halo_box xMax] != $halo || [$halo_box yMax] != $halo} {
    fail "$name halo is not $::env(MACRO_HALO) um on every side"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {![regexp {sram_a([01])_b([0-3])} $name -> antenna bank]} {
    fail "$name has no antenna and bank in its name"
    continue
  }
  set row [expr {2 * $antenna + $bank / 2}]
  set rows_of($row,[expr {$bank % 2}]) $inst
  if {[$inst getOrient] ne [lindex $planned_orient $row]} {
    fail "$name orientation [$inst getOrient], planned [lindex $planned_orient $row]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "$name placement status [$inst getPlacementStatus], should be fixed"
  }
}
if {[llength $macros] == 8 && [array size rows_of] == 8} {
  for {set row 0} {$row < 4} {incr row} {
    set west [$rows_of($row,0) getBBox]
    set east [$rows_of($row,1) getBBox]
    if {[$west xMax] >= [$east xMin]} {
      fail "row [expr {$row + 1}] bank order is not west to east"
    }
    set east_gap [expr {double([$core xMax] - [$east xMax]) / $dbu}]
    if {$east_gap > 40.0} {
      fail "row [expr {$row + 1}] stands [format %.1f $east_gap] um off the east core edge"
    }
    if {$row > 0} {
      set above [$rows_of([expr {$row - 1}],0) getBBox]
      if {[$above yMin] <= [$west yMax]} {
        fail "row [expr {$row + 1}] is not south of row $row"
      }
    }
  }
}

# Check that no row lies in a keep-out or is too short for taps
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14 * $dbu} {
    incr short_rows
  }
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "row [$row getName] enters a macro keep-out"
      break
    }
  }
}
if {$short_rows > 0} {
  fail "$short_rows rows shorter than 14 um"
}

# Measure utilization overall and by region
# Cells other than taps count over the core outside the macros and their
# halos, with scan flops and the buffers of placement, which the outline is
# sized for. No region may pass 55% at first placement.
set region_limit 55.0
set field_left [$core xMax]
set field_bottom [$core yMax]
set field_top [$core yMin]
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  set field_left [expr {min($field_left, $x1)}]
  set field_bottom [expr {min($field_bottom, $y1)}]
  set field_top [expr {max($field_top, $y2)}]
}
set regions [list \
  north [list [$core xMin] $field_top [$core xMax] [$core yMax]] \
  west [list [$core xMin] $field_bottom $field_left $field_top] \
  field [list $field_left $field_bottom [$core xMax] $field_top] \
  south [list [$core xMin] [$core yMin] [$core xMax] $field_bottom]]
foreach {name box} $regions {
  set region_cells($name) 0.0
}
set cell_area 0.0
set synthesis_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(place|rebuffer|wire|fanout|load_slew|split|clone|input|output|max_length|hold)[0-9]+$|_tree[0-9]+_[0-9]+$} [$inst getName]]} {
    set synthesis_area [expr {$synthesis_area + $area}]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set region_cells($name) [expr {$region_cells($name) + $area}]
      break
    }
  }
}
set free_total 0.0
foreach {name region} $regions {
  lassign $region x1 y1 x2 y2
  set free [expr {(double($x2) - $x1) * ($y2 - $y1)}]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    set width [expr {min($x2, $kx2) - max($x1, $kx1)}]
    set height [expr {min($y2, $ky2) - max($y1, $ky1)}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free - double($width) * $height}]
    }
  }
  set free_total [expr {$free_total + $free}]
  set share [expr {$free > 0 ? 100.0 * $region_cells($name) / $free : 100.0}]
  puts [format "check_floorplan: %-5s region %.1f%%" $name $share]
  if {$share > $region_limit} {
    fail [format "%s region at %.1f%%, above %.0f%%" $name $share $region_limit]
  }
}
# Hold utilization to the frozen outline
# The outline was set at RTL freeze from the starting utilization, and the
# die may not grow since, so the placed cells now follow the netlist. A fill
# more than 1 point under the target means an outline too large for the
# design, and the region limit above holds the upper side. The own
# utilization check of the routed run still judges the target itself.
set utilization [expr {100.0 * $cell_area / $free_total}]
set planned [expr {100.0 * $synthesis_area / $free_total}]
puts [format "check_floorplan: utilization %.1f%%, %.1f%% from synthesized cells, target %s%% at RTL freeze" \
  $utilization $planned $::env(CORE_UTILIZATION)]
if {$utilization < $::env(CORE_UTILIZATION) - 1.0} {
  fail [format "placed cells fill %.1f%%, more than 1 point under %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# Check the outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts [format "check_floorplan: die %.2f x %.2f um" $width $height]
if {abs($width - $::env(DIE_WIDTH)) > 0.01} {
  fail [format "die width %.2f um, frozen at %s um" $width $::env(DIE_WIDTH)]
}
if {abs($height / $width - 1.5) > 0.01} {
  fail [format "die aspect %.3f, planned 1.5 with the long edge west" [expr {$height / $width}]]
}

# Check pin sides
set checked_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {[string match smp_* $name]} {
    set side north
  } elseif {[regexp {^(fft_|est_|core_clk$)} $name]} {
    set side west
  } elseif {[regexp {^(axi_|scan_|cfg_clk$|cfg_rst_n$|core_rst_n$|test_mode$)} $name]} {
    set side south
  } else {
    fail "pin $name has no planned side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set found [expr {
    [$box yMax] == [$die yMax] ? "north" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $side} {
    fail "pin $name on the $found edge, planned $side"
  }
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    fail "pin $name above $::env(MAX_ROUTING_LAYER)"
  }
  if {$name eq "core_clk"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($centre - [$die dy] / 2.0) > 0.05 * [$die dy]} {
      fail "core_clk is not at mid-height of the west edge"
    }
  }
  incr checked_pins
}
puts "check_floorplan: $checked_pins pins on their edges"

# Check the routing layers
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned met1 to met4"
}
if {[$block getMinRoutingLayer] != $min_level || [$block getMaxRoutingLayer] != $max_level} {
  fail "database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], planned $min_level to $max_level"
}

# Trace the scan chains through buffers
# Follow a net to the scan data pins and scan outputs that it reaches
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set sync_file $::env(BUILD_DIR)/synchronizers.txt
if {![file exists $sync_file]} {
  puts "check_floorplan: FAIL $sync_file missing"
  exit 1
}
set channel [open $sync_file]
set sync_scopes [split [string trim [read $channel]] "\n"]
close $channel

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set stitched 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] is not connected"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [string match *dbInst* [lindex $loads 0]]} {
    set last [lindex $loads 0]
    incr length
    if {$length > $scan_flops} {
      fail "chain $index loops"
      break
    }
    set q [[$last findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
  }
  if {[llength $loads] != 1 || ![string match scan_out* [[lindex $loads 0] getName]]} {
    fail "chain $index from scan_in\[$index\] breaks after $length flops"
    continue
  }
  foreach scope $sync_scopes {
    if {$scope ne "" && [string first "$scope." [$last getName]] == 0} {
      fail "chain $index ends on synchronizer register [$last getName]"
    }
  }
  # scan_out must read 0 after reset, as on the RTL
  if {![string match sky130_fd_sc_hd__sdfr* [[$last getMaster] getName]]} {
    fail "chain $index ends on [$last getName] ([[$last getMaster] getName]), which does not reset to 0"
  }
  incr chains
  incr stitched $length
}
puts "check_floorplan: $chains scan chains hold $stitched of $scan_flops scan flops"
if {$chains != $::env(SCAN_CHAINS)} {
  fail "$chains scan chains, planned $::env(SCAN_CHAINS)"
}
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}

# Conclude
if {$failures > 0} {
  puts "check_floorplan: FAILED with $failures findings"
  exit 1
}
puts "check_floorplan: PASSED"
