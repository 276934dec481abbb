# Scan flops swapped for a larger drive

foreach name {IN_DB OUT_DB} {
  if {![info exists ::env($name)]} {
    puts "upsize_flops: $name is not set"
    exit 1
  }
}
read_db $::env(IN_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__sdfrtp)_1$} $master -> base]} {
    $inst swapMaster [$db findMaster ${base}_4]
    incr swapped
  }
}
write_db $::env(OUT_DB)
puts "upsize_flops: $swapped scan flops swapped from drive 1 to 4, written to $::env(OUT_DB)"
