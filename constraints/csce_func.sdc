# csce functional mode

# Clocks
# core_clk and cfg_clk come from one source with rising edges aligned, so
# both start at phase 0 and are timed together.
create_clock -name core_clk -period 12.698 [get_ports core_clk]
create_clock -name cfg_clk -period 25.396 [get_ports cfg_clk]
create_clock -name smp_clk -period 32.552 [get_ports smp_clk]

set_clock_uncertainty -setup 0.381 [get_clocks core_clk]
set_clock_uncertainty -setup 0.762 [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.977 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk smp_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The clock muxes pass the functional clocks and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low, which also leaves the gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Samples on smp_clk
set smp_outside [at_mean_arrival smp_clk]
set smp_inputs [get_ports {smp_valid smp_ant0_i[*] smp_ant0_q[*] smp_ant1_i[*] smp_ant1_q[*]}]
set_input_delay {*}$smp_outside -max 14.6 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs

# FFT and estimate links on core_clk
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports {fft_valid fft_data[*] fft_first fft_ant fft_sym[*] fft_subframe[*] est_ready}]
set link_outputs [get_ports {fft_ready est_valid est_data[*] est_first est_last est_ant est_sym[*]}]
set_input_delay {*}$core_outside -max 5.1 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 5.7 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# AXI4-Lite on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_irq}]
set_input_delay {*}$cfg_outside -max 12.7 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 12.7 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# Scan ports
# The chains are unused here, but their heads and tails still switch, so
# the scan ports get half a core period. Chain tails on the sample and cfg
# trees are bounded by the crossing limits below.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 6.3 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Time each scan input from the clock of the chain that it starts
# A head on the sample tree timed from core_clk falls under the crossing
# limit below, whose one core period the core insertion delay and this
# budget already fill, although the port is launched on the sample clock's
# chain. Stitching decides which chains start on the sample tree, so the
# head register is found through the port's buffers and the delay cells
# that hold repair puts after them, past any antenna diodes.
set smp_registers {}
foreach register [all_registers -clock smp_clk] {
  dict set smp_registers [get_full_name $register] 1
}
proc chain_head {net} {
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *__diode_* $master]} {
      continue
    }
    if {[regexp {__(\w*buf_|clkdlybuf|dlygate|dlymetal)} $master]} {
      return [chain_head [get_nets -of_objects [get_pins [get_full_name $cell]/X]]]
    }
    return [get_full_name $cell]
  }
  return ""
}
foreach port [get_ports {scan_in[*]}] {
  set head [chain_head [get_nets -quiet [get_full_name $port]]]
  set outside [expr {[dict exists $smp_registers $head] ? $smp_outside : $core_outside}]
  set_input_delay {*}$outside -max 6.3 $port
  set_input_delay {*}$outside -min 0.0 $port
}

# Asynchronous inputs
# Resets assert asynchronously and are released through reset_sync, and
# smp_clk_valid enters through sync_2ff. Each keeps a bound of one core
# period and has no hold check.
set async_inputs [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_clk_valid}]
set_max_delay 12.698 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# Give smp_clk_valid a zero delay on smp_clk, which only makes its
# synchronizer inputs count as constrained. The max delay above replaces
# their setup check.
set_input_delay {*}$smp_outside 0.0 [get_ports smp_clk_valid]

# Sample to core crossings
# The FIFO words are read only after their Gray pointer has passed the
# synchronizers, and the flush requests and acknowledges cross in sync_2ff.
# Each path keeps a bound of one core period and has no hold check.
set_max_delay 12.698 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {core_clk cfg_clk}]
set_max_delay 12.698 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk]

# Interpolator coefficients to the tap products: two core periods
# The coefficient registers load only as the interpolator leaves IDLE for a
# subframe, and it reaches IDLE from DRAIN only once its pipeline is empty,
# so no folded tap is valid at the edge that loads them and the products
# captured one edge later are never summed into an estimate (the sum is
# taken only with product_valid, which follows folded_valid). The products
# captured two edges after the load are the first that count. Hold stays
# on the launching edge. The estimator unit bench (tests/unit/est) checks
# at every edge of every run that the coefficients never change while a
# folded tap is valid.
set interp_coefficients [get_pins u_interp.coefficient*_reg/CLK]
set interp_products [get_pins u_interp.tap_product*_reg/D]
set_multicycle_path -setup 2 -from $interp_coefficients -to $interp_products
set_multicycle_path -hold 1 -from $interp_coefficients -to $interp_products
