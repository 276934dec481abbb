# Timing session for the clock and reset checks

# Stop with a failed verdict
proc give_up {message} {
  puts "$::check_tag: $message"
  puts "$::check_name FAIL"
  exit 1
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Find the inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set build [setting BUILD_DIR $root/build/csce]
set database [setting CHECK_DB $build/6_final.odb]
set parasitics [setting PARASITICS spef]
if {![info exists ::env(PDK_ROOT)]} {
  give_up "PDK_ROOT is not set"
}
# Take ss unless the check names its corner before sourcing this
if {![info exists check_corner]} {
  set check_corner ss_100C_1v60
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$check_corner.lib
set sram_libs [lsort [glob -nocomplain $build/views/*.lib]]
set sdc $root/constraints/csce_func.sdc
foreach file [list $cell_lib $database $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[llength $sram_libs] == 0} {
  give_up "no SRAM Liberty in $build/views"
}
if {$parasitics eq "spef"} {
  set spef [setting SPEF ""]
  if {$spef eq ""} {
    give_up "set SPEF to the extracted parasitics at $check_corner, or PARASITICS=placement for an estimate"
  }
  if {![file readable $spef]} {
    give_up "cannot read SPEF $spef"
  }
} elseif {$parasitics eq "placement"} {
  if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set, which the placement estimate needs for its layer RC"
  }
} else {
  give_up "PARASITICS is $parasitics, expected spef or placement"
}

# Read the views and the database
puts "$check_tag: reading $database"
if {[catch {
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $database
} message]} {
  give_up "cannot read the views or the database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no design"
}
puts "$check_tag: $check_corner with [join [lmap lib $sram_libs {file tail $lib}] {, }]"

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
puts "$check_tag: read [file tail $sdc], clocks propagated"

# Annotate the parasitics
# The SPEF is read after the constraints, since the SDC asks for arrivals
# and the timer keeps the net models of that moment until parasitics are
# read again.
if {$parasitics eq "spef"} {
  puts "$check_tag: reading $spef"
  if {[catch {read_spef $spef} message]} {
    give_up "cannot read SPEF $spef: $message"
  }
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "$check_tag: parasitics estimated from placement, so every figure below is an estimate"
}

# Collect the drivers that the parasitics leave bare
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_count]} {
  give_up "cannot read the parasitic annotation report"
}
set bare_drivers {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set bare_drivers [string map {\\ {}} $line] 1
  }
}
puts "$check_tag: $bare_count drivers without parasitics in the design"

# Name the nets of a list whose driver has no parasitics
proc bare_nets {nets} {
  set bare {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[dict exists $::bare_drivers [string map {\\ {}} [get_full_name $pin]]]} {
        lappend bare [get_full_name $net]
      }
    }
  }
  return $bare
}
