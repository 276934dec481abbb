// PSS bank and SSS detector bench

`timescale 1ns / 1ps

module tb_search;

  localparam int SAMPLE_DEPTH = 16384;
  localparam int WINDOW_DEPTH = 64;
  localparam int DECODE_DEPTH = 64;
  localparam int QUEUE_DEPTH  = 64;
  localparam real HALF_PERIOD = 6.349;

  logic [47:0]  sample_words [SAMPLE_DEPTH];
  logic [115:0] window_words [WINDOW_DEPTH];
  logic [43:0]  decode_words [DECODE_DEPTH];
  logic [31:0]  config_words [4];
  int           sample_count;
  int           window_count;
  int           decode_count;

  logic        free_clk;
  logic        clk;
  logic        clock_running;
  logic        gate_enable;
  logic        rst_n;
  logic        fifo_valid;
  logic [47:0] fifo_data;
  logic        fifo_ready;
  logic        fifo_flush;
  logic [13:0] window_length;
  logic        new_window;
  logic        stop_req;
  logic        stop_ack;
  logic        cp_extended;
  logic [22:0] best_metric0;
  logic [22:0] best_metric1;
  logic [22:0] best_metric2;
  logic [13:0] best_index0;
  logic [13:0] best_index1;
  logic [13:0] best_index2;
  logic [1:0]  best_root;
  logic        result_valid;
  logic        window_toggle;
  logic        sample_strobe;
  logic [15:0] history_signs;
  logic        history_step;
  logic        history_first;
  logic        window_end;
  logic [13:0] window_index;
  logic [13:0] window_size;
  logic        restart;
  logic        sss_valid;
  logic [7:0]  n_id1;
  logic [1:0]  n_id2;
  logic        half_frame;
  logic [13:0] sss_index;
  logic        sss_toggle;

  pss_search bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_flush    (fifo_flush),
    .window_length (window_length),
    .new_window    (new_window),
    .stop_req      (stop_req),
    .stop_ack      (stop_ack),
    .best_metric0  (best_metric0),
    .best_metric1  (best_metric1),
    .best_metric2  (best_metric2),
    .best_index0   (best_index0),
    .best_index1   (best_index1),
    .best_index2   (best_index2),
    .best_root     (best_root),
    .result_valid  (result_valid),
    .window_toggle (window_toggle),
    .sample_strobe (sample_strobe),
    .history_signs (history_signs),
    .history_step  (history_step),
    .history_first (history_first),
    .window_end    (window_end),
    .window_index  (window_index),
    .window_size   (window_size),
    .restart       (restart)
  );

  sss_detect detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .cp_extended   (cp_extended),
    .sample_strobe (sample_strobe),
    .history_signs (history_signs),
    .history_step  (history_step),
    .history_first (history_first),
    .window_end    (window_end),
    .window_root   (best_root),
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

  // Free clock, and the search clock gated by clock_running
  initial begin
    free_clk = 1'b0;
    forever begin
      #(HALF_PERIOD) free_clk = !free_clk;
    end
  end

  always @(negedge free_clk) begin
    gate_enable <= clock_running;
  end

  assign clk = free_clk && gate_enable;

  // Checks
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("tb_search: pass %s", name);
    end else begin
      failed++;
      $display("tb_search: FAIL %s", name);
    end
  endtask

  // Sample queue in place of the FIFO
  logic [47:0] queue [QUEUE_DEPTH];
  int          queue_head;
  int          queue_tail;
  int          pushed;
  int          taken;
  int          queue_peak;

  assign fifo_valid = queue_head != queue_tail;
  assign fifo_data  = queue[queue_head % QUEUE_DEPTH];

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      queue_head <= queue_head + 1;
      taken++;
    end
  end

  // Monitor results
  int   cycle;
  int   windows_seen;
  int   window_errors;
  int   decodes_seen;
  int   decode_errors;
  int   strobes;
  int   flushes;
  int   stopped_activity;
  int   decode_cycles_max;
  int   recording_end_cycle [DECODE_DEPTH];
  logic last_window_toggle;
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
      if (fifo_flush) begin
        flushes++;
      end
      if (stop_ack && (sample_strobe || (fifo_valid && fifo_ready))) begin
        stopped_activity++;
      end
      if (window_toggle != last_window_toggle) begin
        logic [112:0] actual;
        actual = {best_root, best_index2, best_metric2, best_index1, best_metric1, best_index0, best_metric0};
        if (windows_seen >= window_count || actual !== window_words[windows_seen][112:0] || !window_end || !result_valid) begin
          window_errors++;
          $display("tb_search: window %0d gives %h, model gives %h", windows_seen, actual, window_words[windows_seen][112:0]);
        end else begin
          $display("tb_search: window %0d root %0d index %0d metric %0d as the model", windows_seen, best_root,
                   window_index, (best_root == 2'd0) ? best_metric0 : (best_root == 2'd1) ? best_metric1 : best_metric2);
        end
        windows_seen++;
      end
      if (sss_toggle != last_sss_toggle) begin
        logic [25:0] actual;
        int          elapsed;
        actual = {sss_valid, half_frame, n_id1, n_id2, sss_index};
        if (decodes_seen < decode_count) begin
          elapsed = cycle - recording_end_cycle[decodes_seen];
          if (elapsed > decode_cycles_max) begin
            decode_cycles_max = elapsed;
          end
        end
        if (decode_count == 0) begin
          $display("tb_search: decode %0d gives %h, not checked here", decodes_seen, actual);
        end else if (decodes_seen >= decode_count || actual !== decode_words[decodes_seen][25:0]) begin
          decode_errors++;
          $display("tb_search: decode %0d gives %h, model gives %h", decodes_seen, actual, decode_words[decodes_seen][25:0]);
        end else begin
          $display("tb_search: decode %0d n_id1 %0d n_id2 %0d half %0d valid %0d as the model, %0d cycles",
                   decodes_seen, n_id1, n_id2, half_frame, sss_valid, elapsed);
        end
        decodes_seen++;
      end
    end
    last_window_toggle <= window_toggle;
    last_sss_toggle    <= sss_toggle;
  end

  // Offer samples at the decimated rate of 41.02 core cycles on the free clock
  int produce_until;

  initial begin
    produce_until = 0;
    forever begin
      @(posedge free_clk);
      #1;
      if (pushed < produce_until) begin
        queue[queue_tail % QUEUE_DEPTH] = sample_words[pushed];
        queue_tail++;
        pushed++;
        if (queue_tail - queue_head > queue_peak) begin
          queue_peak = queue_tail - queue_head;
        end
        repeat (40 + ((pushed % 50) == 0 ? 1 : 0)) @(posedge free_clk);
      end
    end
  end

  task automatic push_samples(input int last);
    produce_until = last;
    while (pushed < last) begin
      @(posedge free_clk);
    end
    #1;
  endtask

  // Stop the search, hold its clock, and start it again
  task automatic stop_and_start(input bit fresh, input int hold, output bit acknowledged);
    int waited;
    #1 stop_req = 1'b1;
    waited = 0;
    while (!stop_ack && waited < 2000) begin
      @(posedge clk);
      waited++;
      #1;
    end
    acknowledged = stop_ack;
    clock_running = 1'b0;
    #(hold);
    clock_running = 1'b1;
    @(posedge clk);
    #1;
    stop_req   = 1'b0;
    new_window = fresh;
    @(posedge clk);
    #1 new_window = 1'b0;
  endtask

  string name;

  initial begin
    bit acknowledged;
    bit stops_acknowledged;
    int restart_at;
    int clamp_errors;
    int flushes_before;
    bit flush_seen;

    passed             = 0;
    failed             = 0;
    cycle              = 0;
    gate_enable        = 1'b1;
    windows_seen       = 0;
    window_errors      = 0;
    decodes_seen       = 0;
    decode_errors      = 0;
    strobes            = 0;
    flushes            = 0;
    stopped_activity   = 0;
    decode_cycles_max  = 0;
    queue_head         = 0;
    queue_tail         = 0;
    queue_peak         = 0;
    pushed             = 0;
    taken              = 0;
    clock_running      = 1'b1;
    rst_n              = 1'b0;
    new_window         = 1'b0;
    stop_req           = 1'b0;
    last_window_toggle = 1'b0;
    last_sss_toggle    = 1'b0;
    stops_acknowledged = 1'b1;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", name)) begin
      name = "search_cell";
    end
    $readmemh({name, "_samples.hex"}, sample_words);
    $readmemh({name, "_windows.hex"}, window_words);
    $readmemh({name, "_decodes.hex"}, decode_words);
    $readmemh({name, "_config.hex"}, config_words);
    sample_count = 0;
    while (sample_count < SAMPLE_DEPTH && sample_words[sample_count] !== {48{1'b1}}) begin
      sample_count++;
    end
    window_count = 0;
    while (window_count < WINDOW_DEPTH && window_words[window_count] !== {116{1'b1}}) begin
      window_count++;
    end
    decode_count = 0;
    while (decode_count < DECODE_DEPTH && decode_words[decode_count] !== {44{1'b1}}) begin
      decode_count++;
    end
    for (int d = 0; d < DECODE_DEPTH; d++) begin
      recording_end_cycle[d] = 0;
    end
    restart_at  = config_words[2];
    cp_extended = config_words[1][0];
    $display("tb_search: %s, %0d samples, %0d windows, %0d decodes, window %0d, restart after %0d", name,
             sample_count, window_count, decode_count, config_words[0], restart_at);
    check(sample_count > 0 && sample_count < SAMPLE_DEPTH && window_count > 0 && window_count < WINDOW_DEPTH
          && decode_count < DECODE_DEPTH && config_words[3] === 32'hffffffff, "vectors read with their sentinels");

    // Check the window clamp
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    clamp_errors = 0;
    window_length = 14'd0;
    repeat (2) @(posedge clk);
    #1 if (window_size != 14'd128) clamp_errors++;
    window_length = 14'd127;
    repeat (2) @(posedge clk);
    #1 if (window_size != 14'd128) clamp_errors++;
    window_length = 14'd9601;
    repeat (2) @(posedge clk);
    #1 if (window_size != 14'd9600) clamp_errors++;
    window_length = 14'd16383;
    repeat (2) @(posedge clk);
    #1 if (window_size != 14'd9600) clamp_errors++;
    window_length = 14'd4000;
    repeat (2) @(posedge clk);
    #1 if (window_size != 14'd4000) clamp_errors++;
    check(clamp_errors == 0, "window length clamps to 128 and 9600");

    // Start the first window
    window_length = config_words[0][13:0];
    repeat (2) @(posedge clk);
    #1 new_window = 1'b1;
    @(posedge clk);
    #1 new_window = 1'b0;
    flush_seen = fifo_flush;
    repeat (40) @(posedge clk);
    check(flush_seen && flushes == 1, "new window flushes the FIFO once");
    check(!result_valid, "no result before the first window ends");

    // Stream the first part, with a stop in the middle that keeps the window
    $display("tb_search: streaming %0d samples", sample_count);
    produce_until = restart_at < sample_count ? restart_at : sample_count;
    while (pushed < produce_until / 2) begin
      @(posedge free_clk);
    end
    stop_and_start(1'b0, 4000, acknowledged);
    stops_acknowledged &= acknowledged;
    push_samples(restart_at < sample_count ? restart_at : sample_count);

    // Restart with a new window where the vectors ask for it
    if (restart_at < sample_count) begin
      while (queue_head != queue_tail) begin
        @(posedge clk);
      end
      #1;
      flushes_before = flushes;
      stop_and_start(1'b1, 500, acknowledged);
      stops_acknowledged &= acknowledged;
      repeat (3) @(posedge clk);
      check(flushes == flushes_before + 1, "restart flushes the FIFO");
      push_samples(sample_count);
    end

    // Let the last decode finish
    repeat (6000) @(posedge clk);
    $display("tb_search: %0d samples taken, queue peak %0d, longest decode %0d cycles", taken, queue_peak,
             decode_cycles_max);

    check(stops_acknowledged, "stop is acknowledged");
    check(stopped_activity == 0, "no sample is taken or sent while stop is acknowledged");
    check(taken == sample_count, "every sample is taken");
    check(window_errors == 0, "window results match the model");
    check(windows_seen == window_count, "every window completes");
    if (decode_count > 0) begin
      check(decode_errors == 0, "SSS results match the model");
      check(decodes_seen == decode_count, "every SSS job is decoded");
      check(decode_cycles_max < 4000, "decode ends under 4,000 cycles after its last sample");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
