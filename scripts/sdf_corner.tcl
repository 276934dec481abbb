# Netlist and SDF of csce at one corner

source flow/corners.tcl
source flow/names.tcl
set corner $::env(SDF_CORNER)
set out $::env(SDF_DIR)
read_corners [list $corner]
read_db $::env(SDF_DB)
puts "sdf: opened $::env(SDF_DB) at $corner"
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
file mkdir $out

# Take the final stage's renames, so that the names match its netlist
rename_for_readers sdf

# Give every cell a plain name
# Icarus splits an SDF instance name at each escaped dot and bracket
# (u_capture\.accepting_reg), so such a name finds no cell. Each character
# other than a letter, digit or underscore becomes an underscore.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {[^A-Za-z0-9_]} $name]} {
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$block findInst $plain] ne "NULL" || ![$inst rename $plain]} {
      error "sdf: cannot rename $name to $plain"
    }
    incr renamed
  }
}
puts "sdf: $renamed cells given plain names"

# Find out whether the database is detail-routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Extract a routed layout as the final stage does
# A database read from disk keeps no global route, so without detailed
# routes the wires are estimated from placement with the corner's layer RC.
set_layer_parasitics [list $corner]
if {$routed} {
  foreach via [[ord::get_db_tech] getVias] {
    $via setResistance 0
  }
  set rules [dict create ss max tt nom ff min]
  set rule_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.[dict get $rules $corner].calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rule_file
  write_spef $out/csce_$corner.spef
  read_spef -corner $corner $out/csce_$corner.spef
  set source "extracted with [file tail $rule_file]"
} else {
  estimate_parasitics -placement
  set source "estimated from placement with the corner's layer RC"
}
puts "sdf: parasitics $source"

# Write the netlist and the delays
write_verilog $out/csce_$corner.v
write_sdf -scene $corner -divider . -digits 4 -no_timestamp $out/csce_$corner.sdf
set channel [open $out/csce_$corner.parasitics w]
puts $channel $source
close $channel
puts "sdf: wrote csce_$corner.v and csce_$corner.sdf"
