# Slack of a synthesized netlist by unit

# Time the netlist at ss with ideal clocks and no wires
# This judges the mapping alone, ahead of placement. Clock insertion and
# wires cost the routed design up to 4 ns more on long paths (run P6).
foreach name {BUILD_DIR SLOW_LIB SRAM_LIB FUNC_SDC} {
  if {![info exists ::env($name)]} {
    error "synth_slack: $name is not set"
  }
}
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design csce
read_sdc $::env(FUNC_SDC)

# Report the worst register-to-register path into each unit
# Port paths are left out, since their budgets follow the clock tree.
set units {u_capture u_fifo u_pss u_sss u_extract u_spread u_est_store u_interp u_link_rx u_link_tx u_regs u_ctrl}
set launch [all_registers -clock_pins]
puts [format "%-12s %8s %10s" unit endpoints "worst ns"]
foreach unit $units {
  set pins [get_pins -quiet -hierarchical "${unit}.*/D"]
  if {[llength $pins] == 0} {
    error "synth_slack: no register endpoints in $unit"
  }
  set paths [find_timing_paths -from $launch -to $pins -path_delay max -group_path_count 1]
  set worst [expr {$paths eq "" ? "unconstrained" : [format %.3f [get_property [lindex $paths 0] slack]]}]
  puts [format "%-12s %8d %10s" $unit [llength $pins] $worst]
}
