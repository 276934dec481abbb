# Corners and wire settings of the stages from the tree on

source flow/layer_rc.tcl

# Define the corners and read their views
# Corners must be defined before any Liberty is read, so these stages read
# their own views rather than those of flow/common.tcl.
proc read_corners {corners} {
  set libraries [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB) tt $::env(TYPICAL_LIB)]
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $libraries $corner]
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# Wire parasitics, cells kept out and routing layers before global routing
# Clock wires run on met3 across and met4 up and down, as routed, rather
# than on met3 alone as the platform's setting has it.
proc set_tree_wires {} {
  set_layer_parasitics $::flow_corners
  foreach corner $::flow_corners {
    set_wire_rc -clock -layers {met3 met4} -corner $corner
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
}

# Extract each corner with its own calibre rules, as sign-off does
# OpenRCX reads each cut's resistance from the database, where
# set_layer_parasitics writes the kit's. Each extraction replaces the one
# before, so they pass through scratch SPEF files that are removed once read.
proc extract_corners {scratch} {
  set_layer_parasitics $::flow_corners

  # Clear the technology vias' own resistance
  # OpenRCX gives a via with none the resistance of its cuts and keeps it, so
  # a value left from any earlier extraction would override the kit's.
  foreach via [[ord::get_db_tech] getVias] {
    $via setResistance 0
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  set rules [dict create ss max tt nom ff min]
  foreach corner $::flow_corners {
    extract_parasitics -ext_model_file \
      $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef ${scratch}_$corner.spef
  }
  foreach corner $::flow_corners {
    read_spef -corner $corner ${scratch}_$corner.spef
    file delete ${scratch}_$corner.spef
  }
}

# List the worst slack, total negative slack and failing endpoints of each clock and corner
proc timing_summary {} {
  set summary {}
  foreach corner $::flow_corners {
    foreach clock {core_clk cfg_clk smp_clk} {
      foreach {delay kind} {max setup min hold} {
        set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
        set slack [expr {$worst eq "" ? "none" : [format %.3f [get_property [lindex $worst 0] slack]]}]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set total [expr {$total + [get_property $path slack]}]
          incr failing
        }
        lappend summary "${kind}_wns_${clock}_$corner=$slack" "${kind}_tns_${clock}_$corner=[format %.3f $total]" \
          "${kind}_failing_${clock}_$corner=$failing"
      }
    }
  }
  return $summary
}

# Write a timing summary to reports/STAGE_summary.txt and the log
proc report_stage {label stage} {
  global reports
  set summary [timing_summary]
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel [join $summary "\n"]
  close $channel
  puts "$label: [join $summary {, }]"
}
