// Reset X check bench

`timescale 1ns/1ps

module xcheck_tb;

  parameter real CORE_PERIOD_NS = 12.698;
  parameter real SMP_PERIOD_NS = 32.552;
  parameter int CYCLES = 300;
  parameter int SYNC_EDGES = 2;
  parameter int RESET_CYCLES = 8;
  parameter int REPORT_LIMIT = 10;

  // sample port
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        smp_clk_valid = 1'b1;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_ant0_i = '0;
  logic [11:0] smp_ant0_q = '0;
  logic [11:0] smp_ant1_i = '0;
  logic [11:0] smp_ant1_q = '0;

  // FFT and estimate links
  logic        core_clk = 1'b0;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [31:0] fft_data = '0;
  logic        fft_first = 1'b0;
  logic        fft_ant = 1'b0;
  logic [3:0]  fft_sym = '0;
  logic [3:0]  fft_subframe = '0;
  logic        est_valid;
  logic        est_ready = 1'b0;
  logic [31:0] est_data;
  logic        est_first;
  logic        est_last;
  logic        est_ant;
  logic [3:0]  est_sym;

  // configuration clock, resets and AXI4-Lite
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        axi_irq;

  // scan, held in functional mode
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  csce dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_clk_valid (smp_clk_valid),
    .smp_valid     (smp_valid),
    .smp_ant0_i    (smp_ant0_i),
    .smp_ant0_q    (smp_ant0_q),
    .smp_ant1_i    (smp_ant1_i),
    .smp_ant1_q    (smp_ant1_q),
    .core_clk      (core_clk),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_first     (fft_first),
    .fft_ant       (fft_ant),
    .fft_sym       (fft_sym),
    .fft_subframe  (fft_subframe),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_ant       (est_ant),
    .est_sym       (est_sym),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_n    (core_rst_n),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_irq       (axi_irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run core_clk and cfg_clk together
  // A cfg_clk rising edge falls on every other core_clk rising edge, as the
  // cfg phase rule of the design requires.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b0;
    end
  end

  // Run smp_clk with an offset from the core edges
  initial begin
    #(SMP_PERIOD_NS / 3.0);
    forever begin
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
    end
  end

  // Count edges since release
  logic released = 1'b0;
  int   core_edges = 0;
  int   cfg_edges = 0;
  int   smp_edges = 0;
  int   core_checked = 0;
  int   cfg_checked = 0;
  int   smp_checked = 0;
  int   unknowns = 0;

  // Report one unknown control output
  task automatic report_unknown(input string name, input string value, input string clock_name, input int edge_count);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: %s is %s at %0.3f ns, %s edge %0d after release", name, value, $realtime, clock_name, edge_count);
  endtask

  // Check the outputs that every clock can drive
  // Each scan_out bit follows the last register of a chain once the chains
  // are stitched, and that register can sit on any clock tree.
  task automatic check_scan(input string clock_name, input int edge_count);
    if ((^scan_out) === 1'bx) report_unknown("scan_out", $sformatf("%b", scan_out), clock_name, edge_count);
  endtask

  logic all_settled;
  assign all_settled = core_edges > SYNC_EDGES && cfg_edges > SYNC_EDGES && smp_edges > SYNC_EDGES;

  // Check the estimator link on core_clk
  // Values are read at the rising edge, before the registers move, so each
  // check sees the outputs of the cycle that has just ended.
  always @(posedge core_clk) begin
    if (released) begin
      core_edges++;
      if (core_edges > SYNC_EDGES) begin
        if ((^fft_ready) === 1'bx) report_unknown("fft_ready", $sformatf("%b", fft_ready), "core_clk", core_edges);
        if ((^est_valid) === 1'bx) report_unknown("est_valid", $sformatf("%b", est_valid), "core_clk", core_edges);
        if ((^est_first) === 1'bx) report_unknown("est_first", $sformatf("%b", est_first), "core_clk", core_edges);
        if ((^est_last) === 1'bx) report_unknown("est_last", $sformatf("%b", est_last), "core_clk", core_edges);
        if ((^est_ant) === 1'bx) report_unknown("est_ant", $sformatf("%b", est_ant), "core_clk", core_edges);
        if ((^est_sym) === 1'bx) report_unknown("est_sym", $sformatf("%b", est_sym), "core_clk", core_edges);
        core_checked++;
      end
      if (all_settled) check_scan("core_clk", core_edges);
    end
  end

  // Check the AXI4-Lite handshakes, responses and interrupt on cfg_clk
  always @(posedge cfg_clk) begin
    if (released) begin
      cfg_edges++;
      if (cfg_edges > SYNC_EDGES) begin
        if ((^axi_awready) === 1'bx) report_unknown("axi_awready", $sformatf("%b", axi_awready), "cfg_clk", cfg_edges);
        if ((^axi_wready) === 1'bx) report_unknown("axi_wready", $sformatf("%b", axi_wready), "cfg_clk", cfg_edges);
        if ((^axi_bvalid) === 1'bx) report_unknown("axi_bvalid", $sformatf("%b", axi_bvalid), "cfg_clk", cfg_edges);
        if ((^axi_bresp) === 1'bx) report_unknown("axi_bresp", $sformatf("%b", axi_bresp), "cfg_clk", cfg_edges);
        if ((^axi_arready) === 1'bx) report_unknown("axi_arready", $sformatf("%b", axi_arready), "cfg_clk", cfg_edges);
        if ((^axi_rvalid) === 1'bx) report_unknown("axi_rvalid", $sformatf("%b", axi_rvalid), "cfg_clk", cfg_edges);
        if ((^axi_rresp) === 1'bx) report_unknown("axi_rresp", $sformatf("%b", axi_rresp), "cfg_clk", cfg_edges);
        if ((^axi_irq) === 1'bx) report_unknown("axi_irq", $sformatf("%b", axi_irq), "cfg_clk", cfg_edges);
        cfg_checked++;
      end
      if (all_settled) check_scan("cfg_clk", cfg_edges);
    end
  end

  // Check scan_out on smp_clk too
  always @(posedge smp_clk) begin
    if (released) begin
      smp_edges++;
      if (smp_edges > SYNC_EDGES) smp_checked++;
      if (all_settled) check_scan("smp_clk", smp_edges);
    end
  end

  // Assert every reset, release them together, then run
  initial begin
    $display("xcheck: core_clk %0.3f ns, cfg_clk %0.3f ns, smp_clk %0.3f ns, func mode",
             CORE_PERIOD_NS, 2.0 * CORE_PERIOD_NS, SMP_PERIOD_NS);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    $display("xcheck: resets asserted at %0.3f ns", $realtime);
    repeat (RESET_CYCLES) @(posedge smp_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.3f ns, checks start %0d edges later", $realtime, SYNC_EDGES + 1);
    wait (core_checked >= CYCLES && cfg_checked >= CYCLES && smp_checked >= CYCLES);
    #1;
    $display("xcheck: checked %0d core_clk, %0d cfg_clk and %0d smp_clk cycles", core_checked, cfg_checked, smp_checked);
    if (unknowns > REPORT_LIMIT)
      $display("xcheck: %0d more unknown values not printed", unknowns - REPORT_LIMIT);
    $display("xcheck: %0d unknown control output values", unknowns);
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(4.0 * CYCLES * (SMP_PERIOD_NS + 2.0 * CORE_PERIOD_NS) + 1000.0);
    $display("xcheck: watchdog expired at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
