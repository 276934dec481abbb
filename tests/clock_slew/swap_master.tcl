# Swap the master of one cell

# Read the settings
foreach name {IN_DB OUT_DB INSTANCE MASTER} {
  if {![info exists ::env($name)]} {
    puts "swap_master: $name is not set"
    exit 1
  }
}
read_db $::env(IN_DB)
set inst [[ord::get_db_block] findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  puts "swap_master: no instance $::env(INSTANCE) in $::env(IN_DB)"
  exit 1
}
set master [[ord::get_db] findMaster $::env(MASTER)]
if {$master eq "NULL"} {
  puts "swap_master: no master $::env(MASTER)"
  exit 1
}

# Lift the flow's do-not-touch mark, which forbids the swap
$inst setDoNotTouch 0
set old [[$inst getMaster] getName]
if {![$inst swapMaster $master]} {
  puts "swap_master: $old of $::env(INSTANCE) cannot become $::env(MASTER)"
  exit 1
}
write_db $::env(OUT_DB)
puts "swap_master: $::env(INSTANCE) is now $::env(MASTER) in place of $old, written to $::env(OUT_DB)"
