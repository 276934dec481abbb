// Test clock multiplexer

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 mux_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select),
    .X  (clk)
  );

endmodule
