# Parasitics of the flow against the calibre extraction

# Read the corners
set out $::env(RC_OUT)
file mkdir $out
set libraries [dict create ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 \
  ff sky130_fd_sc_hd__ff_n40C_1v95]
set rules [dict create ss max tt nom ff min]
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
  if {[info exists ::env(RC_EXTRA_LIB)]} {
    read_liberty -corner $corner $::env(RC_EXTRA_LIB)
  }
}
read_db $::env(RC_DB)

# Propagate the clocks only where a tree is built
set ::clock_tree_built [expr {[info exists ::env(RC_TREE)] ? $::env(RC_TREE) : 1}]
read_sdc $::env(RC_SDC)
source flow/layer_rc.tcl
puts "rc_correlate: opened $::env(RC_DB)"

# Print the worst setup and hold slack by corner and clock, and the worst path at ss
proc report_corners {label} {
  global out
  foreach corner {ss tt ff} {
    foreach clock [get_clocks *] {
      set name [get_full_name $clock]
      set figures {}
      foreach delay {max min} {
        set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $corner -group_path_count 1]
        lappend figures [expr {$worst eq "" ? "none" : [format %.3f [get_property [lindex $worst 0] slack]]}]
      }
      puts "rc_correlate: $label $corner $name setup [lindex $figures 0] hold [lindex $figures 1]"
    }
  }
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/${label}_ss_path.txt
}

# Extract as the final stage did, with rcx_patterns.rules and setRC.tcl's vias
# The earlier stages sourced setRC.tcl, which left its via resistances in
# the database, and OpenRCX read them from there.
if {$::env(RC_MODE) eq "routed"} {
  write_def $out/routed.def
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $out/flow_rcx.spef
  read_spef $out/flow_rcx.spef
  report_corners flow_rcx

  # Extract with each corner's calibre rules and the kit's vias
  # The first extraction gave each via the resistance of its cuts, which
  # OpenRCX keeps, so it is cleared to take the kit's.
  set_layer_parasitics {ss tt ff}
  foreach via [[ord::get_db_tech] getVias] {
    $via setResistance 0
  }
  foreach corner {ss tt ff} {
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $out/calibre_$corner.spef
  }
  foreach corner {ss tt ff} {
    read_spef -corner $corner $out/calibre_$corner.spef
  }
  report_corners calibre
} else {
  # Estimate with setRC.tcl, then with the per-corner figures
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set kinds [expr {[info exists ::env(RC_KINDS)] ? $::env(RC_KINDS) : {placement global_routing}}]
  foreach kind $kinds {
    estimate_parasitics -$kind -spef_file $out/old_$kind.spef
    report_corners old_$kind
  }
  set_layer_parasitics {ss tt ff}
  foreach kind $kinds {
    estimate_parasitics -$kind -spef_file $out/new_$kind.spef
    report_corners new_$kind
  }
}
puts "rc_correlate: done"
