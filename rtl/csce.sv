// BEAMISH-CSCE top

module csce #(
  parameter int FREQ_TAPS = 11
) (
  // sample port, north edge
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_clk_valid,
  input  logic        smp_valid,
  input  logic [11:0] smp_ant0_i,
  input  logic [11:0] smp_ant0_q,
  input  logic [11:0] smp_ant1_i,
  input  logic [11:0] smp_ant1_q,

  // core clock and FFT link, west edge
  input  logic        core_clk,
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,
  input  logic        fft_first,
  input  logic        fft_ant,
  input  logic [3:0]  fft_sym,
  input  logic [3:0]  fft_subframe,

  // estimate link, west edge
  output logic        est_valid,
  input  logic        est_ready,
  output logic [31:0] est_data,
  output logic        est_first,
  output logic        est_last,
  output logic        est_ant,
  output logic [3:0]  est_sym,

  // configuration clock, resets and AXI4-Lite, south edge
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  // scan, south edge
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
