// The model of writer_case in a wrapper
module wrapper (clk, a, b, c, y, z);
  input clk, a, b, c;
  output y, z;

  writer_case u_writer_case (.clk(clk), .a(a), .b(b), .c(c), .y(y), .z(z));
endmodule
