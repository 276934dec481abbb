# Clock trees of csce

# Read both corners
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/corners.tcl
read_corners {ss ff}
read_db $build/4_place.odb
source flow/legalize.tcl
puts "cts: opened 4_place.odb"
read_sdc $::env(FUNC_SDC)
set_tree_wires
set reports $build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Move an instance to a point in um, for the legalizer to settle
proc put {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Split points into a number of groups of equal count by cutting the
# longer side of their bounding box, so each group stays compact
proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Split points into groups of at most a fanout, and halve any group whose
# half perimeter exceeds a span in um, so an outlying point gets a short
# branch of its own rather than stretching a group across the die
proc cluster {points fanout {span 1e9}} {
  global dbu
  set groups {}
  foreach group [bisect $points [expr {int(ceil(double([llength $points]) / $fanout))}]] {
    set xs [lsort -real [lmap point $group {lindex $point 1}]]
    set ys [lsort -real [lmap point $group {lindex $point 2}]]
    set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$half_perimeter > $span && [llength $group] > 1} {
      lappend groups {*}[cluster $group [expr {([llength $group] + 1) / 2}] $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Drive each group from a new buffer at its centre, and return the inputs
proc drive_groups {groups master_name prefix {type CLOCK}} {
  global db block
  set master [$db findMaster $master_name]
  set inputs {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType $type
    set x 0.0
    set y 0.0
    foreach point $group {
      lassign $point iterm px py
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Find the output pin of an instance
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# Add a tree cell at a point in dbu driven by a net, and return its output net
proc add_stage {master_name name x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_of $inst] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Tell whether a point in dbu lies in a row channel of the SRAM field
proc in_channel {x y} {
  global channels
  foreach box $channels {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Tell whether a tree cell may not sit at a point in dbu
proc blocked {x y channel_ok} {
  global keep_out
  lassign $keep_out x1 y1 x2 y2
  if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
    return 0
  }
  return [expr {!($channel_ok && [in_channel $x $y])}]
}

# Move a point in dbu off the SRAM field to the nearest free spot
# A channel is a free spot only for cells that lead to est_store cells in
# it, since the legalizer pushes every other cell in the field out to the
# west, north or south edge of the field.
proc legal_spot {x y channel_ok} {
  global keep_out channels dbu
  if {![blocked $x $y $channel_ok]} {
    return [list $x $y]
  }
  lassign $keep_out x1 y1 x2 y2
  set margin [expr {5 * $dbu}]
  set spots [list [list [expr {$x1 - $margin}] $y] [list $x [expr {$y2 + $margin}]] [list $x [expr {$y1 - $margin}]]]
  if {$channel_ok} {
    foreach box $channels {
      lassign $box bx1 by1 bx2 by2
      lappend spots [list [expr {min(max($x, $bx1 + $margin), $bx2 - $margin)}] [expr {($by1 + $by2) / 2}]]
    }
  }
  set best {}
  set nearest 1e30
  foreach spot $spots {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $spot
    }
  }
  return $best
}

# Find the point a distance in dbu along a path through a corner
proc along {from corner to distance} {
  lassign $from x1 y1
  lassign $corner cx cy
  lassign $to x2 y2
  set first [expr {abs($cx - $x1) + abs($cy - $y1)}]
  if {$distance > $first} {
    lassign [list $cx $cy $x2 $y2] x1 y1 cx cy
    set distance [expr {$distance - $first}]
  }
  set dx [expr {$cx > $x1 ? 1 : $cx < $x1 ? -1 : 0}]
  set dy [expr {$cy > $y1 ? 1 : $cy < $y1 ? -1 : 0}]
  return [list [expr {$x1 + $dx * $distance}] [expr {$y1 + $dy * $distance}]]
}

# Carry a net to a point through inverters at most a repeater span apart
# The first inverter sits at the source, so that a branch point carries
# only the inputs of its lines, and the count takes the parity asked for.
# The line follows whichever of its two L-shaped paths crosses less of the
# SRAM field, since the macros block met1 to met4.
proc carry {net from to name parity channel_ok} {
  global tree_inverter line_cells
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [plain_count $from $to]
  if {$count % 2 != $parity} {
    incr count
  }
  set best {}
  set least 1e30
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    set crossed 0
    for {set step 1} {$step < 40} {incr step} {
      incr crossed [blocked {*}[along $from $corner $to [expr {$length * $step / 40.0}]] $channel_ok]
    }
    if {$crossed < $least} {
      set least $crossed
      set best $corner
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [along $from $best $to [expr {$length * $index / double($count)}]] x y
    set net [add_stage $tree_inverter ${name}_[expr {$index + 1}] {*}[legal_spot $x $y $channel_ok] $net]
    incr line_cells
  }
  return [list $net $count]
}

# Drive each group of points from an inverter at its centre, and return
# the inputs with a flag for nodes that serve a row channel
proc drive_nodes {groups prefix} {
  global db block tree_inverter
  set master [$db findMaster $tree_inverter]
  set nodes {}
  set index 0
  foreach group $groups {
    set name ${prefix}_node_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [output_of $inst] connect $net
    set channel_ok 0
    set x 0.0
    set y 0.0
    foreach point $group {
      lassign $point iterm px py
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set channel_ok [expr {$channel_ok || [in_channel $px $py]}]
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    lassign [legal_spot [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}] $channel_ok] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend nodes [list [$inst findITerm A] $x $y $channel_ok]
    incr index
  }
  return $nodes
}

# Count the inverters that a line of no set parity takes between points
proc plain_count {from to} {
  global dbu repeater_span
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  return [expr {max(1, int(ceil($length / double($dbu) / $repeater_span)))}]
}

# Find where the lines of a part start
# This is the corner of the part's bounding box nearest the source, which
# lies on a shortest path to every node in the part.
proc part_corner {from part} {
  lassign $from fx fy
  set xs [lsort -real [lmap node $part {lindex $node 1}]]
  set ys [lsort -real [lmap node $part {lindex $node 2}]]
  set channel_ok 1
  foreach node $part {
    set channel_ok [expr {$channel_ok && [lindex $node 3]}]
  }
  set at [legal_spot [expr {min(max($fx, [lindex $xs 0]), [lindex $xs end])}] \
    [expr {min(max($fy, [lindex $ys 0]), [lindex $ys end])}] $channel_ok]
  return [list $at $channel_ok]
}

# List the plain inverter counts from a point down to each node
proc depths {from nodes parts} {
  global branch_fanout
  if {[llength $nodes] <= $parts} {
    return [lmap node $nodes {plain_count $from [lrange $node 1 2]}]
  }
  set counts {}
  foreach part [bisect $nodes $parts] {
    set at [lindex [part_corner $from $part] 0]
    set count [plain_count $from $at]
    foreach below [depths $at $part $branch_fanout] {
      lappend counts [expr {$count + $below}]
    }
  }
  return $counts
}

# Feed nodes from a net at a point
# The nodes are split into a number of parts of equal count until a part
# has no more nodes than a branch takes, and each node then gets a line of
# its own whose count leaves the node's points an even number of
# inverters from the root. Each line into a part takes the parity that
# most of the part's nodes need, so that the extra inverter falls on the
# long upper lines, where it costs little, rather than on a short last one.
proc feed {net from nodes prefix inversions parts} {
  global branch_fanout line_count
  if {[llength $nodes] <= $parts} {
    foreach node $nodes {
      lassign $node iterm x y channel_ok
      lassign [carry $net $from [list $x $y] ${prefix}_line[incr line_count] [expr {($inversions + 1) % 2}] $channel_ok] line
      $iterm connect $line
    }
    return
  }
  foreach part [bisect $nodes $parts] {
    lassign [part_corner $from $part] at channel_ok
    set count [plain_count $from $at]
    set wrong 0
    foreach below [depths $at $part $branch_fanout] {
      incr wrong [expr {($inversions + $count + $below + 1) % 2}]
    }
    set parity [expr {($count + (2 * $wrong > [llength $part])) % 2}]
    lassign [carry $net $from $at ${prefix}_line[incr line_count] $parity $channel_ok] line count
    feed $line $at $part $prefix [expr {$inversions + $count}] $branch_fanout
  }
}

# Count the inverters between a net and its root driver
proc inversions {net root} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
      return $count
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Plant a tree on a root net
# Registers and macro pins get leaf buffers, which join the leaf gates as
# the points of the tree. Compact groups of points each get a bottom node,
# and the nodes are fed from the root through lines of inverters, which
# take about half the delay of clkbuf_16 for the same wire. No cell drives
# more than one long wire, since a node driving four branches at once
# took 0.5 to 0.7 ns.
proc plant_tree {net prefix {kind clk}} {
  global block domain_nets leaf_buffer root_inverter feed_inverter feed_buffer bottom_fanout bottom_span top_fanout line_count line_cells
  set root [[$net getFirstOutput] getInst]
  set sinks {}
  set leaves {}
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *_gate.gate_cell [$inst getName]]} {
      set shared 1
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend leaves [list $iterm $x $y]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  set points $leaves
  if {[llength $sinks] > 0} {
    lappend points {*}[drive_groups [cluster $sinks 16 150] $leaf_buffer ${prefix}_${kind}_leaf]
  }
  set nodes [drive_nodes [cluster $points $bottom_fanout $bottom_span] ${prefix}_$kind]

  # Feed the nodes from the root
  # Where the root net also feeds root gates, a small inverter takes the
  # clock so that the mux keeps a light load. Elsewhere an inverter goes
  # beside the root when most nodes lie an even number of line cells
  # from it, since the parity would otherwise cost an extra line cell on
  # a short first line. A root gate gets a clkbuf_16 in the other case,
  # since it took 0.66 ns into the two clkinv_16 line cells.
  lassign [$root getLocation] rx ry
  set inversions 0
  set even 0
  foreach count [depths [list $rx $ry] $nodes $top_fanout] {
    incr even [expr {1 - $count % 2}]
  }
  if {$shared} {
    set net [add_stage $root_inverter ${prefix}_${kind}_feed $rx $ry $net]
    incr inversions
  } elseif {2 * $even > [llength $nodes]} {
    set net [add_stage $feed_inverter ${prefix}_${kind}_feed $rx $ry $net]
    incr inversions
  } elseif {[string match *sdlclkp* [[$root getMaster] getName]]} {
    set net [add_stage $feed_buffer ${prefix}_${kind}_feed $rx $ry $net]
  }
  dict set domain_nets $prefix [$net getName]
  set line_count 0
  set line_cells 0
  feed $net [list $rx $ry] $nodes ${prefix}_$kind $inversions $top_fanout

  # Check the polarity at every point
  foreach point $points {
    if {[inversions [[lindex $point 0] getNet] $root] % 2} {
      error "cts: [[[lindex $point 0] getInst] getName] sees an inverted clock"
    }
  }
  puts [format "cts: %s planted with %d registers, %d leaf gates, %d nodes and %d line cells" \
    $prefix [llength $sinks] [llength $leaves] [llength $nodes] $line_cells]
}

# Place the test mux, root gates and enable registers
# Each root sits just inside the core beside its port and steps inward
# from the edge, so the trunk starts at the pin. The port drives the mux
# directly, and the mux takes the 8x drive, which together save about
# 0.3 ns against a port buffer and mux2_4. An enable register goes beside
# its gate, since its path loses the whole insertion delay.
set roots {
  core_clk core_clk_mux {search_gate est_gate}
  cfg_clk cfg_clk_mux {}
  smp_clk smp_clk_mux {smp_gate}
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set step 8.0
foreach {port mux gates} $roots {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x <= $core_left} {
    set x [expr {$core_left + 2.0}]
    lassign [list $step 0.0] dx dy
  } elseif {$y >= $core_top} {
    set y [expr {$core_top - 4.0}]
    lassign [list 0.0 -$step] dx dy
  } elseif {$y <= $core_bottom} {
    set y [expr {$core_bottom + 2.0}]
    lassign [list 0.0 $step] dx dy
  } else {
    error "cts: port $port lies on no edge that the roots expect"
  }
  set mux_inst [$block findInst $mux.mux_cell]
  $mux_inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
  put $mux_inst $x $y
  set side -1
  foreach gate $gates {
    set gate_inst [$block findInst $gate.gate_cell]
    set gx [expr {$x + $dx + $side * abs($dy) * 0.5}]
    set gy [expr {$y + $dy + $side * abs($dx) * 0.5}]
    put $gate_inst $gx $gy
    set enable [[[$gate_inst findITerm GATE] getNet] getFirstOutput]
    put [$enable getInst] [expr {$gx + $dx}] [expr {$gy + $dy}]
    set side 1
  }
  puts [format "cts: %s root at %.1f %.1f" $port $x $y]
}

# Split each leaf gate into copies of at most 8 registers within 100 um
# Synthesis gives one gate to each enable, and some enables hold a thousand
# registers across a band. Each copy shares the gate's clock, enable and
# test enable, and sits at the centre of its registers, so every gated
# register is one gate from the trunk, as are the ungated ones from a leaf
# buffer. Copies of 16 within 150 um gave 5,332 clock pins over 150 ps at
# tt once routed (run V2b). Every copy is a sdlclkp_4, since the sdlclkp_2
# copies of 4 registers or fewer held most of the pins over 120 ps (run
# V3d).
set gate_limit 8
set gate_span 100
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match *_gate.gate_cell [$inst getName]]} {
    lappend leaf_gates $inst
  }
}
set copies 0
foreach inst $leaf_gates {
  set name [$inst getName]
  set gated_net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] == 0} {
    continue
  }
  set group 0
  set master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  foreach members [cluster $points $gate_limit $gate_span] {
    if {$group == 0} {
      set gate $inst
      $gate swapMaster $master
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block $master ${name}_copy$group]
      set net [odb::dbNet_create $block ${name}_copy${group}_gclk]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    $gate setLocation [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
    $gate setPlacementStatus PLACED
    incr group
  }
}
puts "cts: [llength $leaf_gates] leaf gates, $copies copies added"

# Buffer the test enable of the leaf gates again
# The copies join the scan enable tree's leaf nets, whose buf_8 then drove
# up to 171 gate copies across the die at a 3.27 ns slew (run W13).
set test_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    dict set test_nets [[[$inst findITerm SCE] getNet] getName] 1
  }
}
set rebuffered 0
foreach name [dict keys $test_nets] {
  set net [$block findNet $name]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] <= $::env(MAX_FANOUT)} {
    continue
  }
  set points [drive_groups [cluster $points 16 150] sky130_fd_sc_hd__buf_4 ${name}_gates SIGNAL]
  set level 1
  while {[llength $points] > 8} {
    set points [drive_groups [cluster $points 8 [expr {400 * $level}]] sky130_fd_sc_hd__buf_8 ${name}_gates$level SIGNAL]
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $net
  }
  incr rebuffered
}
puts "cts: $rebuffered test enable nets buffered again"

# Collect the loads below a net through its buffers, removing them
proc unbuffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      lappend loads {*}[unbuffer $below]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the SRAM field
set field [list 1e12 1e12 0 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign $field x1 y1 x2 y2
    set field [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}

# Keep tree cells off the SRAMs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign $field x1 y1 x2 y2
set keep_out [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
set channels [lmap box [[[$block findGroup est_store] getRegion] getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Tree cells and spans
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set root_inverter sky130_fd_sc_hd__clkinv_4
set feed_inverter sky130_fd_sc_hd__clkinv_8
set feed_buffer sky130_fd_sc_hd__clkbuf_16
set tree_inverter sky130_fd_sc_hd__clkinv_16
# A 1,000 um span keeps a line stage near 0.25 pF. At 2,000 um the
# longest estimator line stage (est_clk_line55_1, 1,808 um) took 1.94 ns
# at ss on run R2's global route, against under 0.5 ns planted, since the
# router put 455 um of it on met2 and 97 um on met1; that branch launched
# 1.1 ns late into the interpolator's worst path (-1.004 ns). 1,500 um had
# given 0.1 ns more insertion than 2,000 um at placement estimates.
set repeater_span 1000.0
set bottom_fanout 16
set bottom_span 300
set top_fanout 2
set branch_fanout 4

# Move a reset synchronizer and its output mux to a point in dbu
proc put_synchronizer {net x y} {
  global block
  set root [[$net getFirstOutput] getInst]
  set stage2 [[[$root findITerm A0] getNet] getFirstOutput]
  set stage2_name [[$stage2 getInst] getName]
  $root setLocation $x $y
  foreach stage {release_stage1_reg release_stage2_reg} {
    [$block findInst [regsub {release_stage2_reg$} $stage2_name $stage]] setLocation $x [expr {$y + 2720}]
  }
}

# Plant a reset tree like a clock tree, from its synchronizer at the centre of its pins
# The estimator's releases spread over 1.681 ns once routed on a tree of
# buffered signal nets from the west edge of the SRAM field (run V2b).
# Its nets stay signal nets. Typed as clock nets they gained nothing, since
# the router took the timer's 4,371 clock nets alone (run W13).
proc plant_reset {net points prefix} {
  global block dbu
  set x 0.0
  set y 0.0
  foreach point $points {
    lassign $point iterm px py
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  lassign [legal_spot [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}] 0] cx cy
  put_synchronizer $net [expr {round($cx)}] [expr {round($cy)}]
  plant_tree $net $prefix rst
  $net setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_rst_* [$inst getName]]} {
      set output [[output_of $inst] getNet]
      $output setSigType SIGNAL
      $output setDoNotTouch 1
      $inst setDoNotTouch 1
    }
  }
  puts [format "cts: %s planted from %.0f %.0f" [$net getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}

# Rebuild the reset tree of every domain from its synchronizer
# Every release pin then sits the same number of stages from the root.
# The synchronizer and its output mux move to the centre of the tree's
# top branches. Repair may not touch a tree afterwards, since repeaters
# on one long branch alone spread the releases past 1.5 ns.
set reset_nets {core_free_rst_n search_rst_n est_rst_n smp_free_rst_n smp_domain_rst_n cfg_domain_rst_n}
foreach name $reset_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cts: reset net $name not found"
  }
  set points {}
  foreach iterm [unbuffer $net] {
    lassign [$iterm getAvgXY] ok px py
    lappend points [list $iterm $px $py]
  }
  set prefix [string map {_rst_n _reset} $name]
  if {$name eq "est_rst_n"} {
    plant_reset $net $points $prefix
    continue
  }
  set points [drive_groups [cluster $points 16 150] sky130_fd_sc_hd__buf_8 ${prefix}_leaf SIGNAL]
  set level 1
  set span 400
  while {[llength $points] > 8} {
    set points [drive_groups [cluster $points 8 $span] sky130_fd_sc_hd__buf_16 ${prefix}_branch$level SIGNAL]
    incr level
    set span [expr {2 * $span}]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  lassign [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]] cx cy

  # Drive the top branches from a buffer beside the root
  # The synchronizer's output mux alone drove 0.8 pF of est_rst_n at a
  # 3.5 ns slew, since the estimator's top branches lie up to 2 mm apart.
  set top [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] ${prefix}_root]
  set top_net [odb::dbNet_create $block ${prefix}_root]
  [$top findITerm A] connect $net
  [$top findITerm X] connect $top_net
  $top setLocation $cx $cy
  $top setPlacementStatus PLACED
  foreach point $points {
    [lindex $point 0] connect $top_net
  }
  put_synchronizer $net $cx $cy
  $net setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  puts [format "cts: %s rebuilt over %d levels from %.0f %.0f" $name $level [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}

# Give the moved synchronizers ties of their own
# The first stage's tied input otherwise kept its tie at the old place,
# a wire of up to 2 mm that took 44 diodes (run U1).
repair_tie_fanout -separation 5 $::env(TIE_CELL)/HI
repair_tie_fanout -separation 5 $::env(TIE_CELL)/LO

# Legalize the roots and gates
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
fence_buffers
detailed_placement -max_displacement {600 600}
check_placement

# Plant the trees of every root
foreach {root pin prefix} {
  core_clk_mux.mux_cell X core_free
  search_gate.gate_cell GCLK search
  est_gate.gate_cell GCLK est
  cfg_clk_mux.mux_cell X cfg
  smp_clk_mux.mux_cell X smp_free
  smp_gate.gate_cell GCLK smp
} {
  plant_tree [[[$block findInst $root] findITerm $pin] getNet] $prefix
}
global_connect

# Legalize the tree and time it
fence_buffers
detailed_placement -max_displacement {600 600}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Name the domain that a clock net belongs to, walking back to its root
set domain_roots {
  core_clk_mux.mux_cell core_free search_gate.gate_cell search est_gate.gate_cell est
  cfg_clk_mux.mux_cell cfg smp_clk_mux.mux_cell smp_free smp_gate.gate_cell smp
}
proc domain_of {net} {
  global domain_roots domain_cache
  set name [get_full_name $net]
  if {[info exists domain_cache($name)]} {
    return $domain_cache($name)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set domain ""
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $domain_roots $cell_name]} {
      set domain [dict get $domain_roots $cell_name]
    } else {
      set input [get_pins -quiet $cell_name/[expr {[string match *sdlclkp* [get_property $cell ref_name]] ? "CLK" : "A"}]]
      if {$input ne ""} {
        set domain [domain_of [get_nets -of_objects $input]]
      }
    }
  }
  set domain_cache($name) $domain
  return $domain
}

# Collect the arrival at every register and macro clock pin by domain
proc domain_arrivals {kind} {
  global domain_cache
  array unset domain_cache
  set arrivals {}
  foreach clock {core_clk cfg_clk smp_clk} {
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set domain [domain_of [get_nets -of_objects $pin]]
      if {$domain eq ""} {
        error "cts: [get_full_name $pin] reaches no clock root"
      }
      dict lappend arrivals $domain [get_property $pin arrival_${kind}_rise]
    }
  }
  return $arrivals
}

# Summarize a list of numbers as count, least, mean and most
proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Report arrivals by domain and by clock, and keep the means
proc report_arrivals {title kind channel} {
  global mean
  set arrivals [domain_arrivals $kind]
  puts $channel $title
  puts $channel [format "%-9s %-9s %7s %9s %9s %9s %9s" clock domain sinks "least ns" "mean ns" "worst ns" "skew ns"]
  foreach {clock domains} {core_clk {core_free search est} cfg_clk {cfg} smp_clk {smp_free smp}} {
    set all {}
    foreach domain $domains {
      if {![dict exists $arrivals $domain]} {
        error "cts: no register clock pins in the $domain domain"
      }
      set values [dict get $arrivals $domain]
      lappend all {*}$values
      lassign [spread $values] count least mean($domain) most
      set line [format "%-9s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $clock $domain $count $least $mean($domain) $most [expr {$most - $least}]]
      puts $channel $line
      puts "cts: $line"
    }
    lassign [spread $all] count least mean($clock) most
    set bounds($clock) [list $least $most]
    set line [format "%-9s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $clock all $count $least $mean($clock) $most [expr {$most - $least}]]
    puts $channel $line
    puts "cts: $line"
  }

  # Give the worst skew between a core and a cfg register
  lassign $bounds(core_clk) core_least core_most
  lassign $bounds(cfg_clk) cfg_least cfg_most
  set line [format "core_clk to cfg_clk skew %.3f ns" [expr {max($core_most - $cfg_least, $cfg_most - $core_least)}]]
  puts $channel $line
  puts "cts: $line"
  puts $channel ""
}

# Pad a domain by one buffer at the top of its own tree
proc pad_domain {domain} {
  global db block pads domain_nets
  set net [$block findNet [dict get $domain_nets $domain]]
  set driver [[$net getFirstOutput] getInst]
  dict incr pads $domain
  set name ${domain}_clk_pad[dict get $pads $domain]
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set padded [odb::dbNet_create $block $name]
  $padded setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $padded
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $padded
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

set channel [open $reports/5_cts_latency.txt w]
report_arrivals "Arrival at register and macro clock pins at ss_100C_1v60 as planted" max $channel

# Pad the shallower domains to the deepest of their group
# The core domains and cfg share timed paths, as do the two sample domains.
# Each pad adds about 0.2 ns, and the new cells are legalized once at the end.
set pads {}
for {set round 0} {$round < 6} {incr round} {
  set padded 0
  foreach group {{core_free search est cfg} {smp_free smp}} {
    set target [tcl::mathfunc::max {*}[lmap domain $group {set mean($domain)}]]
    foreach domain $group {
      for {set count [expr {int(($target - $mean($domain)) / 0.2)}]} {$count > 0} {incr count -1} {
        pad_domain $domain
        incr padded
      }
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set silent [open /dev/null w]
  report_arrivals "" max $silent
  close $silent
}
puts "cts: domain pads [expr {[dict size $pads] ? $pads : "none"}]"

# Even out the leaves
# Each leaf buffer or leaf gate whose output is early against the 95th
# percentile of its group gets one or two delay cells ahead of its input,
# the longest pair that does not pass the gap. The delays listed with each
# cell are what it adds at ss ahead of a leaf on this tree, counting the
# slower leaf behind its weak output, and a second cell adds 0.05 ns more
# for the same reason. A leaf that overshoots the target becomes the
# latest pin of its clock. The leaves of the estimator's reset tree are
# evened by their release in the same way.
set leaf_group {core_free core search core est core cfg core smp_free sample smp sample}
set leaf_arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match est_reset_rst_leaf_* $name]} {
    dict lappend leaf_arrivals est_reset [list $inst A [get_property [get_pins $name/X] arrival_max_rise]]
    continue
  } elseif {[string match *_clk_leaf_* $name]} {
    lassign {A X} input output
  } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match *_gate.gate_cell $name]} {
    lassign {CLK GCLK} input output
  } else {
    continue
  }
  set domain [domain_of [get_nets -of_objects [get_pins $name/$input]]]
  dict lappend leaf_arrivals [dict get $leaf_group $domain] \
    [list $inst $input [get_property [get_pins $name/$output] arrival_max_rise]]
}
set delay_cells {
  0.22 sky130_fd_sc_hd__clkbuf_2
  0.44 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.58 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.98 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set choices {}
foreach {first first_name} $delay_cells {
  lappend choices [list $first $first_name]
  foreach {second second_name} $delay_cells {
    lappend choices [list [expr {$first + $second + 0.05}] $first_name $second_name]
  }
}
set skew_cells 0
dict for {group drivers} $leaf_arrivals {
  set sorted [lsort -real -index 2 $drivers]
  set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}] 2]
  foreach driver $drivers {
    lassign $driver inst input arrival
    set gap [expr {$target - $arrival}]
    set best {}
    foreach choice $choices {
      if {[lindex $choice 0] <= $gap && ($best eq "" || [lindex $choice 0] > [lindex $best 0])} {
        set best $choice
      }
    }
    if {$best eq ""} {
      continue
    }
    set iterm [$inst findITerm $input]
    set net [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    set index 0
    foreach master_name [lrange $best 1 end] {
      set cell [odb::dbInst_create $block [$db findMaster $master_name] [$inst getName]_skew$index]
      set next [odb::dbNet_create $block [$inst getName]_skew$index]
      $next setSigType [$net getSigType]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $next
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch $held
      $net setDoNotTouch $held
      set net $next
      incr index
      incr skew_cells
    }
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $held
  }
  puts [format "cts: %s leaves evened to %.3f ns" $group $target]
}
puts "cts: $skew_cells delay cells added at the leaves"
fence_buffers
detailed_placement -max_displacement {600 600}
global_connect
estimate_parasitics -placement
report_arrivals "Arrival at ss_100C_1v60 right after the tree, padded ($pads) and evened" max $channel
report_arrivals "Arrival at ff_n40C_1v95 right after the tree" min $channel
close $channel

# Collect the release arrival at every load of a reset net, through buffers
proc release_arrivals {net} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf4s[0-9]+_} [get_property $cell ref_name]]} {
      lappend arrivals {*}[release_arrivals [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } elseif {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Report the release spread of each reset tree at ss
proc report_release {title channel} {
  puts $channel $title
  puts $channel [format "%-17s %6s %9s %9s %9s" net pins "first ns" "last ns" "spread ns"]
  foreach name $::reset_nets {
    lassign [spread [release_arrivals [get_nets $name]]] count least mean most
    set line [format "%-17s %6d %9.3f %9.3f %9.3f" $name $count $least $most [expr {$most - $least}]]
    puts $channel $line
    puts "cts: $line"
  }
  puts $channel ""
}
set channel [open $reports/5_cts_reset.txt w]
report_release "Reset release at ss_100C_1v60 from each synchronizer, before repair" $channel
close $channel

# Repair slew and capacitance on the nets that the trees moved
repair_design
fence_buffers
detailed_placement -max_displacement {600 600}

# Repair setup, then hold at both corners
# Scan enable is freed for hold, so that shift paths between registers
# of one domain get hold repair too.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
fence_buffers
detailed_placement -max_displacement {600 600}
mirror_cells 5_cts
check_placement -verbose
global_connect

# Report timing by clock and corner
estimate_parasitics -placement
set summary [timing_summary]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -format full_clock_expanded \
  -digits 3 > $reports/5_cts_hold.txt
set channel [open $reports/5_cts_reset.txt a]
report_release "Reset release at ss_100C_1v60 after repair" $channel
close $channel
set channel [open $reports/5_cts_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts "cts: [join $summary {, }]"

# Save
write_db $build/5_cts.odb
puts "cts: done"
