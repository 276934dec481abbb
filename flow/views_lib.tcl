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

# Find the outputs whose earliest arrival the model gives too late
# The writer keeps only the latest path to each output edge. Where an
# earlier path exists, the model's earliest arrival is later than the
# block's, and hold at the top is optimistic by the difference. The
# derates come off first, since the writer leaves them out too, and the
# limit is the hand-off check's 0.01 ns. Below it lie the few ps between
# the early and late clock arrival of a built tree.
unset_timing_derate
set late_outputs {}
foreach port [all_outputs] {
  set earliest {}
  set model_earliest {}
  foreach edge {rise fall} {
    foreach delay {min max} {
      set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
      if {[llength $paths] && [get_property [lindex $paths 0] startpoint_clock] ni {"" NULL}} {
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        if {$delay eq "min"} {
          lappend earliest $arrival
        } else {
          lappend model_earliest $arrival
        }
      }
    }
  }
  if {[llength $earliest] && [llength $model_earliest]} {
    set difference [expr {[tcl::mathfunc::min {*}$model_earliest] - [tcl::mathfunc::min {*}$earliest]}]
    if {$difference > 0.010} {
      lappend late_outputs [format "%s by %.3f ns" [get_name $port] $difference]
    }
  }
}
puts "views: [llength $late_outputs] outputs with an earliest arrival over 0.01 ns later in the model than in the block"
if {[llength $late_outputs]} {
  set late_note "The writer keeps the latest path to each output edge, so the model gives the earliest arrival too late, and hold at the top is optimistic, at [join $late_outputs {, }]. The block's netlist and parasitics give the true figure."
} else {
  set late_note "No output's earliest arrival lies more than 0.01 ns before the latest for its edge, so the model's one arc for each edge also serves hold at the top."
}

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
set channel [open $raw]
set text [read $channel]
close $channel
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
set channel [open $views/csce_$corner.lib w]
puts $channel [comment $source]
puts $channel [comment $derate_note]
puts $channel [comment $sram_note]
puts $channel [comment $late_note]
puts -nonewline $channel $text
close $channel
puts "views: wrote csce_$corner.lib"
