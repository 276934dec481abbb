# Share of gated flip-flops

set target 90.0
if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
  puts "gated_flops: set NETLIST to a netlist (.v) or database (.odb)"
  puts "GATED_FLOPS FAIL"
  exit 1
}
set input $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "csce"}]
if {![file readable $input]} {
  puts "gated_flops: cannot read $input"
  puts "GATED_FLOPS FAIL"
  exit 1
}

# Read the design
# Liberty is not read, so the warning for each LEF master without a
# Liberty cell is silenced.
puts "gated_flops: reading $input"
suppress_message ORD 2011
switch -glob -- $input {
  *.odb {
    read_db $input
  }
  *.v {
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    set channel [open [file join [file dirname [info script]] .. design.json]]
    set design [read $channel]
    close $channel
    if {![regexp {"macros":\s*\[([^\]]*)\]} $design -> macros]} {
      puts "gated_flops: no macros list in design.json"
      puts "GATED_FLOPS FAIL"
      exit 1
    }
    foreach macro [regexp -all -inline {[A-Za-z0-9_]+} $macros] {
      read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$macro.lef
    }
    read_verilog $input
    link_design $top
  }
  default {
    puts "gated_flops: $input is neither .v nor .odb"
    puts "GATED_FLOPS FAIL"
    exit 1
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "gated_flops: no block in $input"
  puts "GATED_FLOPS FAIL"
  exit 1
}

# Trace a clock net back to the port that drives it
# Returns the source, whether a clock gate was passed and the root gate.
# The walk follows the functional leg (A0) of a clock mux.
proc trace_clock {net} {
  set gated 0
  set root ""
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list "unconnected" $gated $root]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated $root]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $gated $root]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set gated 1
      if {$root eq "" && [regexp {^(smp|search|est)_gate[./]} [$inst getName] -> domain]} {
        set root "${domain}_gate"
      }
      set pin CLK
    } elseif {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|clkdlyinv\d+sd\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
      set pin A
    } elseif {[regexp {__mux2i?_} $master]} {
      set pin A0
    } else {
      return [list "[$inst getName] ($master)" $gated $root]
    }
    set input_pin [$inst findITerm $pin]
    if {$input_pin eq "NULL"} {
      error "gated_flops: $master [$inst getName] has no pin $pin"
    }
    set net [$input_pin getNet]
  }
  error "gated_flops: clock trace deeper than 200 cells, from [$net getName]"
}

# Classify every flip-flop by its clock
set flop_count 0
set gate_count 0
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    incr gate_count
  }
  if {![regexp {^sky130_fd_sc_hd__(sd|sed|ed|d)f} $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin eq "NULL"} {
    error "gated_flops: flip-flop [$inst getName] ($master) has no clock pin"
  }
  set net [$clock_pin getNet]
  set key [expr {$net eq "NULL" ? "NULL" : [$net getId]}]
  if {![info exists traced($key)]} {
    set traced($key) [trace_clock $net]
  }
  lassign $traced($key) source gated root
  set domain [expr {$root eq "" ? "$source free" : "$source $root"}]
  if {![info exists flops($domain)]} {
    lappend domains $domain
    set flops($domain) 0
    set gated_flops($domain) 0
  }
  incr flops($domain)
  incr gated_flops($domain) $gated
  incr flop_count
}
puts "gated_flops: $flop_count flip-flops, $gate_count clock gates"
if {$flop_count == 0} {
  puts "gated_flops: no flip-flops found in $top"
  puts "GATED_FLOPS FAIL"
  exit 1
}

# Report each domain and the total
puts [format "%-34s %8s %8s %7s" domain flops gated share]
set total_gated 0
foreach domain [lsort $domains] {
  puts [format "%-34s %8d %8d %6.1f%%" $domain $flops($domain) $gated_flops($domain) \
    [expr {100.0 * $gated_flops($domain) / $flops($domain)}]]
  incr total_gated $gated_flops($domain)
}
set share [expr {100.0 * $total_gated / $flop_count}]
puts [format "%-34s %8d %8d %6.1f%%" total $flop_count $total_gated $share]
if {$share < $target} {
  puts [format "gated_flops: %.1f%% of flip-flops behind a clock gate, under the %.0f%% target" $share $target]
  puts "GATED_FLOPS FAIL"
  exit 1
}
puts [format "gated_flops: %.1f%% of flip-flops behind a clock gate, target %.0f%%" $share $target]
puts "GATED_FLOPS PASS"
