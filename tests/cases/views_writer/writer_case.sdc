# Propagated clock, port delays and the output loads
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {a b c}]
set_output_delay 0 -clock clk [get_ports {y z}]
set_load 0.020 [get_ports {y z}]

# Bound the asynchronous input without clock latency
set_max_delay 5 -ignore_clock_latency -from [get_ports c]
set_false_path -hold -from [get_ports c]
