# Starting utilization

set target 45.0
set tolerance 0.5
set halo_um 10.0

proc give_up {message} {
  puts "utilization: $message"
  puts "UTILIZATION FAIL"
  exit 1
}

# Measure a database
# Returns the cell area and the core area outside the macros and their
# halos, both in um2. Taps, fill and decaps are physical only and are left
# out. Keep-outs are merged on a grid of their own edges, so overlapping
# halos count once, and are clipped to the core.
proc measure {database} {
  global halo_um
  if {![file readable $database]} {
    give_up "cannot read $database"
  }
  puts "utilization: reading $database"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $database} message]} {
    give_up "cannot read $database: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$database holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Sum the cells by kind
  set cell_area 0.0
  set counted 0
  set placed 0
  set macros {}
  array set left_out {tap 0 fill 0 decap 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    set type [$master getType]
    set name [$master getName]
    if {$type eq "CORE_WELLTAP"} {
      incr left_out(tap)
    } elseif {$type eq "CORE_SPACER" || [string match *__fill_* $name]} {
      incr left_out(fill)
    } elseif {[string match *__decap_* $name]} {
      incr left_out(decap)
    } else {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr counted
      incr placed [$inst isPlaced]
    }
  }
  set cell_area [expr {$cell_area / $dbu / $dbu}]
  puts [format "utilization: %d cells of %.0f um2, %d of them placed, leaving out %d taps, %d fill and %d decap cells" \
    $counted $cell_area $placed $left_out(tap) $left_out(fill) $left_out(decap)]
  if {$counted == 0} {
    give_up "no standard cells in $database"
  }
  if {[llength $macros] == 0} {
    give_up "no macros in $database"
  }

  # Measure the core outside the keep-outs
  set keepouts {}
  set halo [expr {round($halo_um * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {max([$box xMin] - $halo, [lindex $core_box 0])}] [expr {max([$box yMin] - $halo, [lindex $core_box 1])}] \
      [expr {min([$box xMax] + $halo, [lindex $core_box 2])}] [expr {min([$box yMax] + $halo, [lindex $core_box 3])}]]
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
  set keepout_area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set keepout_area [expr {$keepout_area + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  set keepout_area [expr {$keepout_area / $dbu / $dbu}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - $keepout_area}]
  puts [format "utilization: core %.0f um2, %d macros with %.0f um halos keep out %.0f um2, %.0f um2 left" \
    $core_area [llength $macros] $halo_um $keepout_area $free_area]
  odb::dbDatabase_destroy $db
  return [list $cell_area $free_area]
}

# Measure the synthesized cells and the first placement
# The specification counts the placed cells, with scan flops and the
# buffers that placement adds, so the placed database is judged. The
# synthesized cells on the floorplan are printed for reference.
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/csce"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_place.odb"}]
set floorplan_database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
lassign [measure $floorplan_database] synthesis_area synthesis_free
puts [format "utilization: synthesized cells on the floorplan at %.2f%%, not judged" \
  [expr {100.0 * $synthesis_area / $synthesis_free}]]
lassign [measure $database] cell_area free_area

# Judge the figure
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: starting utilization %.2f%%, target %.0f%% within %.1f points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: %.2f%% lies outside %.1f%% to %.1f%%" $utilization \
    [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
