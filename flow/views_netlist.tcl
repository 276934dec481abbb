# Hand-off netlists of csce

read_db $::env(VIEWS_DB)
puts "views: opened $::env(VIEWS_DB)"

# Rename nets and cells as the final stage does
# Before the final stage some tree nets share their buffers' names, which
# a Verilog netlist cannot hold and whose SPEF nodes the reader takes for
# pins and drops.
source flow/names.tcl
rename_for_readers views

set views $::env(VIEWS_DIR)
file mkdir $views

# Write the netlist without and with supply pins
write_verilog $views/csce.v
write_verilog -include_pwr_gnd $views/csce_pg.v
puts "views: wrote csce.v and csce_pg.v"
