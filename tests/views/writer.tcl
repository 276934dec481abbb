# Port windows of a small block and of its write_timing_model model

set step $::env(WRITER_STEP)
set work $::env(WRITER_WORK)
set case tests/cases/views_writer

# Windows at the ports, as the hand-off check measures them
# An output gives its earliest and latest arrival for each edge, and an
# input the latest and earliest arrival that its setup and hold allow.
proc windows {} {
  set rows {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach delay {min max} {
        set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {![llength $paths]} {
          error "no $delay path to [get_name $port] $edge"
        }
        set point [lindex [get_property [lindex $paths 0] points] end]
        lappend rows [list [get_name $port] $edge $delay [format %.4f [get_property $point arrival]]]
      }
    }
  }
  foreach port [all_inputs] {
    if {[get_name $port] eq "clk"} continue
    foreach delay {min max} {
      set paths [find_timing_paths -from $port -path_delay $delay]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      set value [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      lappend rows [list [get_name $port] input $delay [format %.4f $value]]
    }
  }
  return $rows
}

# Time the block and write its models
# The writer's own model goes to writer_raw_ss.lib. The corrected pair is
# made as flow/views_lib.tcl makes it, from the same session.
if {$step eq "block"} {
  source flow/views_model.tcl
  read_liberty $::env(SLOW_LIB)
  read_verilog $case/writer_case.v
  link_design writer_case
  read_sdc $case/writer_case.sdc
  set channel [open $work/block.txt w]
  puts $channel [join [windows] "\n"]
  close $channel
  write_timing_model -library_name writer_case_ss -cell_name writer_case $work/writer_raw_ss.lib
  puts "writer: block timed, model written"

  # Correct the setup arcs and write the early model
  set channel [open $work/writer_raw_ss.lib]
  set text [read $channel]
  close $channel
  lassign [latency_shifts $text [latency_free_bounds $work/written.sdc]] shifts corrected
  set text [shift_tables $text $shifts]
  puts "writer: setup arcs given back their insertion: [join $corrected {, }]"
  lassign [early_shifts $text 0.010] shifts moved
  set early [shift_tables $text $shifts]
  regsub {library \(writer_case_ss\)} $early {library (writer_case_ss_early)} early
  puts "writer: early arcs moved: [join $moved {, }]"
  foreach {name body} [list writer_case_ss.lib $text writer_case_ss_early.lib $early] {
    set channel [open $work/$name w]
    puts -nonewline $channel $body
    close $channel
  }
  exit 0
}

# Time the model in the wrapper and compare
if {$step eq "model"} {
  if {$::env(WRITER_MODEL) eq "raw"} {
    read_liberty $work/writer_raw_ss.lib
  } else {
    read_liberty $work/writer_case_ss.lib
    read_liberty -min $work/writer_case_ss_early.lib
  }
  read_verilog $case/wrapper.v
  link_design wrapper
  read_sdc $case/writer_case.sdc
  set channel [open $work/block.txt]
  set block [split [string trim [read $channel]] "\n"]
  close $channel
  set model [windows]
  if {[llength $model] != [llength $block]} {
    puts "writer: [llength $block] windows in the block, [llength $model] in the model"
    puts "VIEWS_WRITER FAIL"
    exit 1
  }
  set failures 0
  foreach row $block model_row $model {
    lassign $row port edge delay value
    set model_value [lindex $model_row 3]
    set verdict [expr {abs($model_value - $value) > 0.010 ? "differs" : "agrees"}]
    puts [format "writer: %s %s %s block %.4f ns, model %.4f ns, %s" $port $edge $delay $value $model_value $verdict]
    if {$verdict eq "differs"} {
      incr failures
    }
  }
  if {$failures} {
    puts "writer: $failures windows differ"
    puts "VIEWS_WRITER FAIL"
    exit 1
  }
  puts "VIEWS_WRITER PASS"
  exit 0
}

error "WRITER_STEP is $step, expected block or model"
