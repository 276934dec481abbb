# Power grid of csce

source flow/common.tcl
open_stage 2_floorplan

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Horizontal met5 straps cross the die, and vertical met4 straps stop at the
# macro halos. The supply pins are added at the straps' ends below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 40.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply pins to the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Add the supply pins at the met5 strap ends
# The receiver top feeds the block at the west and east ends of each met5
# strap, so only those ends are pins. A pin along the whole strap would let
# the IR analysis feed the grid everywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round(3.2 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box getDX] < [$box getDY]} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x1 [$box yMin] $x2 [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "pdn: no met5 strap of $net_name reaches both die edges"
  }
  puts "pdn: $ends supply pins of $net_name at the met5 strap ends"
}

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
puts "pdn: done"
