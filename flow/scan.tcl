# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Read the synchronizer scopes, whose registers may not end a chain
set channel [open $build/synchronizers.txt]
set sync_scopes [split [string trim [read $channel]] "\n"]
close $channel

# Sort the scan flops by clock tree
# The functional SDC is loaded, so each root clock reaches its registers
# through the clock muxes and gates.
set roots {smp_clk cfg_clk core_clk}
set total 0
foreach root $roots {
  set flops($root) {}
  foreach cell [all_registers -clock $root -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      lappend flops($root) $inst
    }
  }
  incr total [llength $flops($root)]
  puts "scan: $root tree has [llength $flops($root)] scan flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  error "scan: $scan_flops scan flops, but $total found on the three clock trees"
}

# Share the chains among the trees by flop count
set assigned 0
foreach root $roots {
  set share($root) [expr {max(1, int(double([llength $flops($root)]) * $chain_count / $total))}]
  incr assigned $share($root)
}
while {$assigned < $chain_count} {
  set longest ""
  foreach root $roots {
    if {$longest eq "" || [llength $flops($root)] / $share($root) > [llength $flops($longest)] / $share($longest)} {
      set longest $root
    }
  }
  incr share($longest)
  incr assigned
}

# Tell whether a register belongs to a synchronizer
proc in_synchronizer {inst} {
  global sync_scopes
  set name [$inst getName]
  foreach scope $sync_scopes {
    if {[string first "$scope." $name] == 0} {
      return 1
    }
  }
  return 0
}

# Order the flops of each tree in bands, snaking across each band
set chains {}
set band_height 30.0
foreach root $roots {
  set located {}
  foreach inst $flops($root) {
    lassign [$inst getLocation] x y
    lappend located [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set located [lsort -real -index 2 $located]
  set length [expr {int(ceil(double([llength $located]) / $share($root)))}]
  for {set part 0} {$part < $share($root)} {incr part} {
    set group [lrange $located [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set ordered {}
    set bottom [lindex $group 0 2]
    set band {}
    set forward 1
    foreach entry $group {
      if {[lindex $entry 2] >= $bottom + $band_height} {
        lappend ordered {*}[lsort -real -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $band]
        set forward [expr {!$forward}]
        set bottom [lindex $entry 2]
        set band {}
      }
      lappend band $entry
    }
    lappend ordered {*}[lsort -real -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $band]
    set chain {}
    foreach entry $ordered {
      lappend chain [lindex $entry 0]
    }
    # Move the nearest register that is no synchronizer stage to the end
    # It must also reset to 0, since scan_out reads 0 after reset on the RTL
    # and the bench checks that on the netlist too.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $chain $last]
      if {![in_synchronizer $inst] && [string match sky130_fd_sc_hd__sdfr* [[$inst getMaster] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: a $root chain holds no register that can end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $root $chain]
  }
}

# Free the scan outputs from their constant drivers
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {$net ne "NULL"} {
    # Rename a constant net that keeps other loads. It still carries the
    # port's name, which the written netlist would then declare twice.
    $net rename "scan_out_constant_$index"
  }
}

# Remove tie cells and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(conb|buf)_} $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      puts "scan: removed unloaded [$inst getName] ($master)"
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $build/scan_chains.txt w]
puts $report "# Scan chains after stitching"
puts $report "# Generated by flow/scan.tcl, do not edit."
puts $report [format "%-6s %-9s %6s  %s" chain clock length "first and last register"]
set index 0
foreach entry $chains {
  lassign $entry root chain
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_bterm connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts $report [format "%-6d %-9s %6d  %s %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan: stitched $index chains over $total scan flops"
