# BEAMISH-CSCE sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the 38,000-cell estimate
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for static IR drop (estimate)
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
# one core period bounds every asynchronous crossing and input
max_delay_ns = 12.698

# functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.698
uncertainty_ns = [0.05, 0.381]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.396
uncertainty_ns = [0.05, 0.762]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

# scan shift replaces all three
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples from the RF front end, on smp_clk
[[timing.port]]
name = "smp_ant*"
modes = ["func"]
input_ns = [0.0, 14.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "smp_valid"
modes = ["func"]
input_ns = [0.0, 14.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# FFT subcarrier link, on core_clk
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# estimate link to the equalizer, on core_clk
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 12.7]
output_ns = [0.0, 12.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every other port, clocks and scan included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# estimator throughput: first to last estimate of one subframe
[[goal]]
figure = "bench_est_subframe_cycles"
max = 24000

# worst estimator restart, request to ready
[[goal]]
figure = "bench_restart_cycles_max"
max = 7

# outline at RTL freeze: 1,768 x 2,652 um, from the 45% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 4688736
