# Timing model of csce at one corner

# Load one corner alone
# With several corners loaded the model of the fast corner takes the slow
# clock-to-output and hides hold, so each corner has a session of its own.
source flow/corners.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
read_corners [list $corner]
read_db $::env(VIEWS_DB)
puts "views: opened $::env(VIEWS_DB) at $corner"

# Rename nets and cells as the final stage does
source flow/names.tcl
rename_for_readers views

# Read the functional constraints without the driving cell, then parasitics
# The port budgets ask for the mean clock arrival as the SDC is read, so
# the SPEF comes after it.
set ::clock_tree_built $::env(VIEWS_TREE)
set sdc $views/work/csce_func_undriven.sdc
read_sdc $sdc
read_spef $views/csce_$corner.spef
set channel [open $views/work/csce_$corner.parasitics]
set parasitics [string trim [read $channel]]
close $channel
puts "views: read [file tail $sdc], parasitics $parasitics"

# Write the model
set raw $views/work/csce_${corner}_model.lib
write_timing_model -library_name csce_$corner -cell_name csce $raw
puts "views: wrote the model of $corner"

# Find the ports whose worst paths pass an SRAM
proc through_sram {path} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      set cell [get_cells -quiet [string range $name 0 [expr {$slash - 1}]]]
      if {$cell ne "" && [get_property $cell ref_name] eq $::env(SRAM_NAME)} {
        return 1
      }
    }
  }
  return 0
}
set sram_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $paths] && [through_sram [lindex $paths 0]] && $name ni $sram_ports} {
      lappend sram_ports $name
    }
  }
}
puts "views: [llength $sram_ports] ports with a worst path through an SRAM"

# Correct the model and derive the early one
# Both corrections are measured without the derates, which the writer
# leaves out too.
source flow/views_model.tcl
unset_timing_derate
set channel [open $raw]
set text [read $channel]
close $channel
lassign [latency_shifts $text [latency_free_bounds $views/work/csce_${corner}_written.sdc]] shifts corrected
set text [shift_tables $text $shifts]
puts "views: [llength $corrected] setup arcs given back the capture insertion[expr {[llength $corrected] ? ": [join $corrected {, }]" : ""}]"
lassign [early_shifts $text 0.010] early_table_shifts early_outputs
puts "views: [llength $early_outputs] outputs whose earliest arrival lies over 0.01 ns before the latest[expr {[llength $early_outputs] ? ": [join $early_outputs {, }]" : ""}]"
if {[llength $corrected]} {
  set latency_note "Setup arcs under a max delay that ignores clock latency keep the capture insertion, which the writer takes off: [join $corrected {, }]."
} else {
  set latency_note "No setup arc lies under a max delay that ignores clock latency."
}
set pair_note "Read csce_${corner}_early.lib with read_liberty -min beside this model, which gives the latest output arrivals only."
if {[llength $early_outputs]} {
  append pair_note " The earliest lie more than 0.01 ns before them at [join $early_outputs {, }]."
}
set early_note "Earliest output arrivals of csce at $corner, read with read_liberty -min beside csce_$corner.lib. Only the output arcs' delay tables differ from that model."

# Say where the model rests on the SRAMs' typical view
# The writer leaves out the constraints' derates, so the model says so.
set derate_note "The writer leaves out the derates of the block's constraints (5% on cells and nets, 10% on the SRAMs), which the top applies to this model."
if {$corner eq "tt"} {
  set sram_note "The SRAM macros are timed with their own typical view."
} elseif {[llength $sram_ports]} {
  set sram_note "Estimate: the SRAM macros have a typical view only, which this $corner model reads, so the arcs of [join $sram_ports {, }] are estimates."
} else {
  set sram_note "The SRAM macros have a typical view only, which this $corner model reads. No port's worst setup, hold or output path passes an SRAM, so no arc rests on that view."
}

# Wrap a comment
proc comment {text} {
  set lines {}
  set line "/*"
  foreach word [split $text] {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "  "
    }
    append line " $word"
  }
  return "[join [concat $lines [list $line]] "\n"] */"
}

# Turn the supply pins into supply pins of the model
# The writer gives VDD and VSS as signal inputs, which a top netlist
# without supply pins would leave unconnected.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: no nominal voltage in the model of $corner"
}
set supplies {VDD primary_power VSS primary_ground}
foreach {pin type} $supplies {
  set pattern "\n(\\s*)pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "\n\\1pg_pin(\"$pin\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$pin\";\n\\1}"
  if {![regsub $pattern $text $replacement text]} {
    error "views: no supply pin $pin in the model of $corner"
  }
}
set voltage_map "  voltage_map(\"VDD\", $voltage);\n  voltage_map(\"VSS\", 0.0);\n"
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text

# Name the generator, the source and the estimate
set source "Generated by flow/views_lib.tcl from [file tail $::env(VIEWS_DB)] at $corner, parasitics $parasitics"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$source\";" text]} {
  error "views: no comment attribute in the model of $corner"
}

# Write the late and the early model
set early [shift_tables $text $early_table_shifts]
if {![regsub "library \\(csce_$corner\\)" $early "library (csce_${corner}_early)" early]} {
  error "views: no library csce_$corner in the model of $corner"
}
set channel [open $views/csce_$corner.lib w]
puts $channel [comment $source]
puts $channel [comment $derate_note]
puts $channel [comment $sram_note]
puts $channel [comment $latency_note]
puts $channel [comment $pair_note]
puts -nonewline $channel $text
close $channel
set channel [open $views/csce_${corner}_early.lib w]
puts $channel [comment $source]
puts $channel [comment $early_note]
puts $channel [comment $derate_note]
puts $channel [comment $sram_note]
puts $channel [comment $latency_note]
puts -nonewline $channel $early
close $channel
puts "views: wrote csce_$corner.lib and csce_${corner}_early.lib"
