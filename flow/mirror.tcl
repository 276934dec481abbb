# Mirror cells to shorten wires, in a process of its own
# Run by mirror_cells (flow/legalize.tcl): reads MIRROR_DB, runs
# optimize_mirroring and writes to MIRROR_LIST each instance whose
# orientation changed, with its new orientation and origin, sorted by name.
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}
optimize_mirroring
set changed {}
foreach inst [$block getInsts] {
  set now [list [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne [dict get $before [$inst getName]]} {
    lappend changed [list [$inst getName] {*}$now]
  }
}
set channel [open $::env(MIRROR_LIST) w]
foreach line [lsort -index 0 $changed] {
  puts $channel $line
}
close $channel
puts "mirror: [llength $changed] instances changed"
