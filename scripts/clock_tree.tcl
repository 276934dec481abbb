# Clock insertion and skew

set check_tag clock_tree
set check_name CLOCK_TREE
set latency_limits {core_clk 3.5 cfg_clk 3.5 smp_clk 3.0}
set skew_limit 0.6
set crossing_limit 0.6
source [file join [file dirname [info script]] read_timing.tcl]

set failures 0
proc fail {message} {
  puts "clock_tree: FAIL $message"
  incr ::failures
}

# Walk a clock net back to its port
# Returns the domain and the nets passed. The walk takes the functional
# leg (A0) of a clock mux, and the first root gate that it meets names
# the domain.
set root_gates {smp_gate sample search_gate search est_gate estimator}
proc walk_clock {net} {
  global walked root_gates
  set net_name [get_full_name $net]
  if {[info exists walked($net_name)]} {
    return $walked($net_name)
  }
  set result [list "" [list $net]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {__s?dlclkp_} $master]} {
      set input CLK
    } elseif {[regexp {__mux2_} $master]} {
      set input A0
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
      set input A
    } else {
      give_up "clock net $net_name is driven by $name ($master), which the walk does not pass"
    }
    set input_pin [get_pins -of_objects $cell -filter "lib_pin_name==$input"]
    set upstream [get_nets -quiet -of_objects $input_pin]
    if {$upstream eq ""} {
      give_up "$name/$input is not connected"
    }
    lassign [walk_clock $upstream] domain nets
    foreach {gate label} $root_gates {
      if {$domain eq "" && [string match $gate.* $name]} {
        set domain $label
      }
    }
    set result [list $domain [concat $nets [list $net]]]
  }
  set walked($net_name) $result
  return $result
}

# Collect the arrival at every register and SRAM clock pin
# Arrivals are the late ones of the rising edge, counted from that edge.
set free_names {core_clk {core free} cfg_clk cfg smp_clk {sample free}}
set tree_nets {}
set pin_cells {}
set domains {}
set clock_pins {}
foreach {clock limit} $latency_limits {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    give_up "clock $clock is not defined by [file tail $sdc]"
  }
  set edge [lindex [$clock_object waveform] 0]
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    give_up "no register clock pins on $clock"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      give_up "$name is reached by both [lindex [dict get $clock_pins $name] 0] and $clock"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "no arrival of $clock at $name"
    }
    set latency [expr {$value - $edge}]
    lassign [walk_clock [get_nets -of_objects $pin]] domain nets
    if {$domain eq ""} {
      set domain [dict get $free_names $clock]
    }
    foreach net $nets {
      dict set tree_nets [get_full_name $net] $net
    }
    dict set clock_pins $name [list $clock $latency]
    dict set pin_cells $name [get_cells -of_objects $pin]
    dict lappend domains [list $clock $domain] [list $latency $name]
  }
  puts "clock_tree: $clock reaches [llength $pins] register and SRAM clock pins"
}

set unclocked [expr {[llength [all_registers -edge_triggered -clock_pins]] - [dict size $clock_pins]}]
if {$unclocked != 0} {
  give_up "$unclocked register clock pins are reached by none of [join [dict keys $latency_limits] {, }]"
}

# Check that the trees carry parasitics
set bare [bare_nets [dict values $tree_nets]]
puts "clock_tree: [dict size $tree_nets] clock nets, [llength $bare] without parasitics"
if {[llength $bare] > 0} {
  give_up "clock nets without parasitics, such as [lrange $bare 0 4]"
}

# Report each domain and clock
puts [format "%-9s %-12s %7s %9s %9s %9s" clock domain pins "first ns" "last ns" "skew ns"]
foreach {clock limit} $latency_limits {
  set all {}
  foreach key [lsort [dict keys $domains]] {
    if {[lindex $key 0] ne $clock} {
      continue
    }
    set sorted [lsort -real -index 0 [dict get $domains $key]]
    lappend all {*}$sorted
    puts [format "%-9s %-12s %7d %9.3f %9.3f %9.3f" $clock [lindex $key 1] [llength $sorted] \
      [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
  }
  set sorted [lsort -real -index 0 $all]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  puts [format "%-9s %-12s %7d %9.3f %9.3f %9.3f" $clock all [llength $sorted] $first $last [expr {$last - $first}]]
  dict set worst $clock [list $first $first_pin $last $last_pin]
}

# Judge latency and skew of each clock
foreach {clock limit} $latency_limits {
  lassign [dict get $worst $clock] first first_pin last last_pin
  set skew [expr {$last - $first}]
  puts [format "clock_tree: %s latency %.3f ns at %s, limit %.1f ns" $clock $last $last_pin $limit]
  if {$last > $limit} {
    fail [format "%s latency %.3f ns, above %.1f ns" $clock $last $limit]
  }
  puts [format "clock_tree: %s skew %.3f ns, from %s to %s, limit %.1f ns" $clock $skew $first_pin $last_pin $skew_limit]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns, above %.1f ns" $clock $skew $skew_limit]
  }
}

# Find the clock pin that captures an endpoint
# An SRAM has a clock for each port, named by the port's digit.
foreach name [dict keys $clock_pins] {
  dict lappend cell_clock_pins [file dirname $name] $name
}
proc capture_pin {endpoint} {
  set cell [file dirname $endpoint]
  if {![dict exists $::cell_clock_pins $cell]} {
    return ""
  }
  set pins [dict get $::cell_clock_pins $cell]
  if {[llength $pins] == 1} {
    return [lindex $pins 0]
  }
  if {![regexp {([0-9])(\[[0-9]+\])?$} [file tail $endpoint] -> port]} {
    give_up "cannot tell which clock of $cell captures $endpoint"
  }
  set pin [lsearch -inline -glob $pins */clk$port]
  if {$pin eq ""} {
    give_up "cannot tell which clock of $cell captures $endpoint"
  }
  return $pin
}

# Pair the launch and capture registers of every core/cfg path
# Paths from cfg run forward from each cfg register, paths into cfg back
# from each, both on enabled arcs only.
set pairs {}
dict for {cfg_pin entry} $clock_pins {
  if {[lindex $entry 0] ne "cfg_clk"} {
    continue
  }
  set cell [dict get $pin_cells $cfg_pin]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {$outputs ne ""} {
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set capture [capture_pin [get_full_name $endpoint]]
      if {$capture ne "" && [lindex [dict get $clock_pins $capture] 0] eq "core_clk"} {
        dict set pairs [list $cfg_pin $capture] 1
      }
    }
  }
  if {$inputs ne ""} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      set launch [get_full_name $start]
      if {[dict exists $clock_pins $launch] && [lindex [dict get $clock_pins $launch] 0] eq "core_clk"} {
        dict set pairs [list $launch $cfg_pin] 1
      }
    }
  }
}
if {[dict size $pairs] == 0} {
  give_up "no path between core_clk and cfg_clk registers found"
}

# Judge the skew of every crossing pair
set low {}
set high {}
set directions {}
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  set skew [expr {[lindex [dict get $clock_pins $capture] 1] - [lindex [dict get $clock_pins $launch] 1]}]
  dict incr directions "[lindex [dict get $clock_pins $launch] 0] to [lindex [dict get $clock_pins $capture] 0]"
  if {$low eq "" || $skew < [lindex $low 0]} {
    set low [list $skew $launch $capture]
  }
  if {$high eq "" || $skew > [lindex $high 0]} {
    set high [list $skew $launch $capture]
  }
}
dict for {direction count} $directions {
  puts "clock_tree: $count register pairs from $direction"
}
foreach extreme [list $low $high] {
  lassign $extreme skew launch capture
  puts [format "clock_tree: crossing skew %+.3f ns, launch %s, capture %s" $skew $launch $capture]
  if {abs($skew) > $crossing_limit} {
    fail [format "crossing skew %+.3f ns, beyond %.1f ns" $skew $crossing_limit]
  }
}

# Conclude
if {$parasitics eq "placement"} {
  puts "clock_tree: figures are estimates from placement"
}
if {$failures > 0} {
  puts "clock_tree: $failures findings"
  puts "CLOCK_TREE FAIL"
  exit 1
}
puts "CLOCK_TREE PASS"
