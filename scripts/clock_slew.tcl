# Clock pin slew at tt

set check_tag clock_slew
set check_name CLOCK_SLEW
set check_corner tt_025C_1v80
source [file join [file dirname [info script]] read_timing.tcl]
set slew_limit [setting SLEW_LIMIT 0.150]
set slew_margin [setting SLEW_MARGIN 0.120]

# Collect the slew at every register and SRAM clock pin
set slews {}
foreach clock {core_clk cfg_clk smp_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    give_up "no register clock pins on $clock"
  }
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || $value <= 0.0 || $value > 1e3} {
      give_up "no slew at [get_full_name $pin]"
    }
    lappend slews [list $value $pin]
  }
  puts "clock_slew: $clock reaches [llength $pins] register and SRAM clock pins"
}

# Check that the clock nets at those pins carry parasitics
set nets {}
foreach entry $slews {
  dict set nets [get_full_name [get_nets -of_objects [lindex $entry 1]]] [get_nets -of_objects [lindex $entry 1]]
}
set bare [bare_nets [dict values $nets]]
puts "clock_slew: [dict size $nets] nets at the clock pins, [llength $bare] without parasitics"
if {[llength $bare] > 0} {
  give_up "clock nets without parasitics, such as [lrange $bare 0 4]"
}

# Count the pins over the limit and the margin, by driver
set over_limit 0
set over_margin 0
set drivers {}
foreach entry $slews {
  lassign $entry value pin
  if {$value > $slew_limit} {
    incr over_limit
  }
  if {$value > $slew_margin} {
    incr over_margin
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    dict lappend drivers "[get_full_name $cell] ([get_property $cell ref_name])" $value
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst worst_pin
puts [format "clock_slew: worst %.3f ns at %s" $worst [get_full_name $worst_pin]]
puts [format "clock_slew: %d of %d pins over %.3f ns, %d over %.3f ns, behind %d drivers" \
  $over_limit [llength $slews] $slew_limit $over_margin $slew_margin [dict size $drivers]]

# Name the drivers with most pins over the margin
set ranked [lsort -integer -decreasing -index 1 [lmap {name values} $drivers {list $name [llength $values]}]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry name count
  puts [format "clock_slew: %3d pins over %.3f ns behind %s" $count $slew_margin $name]
}

# Conclude
if {$parasitics eq "placement"} {
  puts "clock_slew: figures are estimates from placement"
}
if {$over_limit > 0} {
  puts [format "clock_slew: FAIL %d clock pins over %.3f ns" $over_limit $slew_limit]
  puts "CLOCK_SLEW FAIL"
  exit 1
}
puts "CLOCK_SLEW PASS"
