# Repair and detailed placement of csce

source flow/common.tcl
source flow/fence.tcl
source flow/legalize.tcl
open_stage 4_2_scan
read_sdc $::env(FUNC_SDC)
source flow/layer_rc.tcl
set_layer_parasitics
set_dont_use $::env(DONT_USE_CELLS)
fence_channels

# Give each constant pin a tie cell of its own
# Synthesis maps every constant to one tie cell, whose net then spans the die.
repair_tie_fanout -separation 5 $::env(TIE_CELL)/HI
repair_tie_fanout -separation 5 $::env(TIE_CELL)/LO

# Free scan_en and test_mode so that their nets get buffers
# Both are constant in this mode only, and buffer_ports and repair_design
# skip a constant net.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell $::env(BUFFER_CELL)
estimate_parasitics -placement
repair_design

# Legalize
# Tie cells get a site of padding on each side, since a conb_1 that abuts
# some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
fence_buffers
detailed_placement -max_displacement {600 600}
mirror_cells 4_place
check_placement -verbose

# Repair setup at the slow corner in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
fence_buffers
detailed_placement -max_displacement {600 600}
check_placement -verbose
global_connect

# Save
write_db $build/4_place.odb
write_verilog $build/4_place.v
puts "place: done"
