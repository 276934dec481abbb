# Constraint, macro and supply checks of csce

source flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_2_scan.odb"}]
set sdc $::env(CHECK_SDC)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ci_check: $database against $sdc"

# Report a failed check and remember it
set failures 0
proc fail {message} {
  global failures
  puts "ci_check: FAIL $message"
  incr failures
}

# Read the constraints
# Every warning while reading is fatal, since a name that matches nothing
# only warns and leaves its constraint out.
tee -quiet -variable sdc_messages [list read_sdc $sdc]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Error} $line]} {
    fail "constraints: $line"
  }
}

# Check that every endpoint is constrained and every register clocked
# Inputs without a delay are left to sign-off, which holds each of them to
# its budget or to the max delay of an asynchronous input.
tee -quiet -variable setup_messages {check_setup -verbose}
set fatal 0
set shown 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    puts "ci_check: $section"
    set fatal [expr {![regexp {input ports missing set_input_delay} $section]}]
    set shown 0
    if {$fatal} {
      fail "check_setup: $section"
    }
  } elseif {$fatal && [string trim $line] ne "" && [incr shown] <= 5} {
    puts "ci_check:   [string trim $line]"
  }
}

# Check the macros
# Each SRAM must be fixed inside the core, on the manufacturing grid, in an
# orientation that keeps poly vertical, with no keep-out overlapping another
# keep-out or a row.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set keepouts {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  foreach other $keepouts {
    lassign $other other_name x1 y1 x2 y2
    lassign $keepout kx1 ky1 kx2 ky2
    if {$kx1 < $x2 && $kx2 > $x1 && $ky1 < $y2 && $ky2 > $y1} {
      fail "macro $name keep-out overlaps $other_name"
    }
  }
  lappend keepouts [list $name {*}$keepout]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "row [$row getName] runs into the keep-out of $name"
    }
  }
}
puts "ci_check: $macro_count macros checked"
if {$macro_count == 0} {
  fail "no macros found"
}

# Check the supplies
# Every supply pin must be on VDD or VSS, each grid must be whole, and a
# via4 must land on each SRAM supply pin.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        if {$unconnected < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}
# Cells are not yet legal on the rows, so the grid is checked without them.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} result] || !$result} {
    fail "power grid of $net_name is broken"
  }
}
# Inside a macro the grid has no met4 of its own, so a via from met4 there
# can only land on the macro's supply pin.
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "met4"} {
        lappend vias [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin_name {vccd1 vssd1} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set landed 0
    foreach via $vias {
      lassign $via via_net x1 y1 x2 y2
      if {$via_net eq [$net getName] && $x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
        incr landed
      }
    }
    if {$landed == 0} {
      fail "no met5 strap reaches [$inst getName]/$pin_name"
    }
  }
}

# Conclude
if {$failures > 0} {
  puts "ci_check: FAILED with $failures findings"
  exit 1
}
puts "ci_check: PASSED"
