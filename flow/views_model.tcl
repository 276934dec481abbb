# Corrections to write_timing_model models

# List the timing groups of a model as pin, direction, related pin and type
proc model_arcs {text} {
  set arcs {}
  set pin ""
  set direction ""
  set related ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $related ne ""} {
      lappend arcs [list $pin $direction $related $type]
    }
  }
  return $arcs
}

# Add an offset to every number in the quoted lists of a line
proc shift_quoted {line offset} {
  set result ""
  while {[regexp -indices {"([^"]*)"} $line whole inner]} {
    lassign $whole start end
    lassign $inner first last
    set moved [lmap number [split [string range $line $first $last] ,] {
      format %.5f [expr {[string trim $number] + $offset}]
    }]
    append result [string range $line 0 [expr {$start - 1}]] "\"[join $moved ,]\""
    set line [string range $line [expr {$end + 1}] end]
  }
  return "$result$line"
}

# Move the values of chosen tables
# Shifts are keyed by pin, related pin, timing type and table name
# (cell_rise, cell_fall, rise_constraint or fall_constraint), in ns.
proc shift_tables {text shifts} {
  set pin ""
  set related ""
  set type ""
  set offset ""
  set moving 0
  set found [dict create]
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set key [list $pin $related $type $table]
      set offset [expr {[dict exists $shifts $key] ? [dict get $shifts $key] : ""}]
      if {$offset ne ""} {
        dict set found $key 1
      }
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set offset ""
    }
    if {$offset ne "" && [regexp {^\s*values\(} $line]} {
      set moving 1
    }
    if {$moving} {
      set line [shift_quoted $line $offset]
      if {[regexp {\);\s*$} $line]} {
        set moving 0
        set offset ""
      }
    }
    lappend lines $line
  }
  dict for {key offset} $shifts {
    if {![dict exists $found $key]} {
      error "views: no table [join $key /] in the model"
    }
  }
  return [join $lines "\n"]
}

# Clock whose source is a port
proc clock_at_port {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  error "views: no clock at port $name"
}

# Arrival at an output port from one clock edge, or empty without a path
proc output_arrival {port clock clock_edge edge delay} {
  set paths [find_timing_paths -${clock_edge}_from $clock -${edge}_to $port -path_delay $delay]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

# Shifts that turn the late model's output arcs into the earliest arrivals
# The writer builds each output table from the latest arrival at the port
# plus the driver's delay change with load. The early model keeps that
# change and starts from the earliest arrival of the same clock edge and
# output edge instead. The result is a dict of shifts and a list of the
# outputs moved by more than the limit, in ns.
proc early_shifts {text limit} {
  set shifts [dict create]
  set moved {}
  foreach arc [model_arcs $text] {
    lassign $arc pin direction related type
    if {$direction ne "output" || $type ni {rising_edge falling_edge}} {
      continue
    }
    set port [get_ports $pin]
    set clock [clock_at_port $related]
    set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set largest 0.0
    foreach edge {rise fall} {
      set earliest [output_arrival $port $clock $clock_edge $edge min]
      set latest [output_arrival $port $clock $clock_edge $edge max]
      if {$latest eq ""} {
        error "views: no $edge path from [get_name $clock] to $pin for the early model"
      }

      # Keep the table of a path without a hold check
      # The early arc is then never timed, at the top as in the block.
      if {$earliest eq ""} {
        continue
      }
      set offset [expr {$earliest - $latest}]
      dict set shifts [list $pin $related $type cell_$edge] $offset
      set largest [expr {min($largest, $offset)}]
    }
    if {-$largest > $limit} {
      lappend moved [format "%s (%.3f ns)" $pin [expr {-$largest}]]
    }
  }
  return [list $shifts $moved]
}

# Bounds of the constraints that ignore clock latency
# Each gives its start ports or clocks and its end clocks. A bound of
# another form stops the script, since the setup arcs below would not be
# corrected for it.
proc latency_free_bounds {scratch} {
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  set statements [split [string map [list "\\\n" " "] [read $channel]] "\n"]
  close $channel
  file delete $scratch
  set bounds {}
  foreach statement $statements {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {![string match "set_max_delay *" $statement] || ![string match "*-ignore_clock_latency*" $statement]} {
      continue
    }
    if {![regexp {^set_max_delay -ignore_clock_latency -from (.*?)(?: -to (.*))? \S+$} $statement -> from to]
      || [regexp {get_(pins|cells|nets)|-through|-(rise|fall)_} $statement]
      || [regexp {get_ports} $to]} {
      error "views: no rule for the timing model under $statement"
    }
    set names [dict create ports {} clocks {} to_clocks {}]
    foreach {match kind list} [regexp -all -inline {get_(ports|clocks) \{([^\}]+)\}} $from] {
      dict lappend names $kind {*}$list
    }
    foreach {match kind list} [regexp -all -inline {get_clocks \{([^\}]+)\}} $to] {
      dict lappend names to_clocks {*}$list
    }
    lappend bounds $names
  }
  return $bounds
}

# Whether a path from an input port falls under a bound without latency
proc ignores_latency {bounds port launch capture} {
  foreach bound $bounds {
    set from [expr {$port in [dict get $bound ports] || $launch in [dict get $bound clocks]}]
    set to [expr {![llength [dict get $bound to_clocks]] || $capture in [dict get $bound to_clocks]}]
    if {$from && $to} {
      return 1
    }
  }
  return 0
}

# Shifts that give back the capture insertion under such bounds
# The writer takes the capturing register's clock insertion off every
# setup arc. A bound that ignores clock latency does not count it, so the
# arcs of the inputs under one get it back, edge by edge, from the
# block's worst path to the arc's clock.
proc latency_shifts {text bounds} {
  set shifts [dict create]
  set corrected {}
  foreach arc [model_arcs $text] {
    lassign $arc pin direction related type
    if {$direction ne "input" || ![regexp {^(setup|recovery)_(rising|falling)$} $type]} {
      continue
    }
    set clock [clock_at_port $related]
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay max]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set launch [get_property $path startpoint_clock]
      set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
      if {[$path is_path_delay] && [ignores_latency $bounds $pin $launch [get_name $clock]]} {
        set insertion [sta::time_sta_ui [$path target_clk_delay]]
        dict set shifts [list $pin $related $type ${edge}_constraint] $insertion
        lappend corrected [format "%s %s to %s +%.3f ns" $pin $edge [get_name $clock] $insertion]
      }
    }
  }
  return [list $shifts $corrected]
}
