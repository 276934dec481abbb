# Read-back check of the hand-off views

set step $::env(VIEWS_CHECK_STEP)
set work $::env(VIEWS_CHECK_DIR)
set views $::env(VIEWS_DIR)
set verdict "VIEWS_CHECK [string toupper $step]"
set failures 0

# Stop with a failed verdict
proc give_up {message} {
  puts "views_check: $message"
  puts "$::verdict FAIL"
  exit 1
}

# Count a failure and go on
proc fail {message} {
  puts "views_check: FAIL $message"
  incr ::failures
}

# End with the verdict
proc finish {} {
  if {$::failures} {
    puts "views_check: $::failures failures"
    puts "$::verdict FAIL"
    exit 1
  }
  puts "$::verdict PASS"
}

proc need_file {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

proc read_table {path} {
  need_file $path
  set channel [open $path]
  set rows [lmap line [split [string trim [read $channel]] "\n"] {string trim $line}]
  close $channel
  return $rows
}

# Edge of a port, from the interface document's pin table
proc expected_edge {name} {
  if {[string match smp_* $name]} {
    return north
  }
  if {$name eq "core_clk" || [string match fft_* $name] || [string match est_* $name]} {
    return west
  }
  return south
}

proc edge_of {box width height} {
  lassign $box left bottom right top
  set edges {}
  if {$left == 0} { lappend edges west }
  if {$right == $width} { lappend edges east }
  if {$bottom == 0} { lappend edges south }
  if {$top == $height} { lappend edges north }
  return $edges
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Ports, wrapper and used layers of the block
if {$step eq "ports"} {
  set database $::env(VIEWS_DB)
  need_file $database
  puts "views_check: reading $database"
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]

  # List every port shape in microns
  set channel [open $work/ports.txt w]
  puts $channel "die $width $height"
  set signals {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      lappend signals [list $name [$bterm getIoType]]
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        puts $channel [list pin $name [$bterm getIoType] $type [[$box getTechLayer] getName] {*}$rect]
      }
    }
  }

  # Collect the layers that the layout uses
  set layers [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set tech [ord::get_db_tech]
    set inside 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
      if {$inside} { dict set layers [$layer getName] 1 }
      if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { set inside 0 }
    }
  }
  puts $channel [list layers {*}[lsort [dict keys $layers]]]
  close $channel
  puts "views_check: [llength $signals] signal ports, layers [join [lsort [dict keys $layers]] {, }]"

  # Write a wrapper that passes every signal port to the block
  set buses [dict create]
  foreach signal $signals {
    lassign $signal name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $buses]] {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : ""}]
    lappend declarations "  [string tolower [dict get $directions $name]]$range $name"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $work/csce_wrapper.v w]
  puts $channel "module csce_wrapper ("
  puts $channel "[join $declarations ",\n"]\n);"
  puts $channel "  csce u_csce ("
  puts $channel "[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  puts "views_check: wrote csce_wrapper.v"
  finish
  exit 0
}

# Abstract in a fresh database, placed in a wrapper die
if {$step eq "lef"} {
  set lef $::env(VIEWS_CHECK_LEF)
  need_file $lef
  need_file $::env(TECH_LEF)
  set rows [read_table $work/ports.txt]
  read_lef $::env(TECH_LEF)
  puts "views_check: reading $lef"
  if {[catch {read_lef $lef} message]} {
    give_up "cannot read $lef: $message"
  }
  set db [ord::get_db]
  set master [$db findMaster csce]
  if {$master eq "NULL"} {
    give_up "$lef holds no macro csce"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lindex $rows 0] -> width height
  if {[microns [$master getWidth]] != $width || [microns [$master getHeight]] != $height} {
    fail "macro size [microns [$master getWidth]] x [microns [$master getHeight]], the layout's $width x $height"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType], expected BLOCK"
  }

  # Compare the pins with the layout's ports
  set expected [dict create]
  set expected_shapes [dict create]
  set strap_ends [dict create]
  foreach row [lrange $rows 1 end] {
    if {[lindex $row 0] eq "pin"} {
      lassign $row -> name direction type layer left bottom right top
      dict set expected $name direction $direction
      dict set expected $name type $type
      set box [list $left $bottom $right $top]
      set edges [edge_of $box $width $height]
      if {$type in {POWER GROUND}} {
        if {[llength $edges] == 1 && [lindex $edges 0] in {west east}} {
          dict lappend strap_ends $name [list $layer {*}$box]
        }
      } else {
        dict lappend expected_shapes $name [list $layer {*}$box]
      }
    } elseif {[lindex $row 0] eq "layers"} {
      set used_layers [lrange $row 1 end]
    }
  }
  set found [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $expected $name]} {
      fail "pin $name is not a port of the layout"
      continue
    }
    dict set found $name 1
    if {[$mterm getIoType] ne [dict get $expected $name direction]} {
      fail "pin $name is [$mterm getIoType], the port [dict get $expected $name direction]"
    }
    if {[$mterm getSigType] ne [dict get $expected $name type]} {
      fail "pin $name has use [$mterm getSigType], the port [dict get $expected $name type]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    set type [dict get $expected $name type]
    if {$type in {POWER GROUND}} {
      set ends [expr {[dict exists $strap_ends $name] ? [dict get $strap_ends $name] : {}}]
      if {[lsort $shapes] ne [lsort $ends]} {
        fail "supply pin $name has [llength $shapes] shapes, the layout [llength $ends] strap ends on the west and east edges"
      }
      foreach shape $shapes {
        if {[lindex $shape 0] ne "met5" || [edge_of [lrange $shape 1 end] $width $height] ni {west east}} {
          fail "supply pin $name shape $shape is no met5 strap end on the west or east edge"
        }
      }
    } else {
      if {[lsort $shapes] ne [lsort [dict get $expected_shapes $name]]} {
        fail "pin $name shapes $shapes, the layout [dict get $expected_shapes $name]"
      }
      set edge [expected_edge $name]
      foreach shape $shapes {
        if {$edge ni [edge_of [lrange $shape 1 end] $width $height]} {
          fail "pin $name lies at $shape, off the $edge edge"
        }
      }
    }
  }
  dict for {name details} $expected {
    if {![dict exists $found $name]} {
      fail "port $name has no pin"
    }
  }
  puts "views_check: [dict size $found] pins compared with [dict size $expected] ports"

  # Check an obstruction on every used layer
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  foreach layer $used_layers {
    if {![dict exists $obstructed $layer]} {
      fail "no obstruction on $layer, which the layout uses"
    }
  }
  puts "views_check: obstructions on [join [lsort [dict keys $obstructed]] {, }]"

  # Place the macro in a wrapper die
  set margin 10
  if {[catch {
    read_verilog $work/csce_wrapper.v
    link_design csce_wrapper
  } message]} {
    give_up "cannot link the wrapper on $lef: $message"
  }
  set block [ord::get_db_block]
  set origin [expr {$margin * $dbu}]
  $block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $origin}] [expr {[$master getHeight] + 2 * $origin}]]
  set inst [$block findInst u_csce]
  $inst setLocation $origin $origin
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set inside 0
  set outside 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax] && [$pin yMin] >= [$box yMin] && [$pin yMax] <= [$box yMax]} {
      incr inside
    } else {
      incr outside
      fail "pin [[$iterm getMTerm] getName] lies outside the placed macro"
    }
  }
  puts "views_check: macro placed at ($margin, $margin) um in a die of [microns [[$block getDieArea] xMax]] x [microns [[$block getDieArea] yMax]] um, $inside connected pins inside it"
  finish
  exit 0
}

# Netlists with the SPEF of one corner and the constraints of one mode
if {$step eq "netlist"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  set netlist $views/csce.v
  set supply_netlist $views/csce_pg.v
  set spef $views/csce_$corner.spef
  set sdc $::env(VIEWS_CHECK_LIB_DIR)/csce_$mode.sdc
  set libraries [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
  foreach path [list $netlist $supply_netlist $spef $sdc [dict get $libraries $corner] $::env(SRAM_LIB)] {
    need_file $path
  }

  # Look for the supply ports of the netlist with supply pins
  set channel [open $supply_netlist]
  set text [read $channel]
  close $channel
  if {![regexp {module csce\s*\(([^;]*)\);} $text -> header]} {
    fail "[file tail $supply_netlist] has no module csce"
  } else {
    foreach supply {VDD VSS} {
      if {![regexp "\\m$supply\\M" $header]} {
        fail "[file tail $supply_netlist] has no port $supply"
      }
    }
  }
  set supply_pins [regexp -all {\.VPWR\(VDD\)} $text]
  puts "views_check: [file tail $supply_netlist] has $supply_pins VPWR pins on VDD"
  if {$supply_pins == 0} {
    fail "no cell of [file tail $supply_netlist] has its VPWR on VDD"
  }

  # Link the netlist and read the corner's parasitics
  if {[catch {
    read_liberty [dict get $libraries $corner]
    read_liberty $::env(SRAM_LIB)
    read_verilog $netlist
    link_design csce
  } message]} {
    give_up "cannot link [file tail $netlist]: $message"
  }
  sta::redirect_string_begin
  set status [catch {read_spef $spef} message]
  set spef_messages [sta::redirect_string_end]
  if {$status} {
    give_up "cannot read [file tail $spef]: $message"
  }
  puts "views_check: [file tail $netlist] at $corner with [file tail $spef]"

  # The reader must take every node
  # A node that it cannot place is dropped with a warning, which leaves the
  # net annotated but with a piece of its network missing.
  set warnings [lsearch -all -inline -regexp [split $spef_messages "\n"] {^(Warning|\[WARNING)}]
  foreach line [lrange $warnings 0 4] {
    fail "reading [file tail $spef]: $line"
  }
  if {[llength $warnings] > 5} {
    fail "[expr {[llength $warnings] - 5}] more warnings reading [file tail $spef]"
  }

  # Every driver with a load must be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    give_up "cannot read the parasitic annotation report"
  }
  set bare 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      incr bare
      if {$bare <= 5} {
        fail "driver $name has loads but no parasitics"
      }
    }
  }
  if {$bare > 5} {
    fail "[expr {$bare - 5}] more drivers with loads but no parasitics"
  }
  puts "views_check: $count drivers without parasitics, $bare of them with loads"

  # The constraints must leave no endpoint unconstrained
  # Inputs without an input delay are allowed, as in the flow's own check,
  # since the asynchronous inputs have none. A budget missing on a timed
  # input shows in the model step instead.
  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read [file tail $sdc]: $message"
  }
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section] && ![regexp {input ports missing set_input_delay} $section]} {
      fail "check_setup with [file tail $sdc]: $section"
    }
  }
  puts "views_check: [file tail $sdc] read on the netlist"
  finish
  exit 0
}

# Port timing of a session, as arrival windows at the ports
# For an input the latest and earliest arrival that its worst setup and
# hold paths allow, and for an output the latest and earliest arrival, all
# against the clock at the port. Unclocked inputs are left out.
proc port_timing {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay]
      }
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set points [get_property $path points]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$direction eq "input"} {
        if {$launch in {"" NULL} || $capture in {"" NULL}} continue
        set clock [get_name $capture]
        set arrival [get_property [lindex $points 0] arrival]
        set slack [get_property $path slack]
        set value [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      } else {
        if {$launch in {"" NULL}} continue
        set clock [get_name $launch]
        set value [get_property [lindex $points end] arrival]
      }
      lappend rows [list $name $direction $delay $clock [format %.4f $value]]
    }
  }
  return $rows
}

# The block's own port timing at one corner
if {$step eq "block"} {
  source flow/corners.tcl
  set corner $::env(VIEWS_CORNER)
  set database $::env(VIEWS_DB)
  set spef $views/csce_$corner.spef
  set sdc $views/work/csce_func_undriven.sdc
  set source $views/work/csce_$corner.parasitics
  foreach path [list $database $spef $sdc $source] {
    need_file $path
  }
  read_corners [list $corner]
  read_db $database
  source flow/names.tcl
  rename_for_readers views_check
  set ::clock_tree_built $::env(VIEWS_TREE)
  read_sdc $sdc
  unset_timing_derate
  read_spef $spef
  set channel [open $source]
  set parasitics [string trim [read $channel]]
  close $channel
  puts "views_check: block at $corner from [file tail $database], [file tail $spef] and [file tail $sdc]"
  puts "views_check: parasitics $parasitics"
  set rows [port_timing]

  # Add the load of each input inside the block, pins and wire, in pF
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
      set scene [sta::cmd_scene]
      set outside [sta::port_ext_pin_cap $port max]
      set load [expr {([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max] - $outside) * 1e12}]
      lappend rows [list [get_full_name $port] input load - [format %.5f $load]]
    }
  }
  set channel [open $work/block_$corner.txt w]
  puts $channel [join $rows "\n"]
  close $channel
  puts "views_check: [llength $rows] port windows of the block at $corner"
  finish
  exit 0
}

# The models of one corner in the wrapper, against the block's own timing
# The early model is read as the minimum library, as the top reads it.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  set library $::env(VIEWS_CHECK_LIB_DIR)/csce_$corner.lib
  set early_library $::env(VIEWS_CHECK_LIB_DIR)/csce_${corner}_early.lib
  set sdc $::env(VIEWS_CHECK_LIB_DIR)/csce_func.sdc
  foreach path [list $library $early_library $sdc $work/csce_wrapper.v] {
    need_file $path
  }
  set block_rows [read_table $work/block_$corner.txt]
  sta::redirect_string_begin
  set status [catch {
    read_liberty $library
    read_liberty -min $early_library
  } message]
  set read_messages [sta::redirect_string_end]
  if {!$status} {
    set status [catch {
      read_verilog $work/csce_wrapper.v
      link_design csce_wrapper
      read_sdc $sdc
    } message]
  }
  if {$status} {
    give_up "cannot time the wrapper with [file tail $library], [file tail $early_library] and [file tail $sdc]: $message"
  }
  puts "views_check: wrapper at $corner with [file tail $library], [file tail $early_library] as the minimum library and [file tail $sdc]"

  # The early model must pair with the late one
  # A cell or arc that the reader cannot match leaves the late model's
  # arc in place for early paths, with only a warning.
  foreach line [lsearch -all -inline -regexp [split $read_messages "\n"] {^(Warning|\[WARNING)}] {
    fail "reading the models: $line"
  }
  foreach path [list $library $early_library] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*1\.(60|80|95)} $text -> volts]} {
      fail "[file tail $path] has no nominal voltage of a kit corner"
    } elseif {$volts ne [dict get {ss 60 tt 80 ff 95} $corner]} {
      fail "[file tail $path] is a model at 1.$volts V, not of $corner"
    }
  }

  # Compare the windows
  # The late model gives every latest window and the early one every
  # earliest, so the windows must agree to the tolerance below. It allows
  # for the models' tables, which are looked up at the load instead of
  # timed through it.
  set tolerance 0.010
  set model [dict create]
  foreach row [port_timing] {
    lassign $row name direction delay clock value
    dict set model [list $name $delay] [list $clock $value]
  }
  set compared 0
  set worst 0.0
  set agreed 0.0
  set loads {}
  foreach row $block_rows {
    lassign $row name direction delay clock value
    if {$delay eq "load"} {
      lappend loads $name $value
      continue
    }
    set key [list $name $delay]
    if {![dict exists $model $key]} {
      fail "$name has a $delay path in the block on $clock but none in the model"
      continue
    }
    lassign [dict get $model $key] model_clock model_value
    set difference [expr {abs($model_value - $value)}]
    set worst [expr {max($worst, $difference)}]
    if {$model_clock ne $clock || $difference > $tolerance} {
      fail "$name $delay: block $value ns on $clock, model $model_value ns on $model_clock"
    } else {
      set agreed [expr {max($agreed, $difference)}]
    }
    incr compared
    dict unset model $key
  }
  dict for {key details} $model {
    fail "[lindex $key 0] has a [lindex $key 1] path in the model but none in the block"
  }
  puts "views_check: $compared port windows compared at $corner, largest difference [format %.4f $worst] ns, [format %.4f $agreed] ns where they agree"

  # Compare the input pin capacitances with the block's input loads
  # Loads agree to 1% or 0.5 fF, the rule for rebuilt Liberty figures.
  set worst 0.0
  foreach {name load} $loads {
    set pin [get_lib_pins -quiet csce_$corner/csce/$name]
    if {$pin eq ""} {
      fail "input $name has no pin in the model"
      continue
    }
    set capacitance [get_property $pin capacitance]
    set difference [expr {abs($capacitance - $load)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > max(0.0005, 0.01 * $load)} {
      fail "input $name: model capacitance $capacitance pF, block load $load pF"
    }
  }
  puts "views_check: [expr {[llength $loads] / 2}] input capacitances compared, largest difference [format %.5f $worst] pF"
  finish
  exit 0
}

give_up "VIEWS_CHECK_STEP is $step, expected ports, lef, netlist, block or model"
