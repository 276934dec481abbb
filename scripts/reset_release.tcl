# Reset release spread

set check_tag reset_release
set check_name RESET_RELEASE
set spread_limit 1.5
source [file join [file dirname [info script]] read_timing.tcl]

# Find the reset synchronizers
# Of the synchronizer scopes that synthesis lists, those with a second
# release stage are reset_sync instances.
set scope_file [setting SYNCHRONIZERS $build/synchronizers.txt]
if {![file readable $scope_file]} {
  give_up "cannot read $scope_file"
}
set channel [open $scope_file]
set scopes [split [string trim [read $channel]] "\n"]
close $channel
set synchronizers {}
foreach scope $scopes {
  set stage [get_cells -quiet $scope.release_stage2_reg]
  if {$stage ne ""} {
    lappend synchronizers $scope $stage
  }
}
puts "reset_release: [expr {[llength $synchronizers] / 2}] reset synchronizers among [llength $scopes] synchronizer scopes"
if {[llength $synchronizers] == 0} {
  give_up "no reset_sync instance found"
}

set repeaters {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_}

# Follow a release net through buffers and the test mux to the reset pins
# Returns the asynchronous pins, other loads and the nets passed. Scan
# data pins are skipped, since a chain may pass through the stage.
proc release_loads {net} {
  set async {}
  set other {}
  set nets [list $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$port in {RESET_B SET_B}} {
      lappend async $pin
    } elseif {$port eq "SCD"} {
      continue
    } elseif {[regexp $::repeaters $master] && $port eq "A"
        || [regexp {__mux2_} $master] && $port in {A0 A1}} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      if {$output ne ""} {
        lassign [release_loads $output] below_async below_other below_nets
        lappend async {*}$below_async
        lappend other {*}$below_other
        lappend nets {*}$below_nets
      }
    } else {
      lappend other $pin
    }
  }
  return [list $async $other $nets]
}

# Measure the release at every pin of each synchronizer
# The release is the rising edge at an active-low pin, launched by the
# second stage on its domain clock, and each arrival is the late one.
set failures 0
set rows {}
set all_released {}
foreach {scope stage} $synchronizers {
  set q [get_pins -of_objects $stage -filter "lib_pin_name==Q"]
  lassign [release_loads [get_nets -of_objects $q]] pins other nets
  if {[llength $pins] == 0} {
    give_up "$scope releases no asynchronous pin"
  }
  set bare [bare_nets $nets]
  if {[llength $bare] > 0} {
    give_up "reset nets of $scope without parasitics, such as [lrange $bare 0 4]"
  }
  lappend all_released {*}$pins
  set arrivals {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "no release arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $value [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  lappend rows [list $scope [llength $pins] [llength $other] [llength $nets] $first $last $first_pin $last_pin]
  foreach pin [lrange $other 0 2] {
    puts "reset_release: $scope also drives [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name]), not timed here"
  }
}

# Account for the asynchronous pins that no synchronizer releases
# Each must be driven from a reset port or a tie cell through repeaters,
# as the synchronizer stages themselves are.
proc pin_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set ports [get_ports -quiet -of_objects $net]
    if {$ports ne ""} {
      return "port [get_full_name [lindex $ports 0]]"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return "nothing"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *__conb_* $master]} {
      return "tie"
    }
    if {![regexp $::repeaters $master]} {
      return "[get_full_name $cell] ($master)"
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==A"]]
  }
  return "nothing"
}
set released {}
foreach pin $all_released {
  dict set released [get_full_name $pin] 1
}
set unreleased {}
foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name==RESET_B"] {
  if {![dict exists $released [get_full_name $pin]]} {
    dict lappend unreleased [pin_source $pin] [get_full_name $pin]
  }
}
foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name==SET_B"] {
  if {![dict exists $released [get_full_name $pin]]} {
    dict lappend unreleased [pin_source $pin] [get_full_name $pin]
  }
}
dict for {source pins} $unreleased {
  puts "reset_release: [llength $pins] asynchronous pins driven from $source, such as [lindex $pins 0]"
  if {![regexp {^port (core|cfg|smp)_rst_n$|^tie$} $source]} {
    puts "reset_release: FAIL [llength $pins] asynchronous pins neither released by a synchronizer nor driven from a reset port"
    incr failures
  }
}
puts "reset_release: [dict size $released] asynchronous pins released by synchronizers"

# Report and judge each synchronizer
puts [format "%-32s %6s %6s %5s %9s %9s %9s" synchronizer pins other nets "first ns" "last ns" "spread ns"]
foreach row $rows {
  lassign $row scope count other nets first last
  puts [format "%-32s %6d %6d %5d %9.3f %9.3f %9.3f" $scope $count $other $nets $first $last [expr {$last - $first}]]
}
foreach row $rows {
  lassign $row scope count other nets first last first_pin last_pin
  set spread [expr {$last - $first}]
  if {$spread > $spread_limit} {
    puts [format "reset_release: FAIL %s spread %.3f ns, from %s to %s, above %.1f ns" \
      $scope $spread $first_pin $last_pin $spread_limit]
    incr failures
  }
}

# Conclude
if {$parasitics eq "placement"} {
  puts "reset_release: figures are estimates from placement"
}
if {$failures > 0} {
  puts "reset_release: $failures of [llength $rows] synchronizers spread their release over more than $spread_limit ns"
  puts "RESET_RELEASE FAIL"
  exit 1
}
puts "reset_release: every release within $spread_limit ns"
puts "RESET_RELEASE PASS"
