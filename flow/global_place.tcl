# Global placement of csce

source flow/common.tcl
source flow/fanout.tcl
source flow/fence.tcl
open_stage 3_pdn
read_sdc $::env(FUNC_SDC)
source flow/layer_rc.tcl
set_layer_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Remove the synthesis buffers, which repair replaces once cells are placed
# This comes first, so that the store's registers see the SRAM pins that
# they drive.
remove_buffers
pin_est_store
group_units
drop_channel_blockages

# Place for wire length to find where the loads of the large nets lie
global_placement -density $::env(PLACE_DENSITY)

# Buffer the large nets by location
# The placer's timing repair estimates a net again after each buffer that
# it adds, and on scan_en and the domain resets (over 10,000 loads each)
# it had not finished one net in 15 minutes.
foreach net [large_nets $::env(LARGE_NET_LOADS)] {
  buffer_by_location $net $::env(MAX_FANOUT) $::env(TREE_BUFFER_CELL)
}

# Group the new tree buffers with the units that they serve
ungroup_units
group_units

# Place again from the start with the trees in place
# The timing-driven mode's repair buffers join no group, and kept they
# were all pushed to the south band's top edge. With its repair virtual it
# gave a worse core_clk slack after repair than this mode (-2.90 against
# -2.28 ns) and took three times as long.
global_placement -density $::env(PLACE_DENSITY)
ungroup_units

# Move the interpolator's coefficient registers to the multipliers
# They load once a subframe from the register file's coefficient bank, and
# the placer left them between the two: in run P6, coefficient[29] drove
# 830 um of wire through two buffers (0.92 ns) to its Booth encoders, on
# the worst path at global route. Their inputs have a whole cycle from
# the bank.
pull_to_loads {u_interp.coefficient*_reg}

# Connect the supplies of the trees and of the placer's repair buffers
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/4_1_gpl.odb
puts "global_place: done"
