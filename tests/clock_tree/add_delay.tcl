# Delay cells ahead of one pin

# Read the settings
foreach name {IN_DB OUT_DB INSTANCE COUNT} {
  if {![info exists ::env($name)]} {
    puts "add_delay: $name is not set"
    exit 1
  }
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  puts "add_delay: no instance $::env(INSTANCE) in $::env(IN_DB)"
  exit 1
}
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

# Put the chain between the pin and its net
set pin_name [expr {[info exists ::env(PIN)] ? $::env(PIN) : "A"}]
set input [$inst findITerm $pin_name]
if {$input eq "NULL" || [$input getNet] eq "NULL"} {
  puts "add_delay: $::env(INSTANCE) has no connected pin $pin_name"
  exit 1
}
set net [$input getNet]

# Lift the flow's do-not-touch marks, which forbid the edit
$inst setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
for {set index 0} {$index < $::env(COUNT)} {incr index} {
  set cell [odb::dbInst_create $block $master test_delay$index]
  set next [odb::dbNet_create $block test_delay$index]
  $next setSigType [$net getSigType]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set net $next
}
$input connect $net
global_connect
write_db $::env(OUT_DB)
puts "add_delay: $::env(COUNT) delay cells ahead of $::env(INSTANCE)/$pin_name, written to $::env(OUT_DB)"
