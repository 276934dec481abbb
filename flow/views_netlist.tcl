# Hand-off netlists of csce

read_db $::env(VIEWS_DB)
puts "views: opened $::env(VIEWS_DB)"
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the netlist without and with supply pins
write_verilog $views/csce.v
write_verilog -include_pwr_gnd $views/csce_pg.v
puts "views: wrote csce.v and csce_pg.v"
