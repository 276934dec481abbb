# csce scan shift mode

# Clock
# scan_clk reaches every register through the three clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The clock muxes pass scan_clk and reset_sync passes the reset ports.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Electrical limits
# The SRAM pins keep this limit in place of their Liberty's 0.04 ns.
set_max_transition 0.75 [current_design]
set_max_fanout 20 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# The tester drives the reset ports on scan_clk, and in test mode they
# reach the registers directly, so recovery and removal are timed here.
set reset_inputs [get_ports {core_rst_n cfg_rst_n smp_rst_n}]
set_input_delay {*}$scan_outside -max 10.0 $reset_inputs
set_input_delay {*}$scan_outside -min 0.0 $reset_inputs

# Functional ports
# The tester holds the functional inputs and ignores the functional
# outputs during shift, so they get half a period each way.
set functional_inputs [get_ports {smp_clk_valid smp_valid smp_ant0_i[*] smp_ant0_q[*] smp_ant1_i[*] smp_ant1_q[*] fft_valid fft_data[*] fft_first fft_ant fft_sym[*] fft_subframe[*] est_ready axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set functional_outputs [get_ports {fft_ready est_valid est_data[*] est_first est_last est_ant est_sym[*] axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_irq}]
set_input_delay {*}$scan_outside -max 20.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 20.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs
