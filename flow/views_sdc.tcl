# Hand-off constraints of csce in one mode

source flow/corners.tcl
set mode $::env(VIEWS_MODE)
set block_sdc $::env(VIEWS_BLOCK_SDC)
set views $::env(VIEWS_DIR)
set corners {ss tt ff}
read_corners $corners
read_db $::env(VIEWS_DB)
puts "views: opened $::env(VIEWS_DB) at [join $corners {, }]"

# Rename nets and cells as the final stage does
source flow/names.tcl
rename_for_readers views

# Read the block's constraints, then the parasitics of each corner
set ::clock_tree_built $::env(VIEWS_TREE)
read_sdc $block_sdc
foreach corner $corners {
  read_spef -corner $corner $views/csce_$corner.spef
}
puts "views: read [file tail $block_sdc] and the parasitics of each corner"

# Measure the mean register arrival of each clock at each corner
set arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    dict set arrival $name $corner [mean_clock_arrival $name $corner]
  }
  puts "views: $name mean arrival [join [lmap corner $corners {format {%s %.3f} $corner [dict get $arrival $name $corner]}] {, }] ns"
}
proc arrival_bound {clock side} {
  set values [dict values [dict get $::arrival $clock]]
  return [tcl::mathfunc::$side {*}$values]
}

# Write the constraints as the timer holds them, one statement a line
set raw $views/work/csce_${mode}_written.sdc
write_sdc -no_timestamp $raw
set channel [open $raw]
set statements [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel

# Ports of each bus, to shorten port lists
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}
proc port_list {names} {
  set counted [dict create]
  set single {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend counted $bus $name
    } else {
      lappend single $name
    }
  }
  set words $single
  dict for {bus bits} $counted {
    if {[llength $bits] == [dict get $::bus_width $bus]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}$bits
    }
  }
  set lines {}
  set line ""
  foreach word [lsort -dictionary $words] {
    if {$line ne "" && [string length "$line $word"] > 64} {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $word"]
  }
  lappend lines $line
  return "\[get_ports {[join $lines "\n  "]}\]"
}

# Sort the statements by kind
# Input and output delays come against the reference pin that the block's
# budgets name, and are turned into delays against the clock at the port.
set clocks {}
set cases {}
set loads [dict create]
set delays [dict create]
set exceptions {}
set skipped [dict create]
foreach statement $statements {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {$statement eq "" || [string match #* $statement]} {
    continue
  }
  set command [lindex [split $statement] 0]
  switch -- $command {
    create_clock - set_clock_uncertainty {
      lappend clocks $statement
    }
    set_case_analysis {
      lappend cases $statement
    }
    set_load {
      if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $statement -> value port]} {
        error "views: cannot read $statement"
      }
      dict lappend loads [format %.4f $value] $port
    }
    set_input_delay - set_output_delay {
      if {![regexp {^set_(input|output)_delay (\S+) } $statement -> direction value]
        || ![regexp { -clock \[get_clocks \{(\S+)\}\]} $statement -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]$} $statement -> port]
        || [regexp { -(rise|fall|clock_fall)\M} $statement]} {
        error "views: cannot read $statement"
      }
      set sides {min max}
      regexp { -(min|max)\M} $statement -> sides
      foreach side $sides {
        dict lappend delays [list $direction $clock $side $value] $port
      }
    }
    set_max_delay - set_false_path - set_min_delay - set_multicycle_path - set_clock_groups - set_disable_timing {
      # An exception between the block's own pins (the interpolator's
      # multicycle paths) times no port path, and the top cannot name its pins
      if {[regexp {get_(ports|clocks)} $statement]} {
        lappend exceptions $statement
      } else {
        dict incr skipped "$command inside the block"
      }
    }
    current_design - set_propagated_clock - set_driving_cell - set_timing_derate - set_max_transition - set_max_fanout {
      dict incr skipped $command
    }
    default {
      error "views: no rule for the hand-off of $statement"
    }
  }
}
puts "views: left to the top [join [lmap {command count} $skipped {format {%s (%d)} $command $count}] {, }]"

# Give each exception its reason
# Every exception of the block needs a rule here, so that a new one in the
# block's constraints stops the script rather than passing without reason.
set asynchronous_ports {}
proc exception_reason {statement} {
  if {[regexp {\-from (?:\[list )?\[get_ports} $statement]} {
    foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $statement] {
      lappend ::asynchronous_ports $port
    }
    return "Resets assert asynchronously and are released through reset_sync, and smp_clk_valid enters through sync_2ff. Each keeps a bound of one core period and has no hold check."
  }
  if {[regexp {\-from (?:\[list )?\[get_clocks} $statement] && [string match *smp_clk* $statement]} {
    return "Paths between the sample and the core or cfg registers pass the sample FIFO, read only below its Gray pointer, or a sync_2ff. Each keeps a bound of one core period and has no hold check."
  }
  error "views: no reason for the hand-off of $statement"
}

# Budgets against the clock at the port
# An input's -max takes the smallest mean arrival of its clock over the
# corners and its -min the largest, and an output the other way round, so
# that the delays below hold at every corner. The asynchronous inputs keep
# their zero delay, which only marks them as constrained.
set reasons [lmap statement $exceptions {exception_reason $statement}]
set budgets [dict create]
dict for {key ports} $delays {
  lassign $key direction clock side value
  foreach port $ports {
    if {$direction eq "input" && $port in $asynchronous_ports} {
      set shift 0.0
    } elseif {$direction eq "input"} {
      set shift [arrival_bound $clock [expr {$side eq "max" ? "min" : "max"}]]
    } else {
      set shift [expr {-[arrival_bound $clock $side]}]
    }
    dict lappend budgets [list $direction $clock $side [format %.3f [expr {$value + $shift}]]] $port
  }
}

# Wrap a comment
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [split $text] {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Write the hand-off file
set mode_titles {func "functional mode" shift "scan shift mode"}
set mode_reasons {
  func "test_mode and scan_en are held low, so the clock muxes pass the functional clocks, every scan flop takes D and the clock gates follow their enables."
  shift "test_mode and scan_en are held high, so scan_clk reaches every register through the clock muxes, every clock gate is open and every reset synchronizer passes its port straight through."
}
set out [open $views/csce_$mode.sdc w]
puts $out "# csce [dict get $mode_titles $mode], hand-off constraints"
puts $out "# Generated by flow/views_sdc.tcl from [file tail $::env(VIEWS_DB)] and [file tail $block_sdc]"
puts $out ""
puts $out "# Clocks at the block's ports"
foreach statement $clocks {
  puts $out $statement
}
puts $out "set_propagated_clock \[all_clocks\]"
puts $out ""
puts $out "# Mode"
puts $out [comment [dict get $mode_reasons $mode]]
foreach statement $cases {
  puts $out $statement
}
puts $out ""
puts $out [comment "The block's driving cells, derates and electrical limits are left to the top."]
puts $out ""
puts $out "# Load assumed by the budgets"
dict for {value ports} $loads {
  puts $out "set_load $value [port_list $ports]"
}
puts $out ""
puts $out "# Mean register arrival of each clock, ns"
foreach clock [lsort [dict keys $arrival]] {
  puts $out "# $clock [join [lmap corner $corners {format {%s %.3f} $corner [dict get $arrival $clock $corner]}] {, }]"
}
puts $out ""
puts $out "# Port budgets against the clock at the port"
puts $out "# The block's budgets count from the mean register arrival. Here an"
puts $out "# input's -max adds the smallest mean over the corners and its -min the"
puts $out "# largest, and an output's -max takes off the largest and its -min the"
puts $out "# smallest, so that each delay holds at every corner."
foreach key [lsort [dict keys $budgets]] {
  lassign $key direction clock side value
  puts $out "set_${direction}_delay $value -clock $clock -$side [port_list [dict get $budgets $key]]"
}
if {[llength $exceptions]} {
  puts $out ""
  puts $out "# Exceptions"
  set grouped [dict create]
  foreach statement $exceptions reason $reasons {
    dict lappend grouped $reason $statement
  }
  dict for {reason group} $grouped {
    puts $out [comment $reason]
    puts $out [join $group "\n"]
  }
}
close $out
puts "views: wrote csce_$mode.sdc, [dict size $budgets] budgets and [llength $exceptions] exceptions"
