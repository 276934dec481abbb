// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  parameter real SCAN_PERIOD_NS = 40.0;
  parameter int CHAINS = 16;
  parameter int PATTERN_BITS = 64;
  parameter int REPORT_LIMIT = 10;

  // functional inputs, held idle
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        smp_clk_valid = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_ant0_i = '0;
  logic [11:0] smp_ant0_q = '0;
  logic [11:0] smp_ant1_i = '0;
  logic [11:0] smp_ant1_q = '0;
  logic        core_clk = 1'b0;
  logic        fft_valid = 1'b0;
  logic [31:0] fft_data = '0;
  logic        fft_first = 1'b0;
  logic        fft_ant = 1'b0;
  logic [3:0]  fft_sym = '0;
  logic [3:0]  fft_subframe = '0;
  logic        est_ready = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready = 1'b0;

  // functional outputs, not checked
  logic        fft_ready;
  logic        est_valid;
  logic [31:0] est_data;
  logic        est_first;
  logic        est_last;
  logic        est_ant;
  logic [3:0]  est_sym;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_irq;

  // shift mode
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Give each chain its own pattern
  // A walking one at the chain number, alternating ones and zeros, then a
  // walking zero, so that a chain that is longer, shorter, stuck or swapped
  // with another shows a different sequence.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 16) return index == chain;
    if (index < 48) return index % 2 == 0;
    return index - 48 != chain;
  endfunction

  logic [31:0] chain_words [CHAINS];
  int          lengths [CHAINS];
  logic        inverted [CHAINS];
  int          matched [CHAINS];
  int          longest = 0;
  int          mismatches = 0;
  int          failed_chains = 0;
  string       chain_file;

  initial begin
    // Read the chain lengths
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_flush: no +chains=FILE given");
      $display("SCAN_FLUSH FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) chain_words[chain] = 'x;
    $readmemh(chain_file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^chain_words[chain]) === 1'bx || chain_words[chain] < 2) begin
        $display("scan_flush: no length for chain %0d in %s", chain, chain_file);
        $display("SCAN_FLUSH FAIL");
        $finish;
      end
      lengths[chain] = chain_words[chain] >> 1;
      inverted[chain] = chain_words[chain][0];
      matched[chain] = 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    $display("scan_flush: shifting %0d pattern bits through %0d chains, longest %0d, scan_clk %0.1f ns",
             PATTERN_BITS, CHAINS, longest, SCAN_PERIOD_NS);

    // Shift, one scan_clk cycle per pass
    // Inputs change in the low phase, and scan_out is read at the end of it,
    // when it holds what the previous rising edges shifted out.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - lengths[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ inverted[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              $display("scan_flush: chain %0d bit %0d reads %b after %0d cycles, expected %b",
                       chain, index, scan_out[chain], cycle, expected);
          end
        end
      end
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      if (cycle % 256 == 255) $display("scan_flush: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, length %0d, inverted %0d, %0d of %0d bits matched",
               chain, lengths[chain], inverted[chain], matched[chain], PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS) failed_chains++;
    end
    if (mismatches > REPORT_LIMIT)
      $display("scan_flush: %0d more mismatches not printed", mismatches - REPORT_LIMIT);
    $display("scan_flush: %0d of %0d chains passed", CHAINS - failed_chains, CHAINS);
    if (failed_chains == 0)
      $display("SCAN_FLUSH PASS");
    else
      $display("SCAN_FLUSH FAIL");
    $finish;
  end

endmodule
