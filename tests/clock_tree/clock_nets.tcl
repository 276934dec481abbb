# Clock nets of a database

# Walk each register and SRAM clock pin back through the tree cells that
# scripts/clock_tree.tcl passes, and write one net name a line.
if {![info exists ::env(CLOCK_NETS)]} {
  puts "clock_nets: CLOCK_NETS is not set"
  exit 1
}
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
  puts "clock_nets: no register clock pins"
  exit 1
}
set seen [dict create]
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne "" && ![dict exists $seen [get_full_name $net]]} {
    dict set seen [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {__s?dlclkp_} $master]} {
      set input CLK
    } elseif {[regexp {__mux2_} $master]} {
      set input A0
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
      set input A
    } else {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==$input"]]
  }
}
set file [open $::env(CLOCK_NETS) w]
puts $file [join [dict keys $seen] "\n"]
close $file
puts "clock_nets: [dict size $seen] clock nets behind [llength $pins] clock pins, written to $::env(CLOCK_NETS)"
