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
  logic [15:0] history_signs;
  logic        history_step;
  logic        history_first;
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
    .history_signs (history_signs),
    .history_step  (history_step),
    .history_first (history_first),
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

  // Bank model
  // Sample n is taken at take_at[n], one every 33 to 41 cycles. In the 32
  // cycles after its take, step p shows samples n - 127 + 32 s + p of the
  // history, and the sample is strobed 48 cycles after its take.
  int take_at [SIGN_DEPTH];

  task automatic show_history(input int tick, input int sample);
    int position;
    history_step  = (sample < sign_count) && (tick > take_at[sample]);
    history_first = history_step && (tick == take_at[sample] + 1);
    for (int s = 0; s < 4; s++) begin
      position = sample - 127 + 32 * s + (tick - take_at[sample] - 1);
      history_signs[4 * s +: 4] = (history_step && position >= 0) ? sign_words[position][3:0] : 4'd0;
    end
  endtask

  initial begin
    int window;
    int restart_window;
    int restart_at;
    int stepping;
    int strobed;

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
    history_signs     = '0;
    history_step      = 1'b0;
    history_first     = 1'b0;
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

    // Run the bank model, with the window end on the strobe of a window's last sample
    take_at[0] = 1;
    for (int n = 1; n < sign_count; n++) begin
      lfsr       = next_random(lfsr);
      take_at[n] = take_at[n - 1] + 33 + int'(lfsr % 9);
    end
    restart_at = -1;
    stepping   = 0;
    strobed    = 0;
    for (int tick = 0; strobed < sign_count; tick++) begin
      #1;
      while ((stepping < sign_count) && (tick > take_at[stepping] + 32)) begin
        stepping++;
      end
      show_history(tick, stepping);
      sample_strobe = tick == take_at[strobed] + 48;
      window_end    = sample_strobe && ((strobed + 1) % window == 0) && ((strobed + 1) / window <= window_count);
      if (window_end) begin
        window_root  = window_words[(strobed + 1) / window - 1][15:14];
        window_index = window_words[(strobed + 1) / window - 1][13:0];
      end
      restart = tick == restart_at;
      if (restart) begin
        $display("tb_detect: restart after window %0d", restart_window - 1);
      end
      @(posedge clk);
      if (sample_strobe) begin
        if (((strobed + 1) % window == 0) && ((strobed + 1) / window == restart_window)) begin
          restart_at = tick + 4;
        end
        strobed++;
      end
    end
    #1;
    sample_strobe = 1'b0;
    window_end    = 1'b0;
    restart       = 1'b0;
    show_history(0, sign_count);
    repeat (5000) @(posedge clk);
    $display("tb_detect: %0d strobes, longest decode %0d cycles", strobes, decode_cycles_max);

    check(decode_errors == 0, "SSS results match the model");
    check(decodes_seen == decode_count, "every job is decoded, skipped windows and cancelled jobs are not");
    check(decode_cycles_max < 4000, "decode ends under 4,000 cycles after its last sample");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
