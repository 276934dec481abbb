# Scan stitching of csce

source flow/common.tcl
open_stage 4_1_gpl
read_sdc $::env(FUNC_SDC)

# Stitch by location, now that the flops are placed
source flow/scan.tcl

# Save
write_db $build/4_2_scan.odb
puts "stitch: done"
