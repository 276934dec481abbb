// Outputs with an early and a late path, and an input under a max delay
module writer_case (clk, a, b, c, y, z);
  input clk, a, b, c;
  output y, z;
  wire clock1, clock2, near_q, far_q, delay1, delay2, delay3, c_late, sync_q;

  // Clock tree of two buffers
  sky130_fd_sc_hd__clkbuf_1 clock_buffer1 (.A(clk), .X(clock1));
  sky130_fd_sc_hd__clkbuf_1 clock_buffer2 (.A(clock1), .X(clock2));

  // Two registers into y, one of them behind three buffers
  sky130_fd_sc_hd__dfxtp_1 near (.CLK(clock2), .D(a), .Q(near_q));
  sky130_fd_sc_hd__dfxtp_1 far (.CLK(clock2), .D(b), .Q(far_q));
  sky130_fd_sc_hd__buf_1 buffer1 (.A(far_q), .X(delay1));
  sky130_fd_sc_hd__buf_1 buffer2 (.A(delay1), .X(delay2));
  sky130_fd_sc_hd__buf_1 buffer3 (.A(delay2), .X(delay3));
  sky130_fd_sc_hd__or2_1 join (.A(near_q), .B(delay3), .X(y));

  // One path into z
  sky130_fd_sc_hd__buf_1 buffer4 (.A(near_q), .X(z));

  // Asynchronous input into a synchronizer
  sky130_fd_sc_hd__buf_1 buffer5 (.A(c), .X(c_late));
  sky130_fd_sc_hd__dfxtp_1 sync (.CLK(clock2), .D(c_late), .Q(sync_q));
endmodule
