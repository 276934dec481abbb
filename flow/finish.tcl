# Fill and final views of csce

# Read the corners
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/corners.tcl
read_corners {ss tt ff}
read_db $build/6_2_route.odb
puts "finish: opened 6_2_route.odb"
set reports $build/reports
file mkdir $reports

# Fill the empty sites of every row
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Tie every cell's supply pins, the reset trees' too
# The tree stage marks the reset trees dont_touch against repair, and
# global_connect skips such cells (ODB-0383): on run V1's final database
# sign-off found 5,860 supply pins on no net. Nothing is repaired after
# this stage, so the marks are taken off before the supplies are tied.
set block [ord::get_db_block]
set freed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr freed
  }
}
puts "finish: $freed dont_touch marks taken off"
global_connect
check_placement -verbose

# Make every net and cell name one that the SPEF and Verilog readers take
source flow/names.tcl
rename_for_readers finish

# Write the database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Time the extracted layout in the functional mode
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Extract each corner with its own calibre rules
extract_corners $build/6_final
set summary [timing_summary]
foreach corner {ss tt ff} {
  report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 -scenes $corner \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/6_final_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
set channel [open $reports/6_final_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts "finish: [join $summary {, }]"
puts "finish: done"
