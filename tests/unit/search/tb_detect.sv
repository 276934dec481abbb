// SSS detector bench

`timescale 1ns / 1ps

module tb_detect;

  localparam int SIGN_DEPTH   = 16384;
  localparam int WINDOW_DEPTH = 64;
  localparam int DECODE_DEPTH = 64;
  localparam real HALF_PERIOD = 6.349;

  logic [7:0]  sign_words [SIGN_DEPTH];
  logic [15:0] window_words [WINDOW_DEPTH];
  logic [43:0] decode_words [DECODE_DEPTH];
  logic [31:0] config_words [5];
  int          sign_count;
  int          window_count;
  int          decode_count;

  logic        clk;
  logic        rst_n;
  logic        cp_extended;
  logic        sample_strobe;
  logic [3:0]  sample_signs;
  logic        window_end;
  logic [1:0]  window_root;
  logic [13:0] window_index;
  logic [13:0] window_size;
  logic        restart;
  logic        sss_valid;
  logic [7:0]  n_id1;
  logic [1:0]  n_id2;
  logic        half_frame;
  logic [13:0] sss_index;
  logic        sss_toggle;

  sss_detect dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cp_extended   (cp_extended),
    .sample_strobe (sample_strobe),
    .sample_signs  (sample_signs),
    .window_end    (window_end),
    .window_root   (window_root),
    .window_index  (window_index),
    .window_size   (window_size),
    .restart       (restart),
    .sss_valid     (sss_valid),
    .n_id1         (n_id1),
    .n_id2         (n_id2),
    .half_frame    (half_frame),
    .sss_index     (sss_index),
    .sss_toggle    (sss_toggle)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD) clk = !clk;
    end
  end

  // Checks
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("tb_detect: pass %s", name);
    end else begin
      failed++;
      $display("tb_detect: FAIL %s", name);
    end
  endtask

  // Pseudo-random numbers
  logic [31:0] lfsr;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Monitor decodes
  int   cycle;
  int   strobes;
  int   decodes_seen;
  int   decode_errors;
  int   decode_cycles_max;
  int   recording_end_cycle [DECODE_DEPTH];
  logic last_sss_toggle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (sample_strobe) begin
        for (int d = 0; d < decode_count; d++) begin
          if (int'(decode_words[d][41:26]) == strobes) begin
            recording_end_cycle[d] = cycle;
          end
        end
        strobes++;
      end
      if (sss_toggle != last_sss_toggle) begin
        logic [25:0] actual;
        int          elapsed;
        actual  = {sss_valid, half_frame, n_id1, n_id2, sss_index};
        elapsed = (decodes_seen < decode_count) ? cycle - recording_end_cycle[decodes_seen] : 0;
        if (elapsed > decode_cycles_max) begin
          decode_cycles_max = elapsed;
        end
        if (decodes_seen >= decode_count || actual !== decode_words[decodes_seen][25:0]) begin
          decode_errors++;
          $display("tb_detect: decode %0d gives %h, model gives %h", decodes_seen, actual, decode_words[decodes_seen][25:0]);
        end else begin
          $display("tb_detect: decode %0d n_id1 %0d n_id2 %0d half %0d valid %0d index %0d as the model, %0d cycles",
                   decodes_seen, n_id1, n_id2, half_frame, sss_valid, sss_index, elapsed);
        end
        decodes_seen++;
      end
    end
    last_sss_toggle <= sss_toggle;
  end

  string name;

  initial begin
    int window;
    int restart_window;
    int gap;

    passed            = 0;
    failed            = 0;
    cycle             = 0;
    strobes           = 0;
    decodes_seen      = 0;
    decode_errors     = 0;
    decode_cycles_max = 0;
    last_sss_toggle   = 1'b0;
    lfsr              = 32'h5eed1234;
    rst_n             = 1'b0;
    sample_strobe     = 1'b0;
    sample_signs      = '0;
    window_end        = 1'b0;
    window_root       = '0;
    window_index      = '0;
    restart           = 1'b0;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", name)) begin
      name = "detect_normal";
    end
    $readmemh({name, "_signs.hex"}, sign_words);
    $readmemh({name, "_windows.hex"}, window_words);
    $readmemh({name, "_decodes.hex"}, decode_words);
    $readmemh({name, "_config.hex"}, config_words);
    sign_count = 0;
    while (sign_count < SIGN_DEPTH && sign_words[sign_count] !== 8'hff) begin
      sign_count++;
    end
    window_count = 0;
    while (window_count < WINDOW_DEPTH && window_words[window_count] !== 16'hffff) begin
      window_count++;
    end
    decode_count = 0;
    while (decode_count < DECODE_DEPTH && decode_words[decode_count] !== {44{1'b1}}) begin
      decode_count++;
    end
    for (int d = 0; d < DECODE_DEPTH; d++) begin
      recording_end_cycle[d] = 0;
    end
    window         = config_words[0];
    cp_extended    = config_words[1][0];
    restart_window = config_words[3];
    window_size    = window[13:0];
    $display("tb_detect: %s, %0d samples, %0d windows of %0d, %0d decodes, restart before window %0d", name,
             sign_count, window_count, window, decode_count, restart_window);
    check(sign_count > 0 && sign_count < SIGN_DEPTH && window_count == config_words[2] && decode_count > 0
          && decode_count < DECODE_DEPTH && config_words[4] === 32'hffffffff, "vectors read with their sentinels");

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Send one strobe every 33 to 41 cycles, with the window end on the last one
    for (int n = 0; n < sign_count; n++) begin
      #1;
      sample_strobe = 1'b1;
      sample_signs  = sign_words[n][3:0];
      window_end    = ((n + 1) % window == 0) && ((n + 1) / window <= window_count);
      if (window_end) begin
        window_root  = window_words[(n + 1) / window - 1][15:14];
        window_index = window_words[(n + 1) / window - 1][13:0];
      end
      @(posedge clk);
      #1;
      sample_strobe = 1'b0;
      window_end    = 1'b0;
      if (((n + 1) % window == 0) && ((n + 1) / window == restart_window)) begin
        repeat (3) @(posedge clk);
        #1 restart = 1'b1;
        @(posedge clk);
        #1 restart = 1'b0;
        $display("tb_detect: restart after window %0d", restart_window - 1);
      end
      lfsr = next_random(lfsr);
      gap  = 32 + (lfsr % 9);
      repeat (gap) @(posedge clk);
    end
    repeat (5000) @(posedge clk);
    $display("tb_detect: %0d strobes, longest decode %0d cycles", strobes, decode_cycles_max);

    check(decode_errors == 0, "SSS results match the model");
    check(decodes_seen == decode_count, "every job is decoded, skipped windows and cancelled jobs are not");
    check(decode_cycles_max < 4000, "decode ends under 4,000 cycles after its last sample");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
