# Synthesis of csce

yosys -import

# Split a selection listing into names, keeping their backslashes
proc selected {args} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
    if {[string match */* $line] && ![string match Warning* $line]} {
      lappend names $line
    }
  }
  return $names
}

set build $::env(BUILD_DIR)
set top $::env(DESIGN)
set slow_lib $::env(SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Read kit cells and the SRAM as black boxes
puts "synth: reading views"
read_liberty -lib -overwrite $slow_lib
read_liberty -lib -overwrite $::env(SRAM_LIB)

# Read the RTL
puts "synth: reading RTL"
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
chformal -remove

# Run the passes of opt with opt_merge -keepdc
# opt would merge registers of equal inputs, and -keepdc keeps any register
# apart since none has an initial value. Every other cell merges as in opt.
proc opt_apart {args} {
  set full [lsearch -all -inline $args -full]
  set purge [lsearch -all -inline $args -purge]
  set dff [lsearch -all -inline -regexp $args {^-no(dffe|sdff)$}]
  if {"-fast" in $args} {
    while 1 {
      opt_expr {*}$full
      opt_merge -keepdc
      scratchpad -unset opt.did_something
      opt_dff {*}$dff
      if {![string match *true* [tee -q -s result.string scratchpad -get opt.did_something]]} {
        break
      }
      opt_clean {*}$purge
    }
    opt_clean {*}$purge
    return
  }
  opt_expr {*}$full
  opt_merge -nomux -keepdc
  while 1 {
    scratchpad -unset opt.did_something
    opt_muxtree
    opt_reduce {*}$full
    opt_merge -keepdc
    if {$full ne ""} {
      opt_share
    }
    opt_dff {*}$dff
    opt_clean {*}$purge
    opt_expr {*}$full
    if {![string match *true* [tee -q -s result.string scratchpad -get opt.did_something]]} {
      break
    }
  }
}

# Map to generic gates, keeping the units apart
# These are the steps of synth -booth with the adder map, less fsm, so that
# state registers keep the RTL's encoding, and with opt_apart for opt. Each
# register bit keeps a flop and a name of its own, which sign-off's rtl
# check partners with the RTL.
puts "synth: generic synthesis"
yosys proc
opt_expr
opt_clean
check
opt_apart -nodffe -nosdff
opt_apart
wreduce
peepopt
opt_clean
booth
alumacc
share
opt_apart
memory -nomap
opt_clean
opt_apart -fast -full
memory_map
opt_apart -full
techmap -map +/techmap.v -map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
opt_apart -fast
opt_apart -purge

# Name registers after the signals they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Gate enabled registers
# The test enable is tied low here and moved to scan_en once the design is flat.
puts "synth: clock gating"
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE

# Map registers and logic at the slow corner
puts "synth: mapping"
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $channel "set_load 0.01"
close $channel
# Map every unit with &nf, which uses the kit's complex gates for less area
# The classic mapper (map -B 0.9) on the SSS detector and the spread
# estimator cost 6,982 cells and 12,630 um2, and 65% of the violations
# left after pass 8 of run R6's detailed route lay in their arithmetic.
# Since the SSS sums were split into four groups, &nf leaves u_sss 3.65 ns
# and u_spread 2.03 ns at ss with ideal clocks and no wires, against
# 1.02 ns of u_interp, and run R7 ended global route at -0.069 ns on
# core_clk at ss against R6's -0.305 ns. The classic map on the
# interpolator doubled its cells and pushed the north band to 56.5% at
# placement (run P7), so its coefficient registers move to their
# multipliers in placement instead.
abc -liberty $slow_lib {*}$dont_use -constr $constraints -D 12698 \
  -script "+strash;&get -n;&st;&dch;&nf;&put;topo;stime -c;buffer -c;upsize -c;dnsize -c"
opt_clean -purge

# Flatten, keeping the scope of each instance
puts "synth: flattening"
flatten

# Record units and synchronizers by instance path
set units {smp_capture smp_fifo pss_search sss_detect est_extract est_spread
  est_interp est_store link_rx link_tx axil_regs csce_ctrl sram_512x32}
set synchronizers {sync_2ff reset_sync}
set unit_paths {}
set sync_paths {}
foreach scope [selected $top/t:\$scopeinfo] {
  set name [string range $scope [string length $top/] end]
  # Strip the suffix that read_slang adds to each elaborated module
  set module [lindex [split [rtlil::get_attr -string $top $name module] $] 0]
  set path [string map {"\\" ""} [rtlil::get_attr -string $top $name hdlname]]
  set path [join $path .]
  if {$module in $units} {
    lappend unit_paths [list $path $module]
  }
  if {$module in $synchronizers} {
    lappend sync_paths $path
  }
}
delete t:\$scopeinfo
opt_clean -purge

# Count cells of each unit
puts "synth: counting cells by unit"
set cells [selected $top/t:sky130_fd_sc_hd__*]
set flops [selected $top/t:sky130_fd_sc_hd__df*]
set gates [selected $top/t:sky130_fd_sc_hd__sdlclkp*]
set buffers [selected $top/t:sky130_fd_sc_hd__buf_* $top/t:sky130_fd_sc_hd__conb_*]
set report [open $build/cells_by_unit.txt w]
puts $report "# Cells of each unit after synthesis"
puts $report "# Generated by flow/synth.tcl, do not edit."
puts $report [format "%-34s %-12s %8s %8s %6s %10s" instance module cells flops gates "area um2"]
foreach unit [lsort -index 0 $unit_paths] {
  lassign $unit path module
  set prefix "$top/$path."
  set count(cells) 0
  set count(flops) 0
  set count(gates) 0
  foreach kind {cells flops gates} {
    foreach cell [set $kind] {
      set plain [string map [list "\$flatten\\" "" "\\" ""] $cell]
      if {[string first $prefix $plain] == 0} {
        incr count($kind)
      }
    }
  }
  # Kit cells only, since the SRAM view is left out of the sum
  set statistics [tee -q -s result.string stat -liberty $slow_lib "$top/*$path.*"]
  if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $statistics -> area]} {
    if {[string match *sky130_fd_sc_hd__* $statistics]} {
      error "synth: no area reported for $path"
    }
    set area 0
  }
  puts $report [format "%-34s %-12s %8d %8d %6d %10.0f" $path $module $count(cells) $count(flops) $count(gates) $area]
}
set logic [expr {[llength $cells] - [llength $buffers]}]
set statistics [tee -q -s result.string stat -liberty $slow_lib $top/t:sky130_fd_sc_hd__*]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $statistics -> total_area]} {
  error "synth: no total area reported"
}
puts $report [format "%-34s %-12s %8d %8d %6d %10.0f" total "" [llength $cells] [llength $flops] [llength $gates] $total_area]
puts $report "logic cells without buffers and ties: $logic"
close $report

# Write the synchronizer scopes for scan stitching
set channel [open $build/synchronizers.txt w]
foreach path [lsort $sync_paths] {
  puts $channel $path
}
close $channel

# Move every clock gate test enable to scan_en
puts "synth: connecting clock gate test enables"
set gate_count 0
set gates [selected $top/t:sky130_fd_sc_hd__sdlclkp*]
yosys cd $top
foreach cell $gates {
  set name [string range $cell [string length $top/] end]
  connect -port $name SCE scan_en
  incr gate_count
}
yosys cd ..
puts "synth: $gate_count clock gates on scan_en"

# Tie constants and buffer feedthroughs
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf $::env(BUFFER_CELL) A X
splitnets
opt_clean -purge

# Report and write the netlist
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $slow_lib -liberty $::env(SRAM_LIB)
puts "synth: flops [llength $flops], clock gates $gate_count, logic cells $logic"
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
write_rtlil $build/1_synth.rtlil
puts "synth: done"
