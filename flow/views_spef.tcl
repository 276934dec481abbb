# Parasitics of csce at one corner

source flow/corners.tcl
set corner $::env(VIEWS_CORNER)
read_corners [list $corner]
read_db $::env(VIEWS_DB)
puts "views: opened $::env(VIEWS_DB) at $corner"

# Rename nets and cells as the final stage does
# Before the final stage some tree nets share their buffers' names, which
# a Verilog netlist cannot hold and whose SPEF nodes the reader takes for
# pins and drops.
source flow/names.tcl
rename_for_readers views

set views $::env(VIEWS_DIR)
file mkdir $views/work
set spef $views/csce_$corner.spef

# Find out whether the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Extract a routed layout with the corner's rules
# The slow corner takes the maximum RC rules and the fast one the minimum,
# as sign-off pairs them. A database without routes gets the estimate of
# the latest stage with the flow's layer RC of the corner, taken from the
# same rules.
set rules [dict create ss max tt nom ff min]
if {$routed} {
  set rule_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rule_file
  write_spef $spef
  set source "extracted with [file tail $rule_file]"
} else {
  set_layer_parasitics [list $corner]
  if {[grt::have_routes]} {
    set stage global_routing
  } else {
    set stage placement
  }
  estimate_parasitics -$stage -spef_file $spef
  set source "estimated from [string map {_ { }} $stage] with the [dict get $rules $corner] rules' layer RC of flow/layer_rc.tcl, not extracted"
}

# The extractor only reports a layout without parasitics, so stop here
if {![file exists $spef]} {
  error "views: no SPEF written for $corner"
}

# Note the source for the models and constraints
set channel [open $views/work/csce_$corner.parasitics w]
puts $channel $source
close $channel
puts "views: csce_$corner.spef $source"
