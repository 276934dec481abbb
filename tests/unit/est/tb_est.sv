// Estimator path bench
`timescale 1ns / 1ps

module tb_est #(
  parameter int FREQ_TAPS     = 11,
  parameter int MAX_WORDS     = 65536,
  parameter int MAX_ESTIMATES = 262144,
  parameter int MAX_SUBFRAMES = 16
);

  localparam real CLOCK_PERIOD = 12.698;

  // Read the options
  string case_prefix;
  int    fft_mode;
  int    ready_mode;
  int    stop_mode;
  int    seed;
  int    stall_cycles;
  int    ready_percent;
  int    valid_percent;
  int    reset_at;

  initial begin
    if (!$value$plusargs("case=%s", case_prefix)) begin
      $display("tb_est: FAIL, no +case given");
      $finish;
    end
    if (!$value$plusargs("fft_mode=%d", fft_mode)) fft_mode = 0;
    if (!$value$plusargs("ready_mode=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("stop_mode=%d", stop_mode)) stop_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 30000;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 60;
    if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 70;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
  end

  // Clocks, with the estimator clock behind a latch-based gate
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic enable   = 1'b1;
  logic enable_latched = 1'b1;
  logic clk;

  always #(CLOCK_PERIOD / 2) core_clk = !core_clk;

  always @(core_clk or enable) begin
    if (!core_clk) enable_latched = enable;
  end

  assign clk = core_clk && enable_latched;

  // Estimator path as the top connects it
  logic         fft_valid = 1'b0;
  logic         fft_ready;
  logic [31:0]  fft_data = '0;
  logic         fft_first = 1'b0;
  logic         fft_ant = 1'b0;
  logic [3:0]   fft_sym = '0;
  logic [3:0]   fft_subframe = '0;
  logic         est_valid;
  logic         est_ready = 1'b0;
  logic [31:0]  est_data;
  logic         est_first;
  logic         est_last;
  logic         est_ant;
  logic [3:0]   est_sym;
  logic         stop_req = 1'b0;
  logic         stop_ack;
  logic [7:0]   mbsfn_id = '0;
  logic [767:0] coefficients = '0;
  logic [2:0]   spread_class;
  logic         pending;
  logic         subframe_pending;
  logic         subframe_toggle;

  logic         word_valid;
  logic         word_ready;
  logic [31:0]  word_data;
  logic         word_first;
  logic         word_antenna;
  logic [3:0]   word_symbol;
  logic [3:0]   word_subframe;
  logic [9:0]   writable_words_0;
  logic [9:0]   writable_words_1;
  logic         write_valid;
  logic         write_antenna;
  logic [1:0]   write_slot;
  logic [9:0]   write_word;
  logic [31:0]  write_data;
  logic         subframe_stored;
  logic         read_valid;
  logic         read_antenna;
  logic [9:0]   read_word;
  logic         read_odd;
  logic [31:0]  read_early_data;
  logic [31:0]  read_late_data;
  logic         estimate_valid;
  logic         estimate_ready;
  logic [31:0]  estimate_data;
  logic         estimate_first;
  logic         estimate_last;
  logic         estimate_antenna;
  logic [3:0]   estimate_symbol;
  logic         last_sent;

  link_rx rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_first     (fft_first),
    .fft_ant       (fft_ant),
    .fft_sym       (fft_sym),
    .fft_subframe  (fft_subframe),
    .stop_req      (stop_req),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_antenna  (word_antenna),
    .word_symbol   (word_symbol),
    .word_subframe (word_subframe)
  );

  est_extract extract (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbsfn_id         (mbsfn_id),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_antenna     (word_antenna),
    .word_symbol      (word_symbol),
    .word_subframe    (word_subframe),
    .writable_words_0 (writable_words_0),
    .writable_words_1 (writable_words_1),
    .write_valid      (write_valid),
    .write_antenna    (write_antenna),
    .write_slot       (write_slot),
    .write_word       (write_word),
    .write_data       (write_data),
    .subframe_stored  (subframe_stored)
  );

  est_spread spread (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_antenna (write_antenna),
    .write_slot    (write_slot),
    .write_word    (write_word),
    .write_data    (write_data),
    .spread_class  (spread_class)
  );

  est_store store (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_antenna   (write_antenna),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_antenna    (read_antenna),
    .read_word       (read_word),
    .read_odd        (read_odd),
    .read_early_data (read_early_data),
    .read_late_data  (read_late_data)
  );

  est_interp #(
    .FREQ_TAPS (FREQ_TAPS)
  ) interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .coefficients     (coefficients),
    .spread_class     (spread_class),
    .subframe_stored  (subframe_stored),
    .row_written      (write_valid),
    .writable_words_0 (writable_words_0),
    .writable_words_1 (writable_words_1),
    .read_valid       (read_valid),
    .read_antenna     (read_antenna),
    .read_word        (read_word),
    .read_odd         (read_odd),
    .read_early_data  (read_early_data),
    .read_late_data   (read_late_data),
    .estimate_valid   (estimate_valid),
    .estimate_ready   (estimate_ready),
    .estimate_data    (estimate_data),
    .estimate_first   (estimate_first),
    .estimate_last    (estimate_last),
    .estimate_antenna (estimate_antenna),
    .estimate_symbol  (estimate_symbol),
    .last_sent        (last_sent),
    .pending          (pending),
    .subframe_pending (subframe_pending),
    .subframe_toggle  (subframe_toggle)
  );

  link_tx tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .estimate_valid   (estimate_valid),
    .estimate_ready   (estimate_ready),
    .estimate_data    (estimate_data),
    .estimate_first   (estimate_first),
    .estimate_last    (estimate_last),
    .estimate_antenna (estimate_antenna),
    .estimate_symbol  (estimate_symbol),
    .last_sent        (last_sent),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_data         (est_data),
    .est_first        (est_first),
    .est_last         (est_last),
    .est_ant          (est_ant),
    .est_sym          (est_sym),
    .stop_req         (stop_req),
    .fft_ready        (fft_ready),
    .stop_ack         (stop_ack)
  );

  // Silence the per-access messages of the macro models
  defparam store.sram_a0_b0.sram_macro.VERBOSE = 0;
  defparam store.sram_a0_b1.sram_macro.VERBOSE = 0;
  defparam store.sram_a0_b2.sram_macro.VERBOSE = 0;
  defparam store.sram_a0_b3.sram_macro.VERBOSE = 0;
  defparam store.sram_a1_b0.sram_macro.VERBOSE = 0;
  defparam store.sram_a1_b1.sram_macro.VERBOSE = 0;
  defparam store.sram_a1_b2.sram_macro.VERBOSE = 0;
  defparam store.sram_a1_b3.sram_macro.VERBOSE = 0;

  // Case files
  logic [63:0] staging    [MAX_ESTIMATES];
  logic [43:0] fft_words  [MAX_WORDS];
  logic [31:0] row_times  [MAX_WORDS];
  logic [38:0] expected   [MAX_ESTIMATES];
  logic [7:0]  configuration [MAX_SUBFRAMES + 1];
  int          fft_count;
  int          row_count;
  int          expected_count;
  int          subframe_count;
  int          failures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("tb_est: FAIL %s", message);
    end
  endtask

  // Read one case file into the staging array, up to its sentinel
  function automatic int read_case_file(input string suffix, input int digits, input int limit);
    string       path;
    string       line;
    int          handle;
    int          count;
    logic [63:0] value;
    logic [63:0] sentinel;

    path     = {case_prefix, suffix};
    sentinel = (64'd1 << (4 * digits)) - 64'd1;
    handle   = $fopen(path, "r");
    if (handle == 0) begin
      $display("tb_est: FAIL, cannot open %s", path);
      $finish;
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1 || value > sentinel) begin
        $display("tb_est: FAIL, %s line %0d does not parse: %s", path, count + 2, line);
        $finish;
      end
      if (value == sentinel) begin
        $fclose(handle);
        return count;
      end
      if (count >= limit) begin
        $display("tb_est: FAIL, %s holds more than %0d words", path, limit);
        $finish;
      end
      staging[count] = value;
      count++;
    end
    $display("tb_est: FAIL, %s ends without its sentinel", path);
    $finish;
    return -1;
  endfunction

  task automatic load_cases();
    int count;

    fft_count = read_case_file("_fft.hex", 11, MAX_WORDS);
    for (int i = 0; i < fft_count; i++) begin
      fft_words[i] = staging[i][43:0];
    end
    row_count = read_case_file("_rowtime.hex", 8, MAX_WORDS);
    for (int i = 0; i < row_count; i++) begin
      row_times[i] = staging[i][31:0];
    end
    expected_count = read_case_file("_exp.hex", 10, MAX_ESTIMATES);
    for (int i = 0; i < expected_count; i++) begin
      expected[i] = staging[i][38:0];
    end
    count = read_case_file("_coef.hex", 3, 64);
    if (count != 64) begin
      $display("tb_est: FAIL, %0d coefficients instead of 64", count);
      $finish;
    end
    for (int i = 0; i < 64; i++) begin
      coefficients[12 * i +: 12] = staging[i][11:0];
    end
    count = read_case_file("_cfg.hex", 2, MAX_SUBFRAMES + 1);
    for (int i = 0; i < count; i++) begin
      configuration[i] = staging[i][7:0];
    end
    subframe_count = count - 1;

    if (fft_count == 0 || row_count == 0 || subframe_count <= 0 || expected_count != 24000 * subframe_count) begin
      $display("tb_est: FAIL, case %s has %0d FFT words, %0d rows, %0d estimates for %0d subframes",
               case_prefix, fft_count, row_count, expected_count, subframe_count);
      $finish;
    end
    mbsfn_id = configuration[0];
    $display("tb_est: case %s, %0d FFT words in %0d rows, %0d subframes, %0d estimates, MBSFN_ID %0d",
             case_prefix, fft_count, row_count, subframe_count, expected_count, mbsfn_id);
    $display("tb_est: FFT mode %0d, ready mode %0d, stop mode %0d, reset at %0d, seed %0d, FREQ_TAPS %0d",
             fft_mode, ready_mode, stop_mode, reset_at, seed, FREQ_TAPS);
  endtask

  // Count core cycles from the end of reset
  int cycle = 0;
  int start_cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Offer FFT words, keeping each one until it is taken
  int fft_index = 0;
  int fft_row = 0;
  int random_state;
  logic fft_transfer;

  function automatic int random_below(input int limit);
    int value;
    value = $random(random_state);
    if (value < 0) value = -(value + 1);
    return value % limit;
  endfunction

  assign fft_transfer = fft_valid && fft_ready;

  function automatic logic row_allowed(input int index, input int row, input int now);
    if (fft_mode != 2) return 1'b1;
    if (fft_words[index][32] == 1'b0) return 1'b1;
    return now - start_cycle >= int'(row_times[row]);
  endfunction

  always @(posedge core_clk) begin
    if (rst_n && fft_index < fft_count) begin
      if (fft_transfer || !fft_valid) begin
        int next_index;
        int next_row;
        next_index = fft_transfer ? fft_index + 1 : fft_index;
        next_row   = (fft_transfer && fft_first) ? fft_row + 1 : fft_row;
        fft_index <= next_index;
        fft_row   <= next_row;
        if (next_index < fft_count && row_allowed(next_index, next_row, cycle + 1)
            && (fft_mode != 1 || random_below(100) < valid_percent)) begin
          fft_valid    <= 1'b1;
          fft_data     <= fft_words[next_index][31:0];
          fft_first    <= fft_words[next_index][32];
          fft_ant      <= fft_words[next_index][33];
          fft_sym      <= fft_words[next_index][37:34];
          fft_subframe <= fft_words[next_index][41:38];
        end else begin
          fft_valid <= 1'b0;
        end
      end
    end else if (fft_transfer) begin
      fft_index <= fft_index + 1;
      fft_valid <= 1'b0;
    end
  end

  // Drive est_ready: always, at random, or stalled from the first estimate for the DR2 guard
  int stall_left = -1;

  always @(posedge core_clk) begin
    if (stall_left < 0 && est_valid && ready_mode == 2) begin
      stall_left <= stall_cycles;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end
    case (ready_mode)
      0: est_ready <= 1'b1;
      1: est_ready <= random_below(100) < ready_percent;
      default: est_ready <= stall_left == 0 || (stall_left < 0 && !est_valid);
    endcase
  end

  // Request stops at random, and restart after a while as control would
  int  stop_wait = 0;
  int  restart_edges = -1;
  int  stops_taken = 0;
  int  stops_cancelled = 0;
  int  stop_requested_for = 0;
  int  longest_stop_wait = 0;

  always @(posedge core_clk) begin
    if (stop_mode != 0 && rst_n) begin
      if (!enable) begin
        if (stop_wait == 0) begin
          enable        <= 1'b1;
          restart_edges <= 0;
        end else begin
          stop_wait <= stop_wait - 1;
        end
      end else if (stop_req && stop_ack) begin
        stop_req  <= 1'b0;
        enable    <= 1'b0;
        stop_wait <= random_below(41);
        stops_taken++;
        if (stop_requested_for > longest_stop_wait) longest_stop_wait = stop_requested_for;
      end else if (stop_req) begin
        stop_requested_for++;
        if (random_below(100) < 20) begin
          stop_req <= 1'b0;
          stops_cancelled++;
          restart_edges <= 0;
        end
      end else if (random_below(1000) < 3) begin
        stop_req           <= 1'b1;
        stop_requested_for = 0;
      end
    end
  end

  // Check the restart latency.
  // fft_ready must be high within two gated edges unless the slot guard holds the words.
  int restarts_checked = 0;

  always @(posedge clk) begin
    if (restart_edges >= 0) begin
      if (fft_ready || est_valid || stop_req) begin
        restarts_checked++;
        restart_edges <= -1;
      end else if (restart_edges >= 2) begin
        if (!extract.blocked && fft_index < fft_count) begin
          fail($sformatf("at cycle %0d: fft_ready still low two edges after the restart", cycle));
        end
        restarts_checked++;
        restart_edges <= -1;
      end else begin
        restart_edges <= restart_edges + 1;
      end
    end
  end

  // Check the interpolator's coefficient loads against the functional constraints.
  // The paths from the coefficient registers to the tap products have two core periods, which
  // holds only if no folded tap is valid after an edge that loads or changes the coefficients,
  // since the products captured at the next edge are summed only with product_valid.
  localparam int SIDE_TAPS = (FREQ_TAPS - 1) / 2;
  logic [11:0] coefficient_before [SIDE_TAPS + 1];
  logic        load_edge = 1'b0;
  int          coefficient_loads = 0;

  always @(posedge clk) begin
    for (int j = 0; j <= SIDE_TAPS; j++) begin
      if (interp.coefficient[j] !== coefficient_before[j] && interp.folded_valid) begin
        fail($sformatf("at cycle %0d: coefficient %0d changed with a folded tap valid", cycle, j));
      end
      coefficient_before[j] <= interp.coefficient[j];
    end
    if (load_edge && interp.folded_valid) begin
      fail($sformatf("at cycle %0d: folded tap valid after a coefficient load", cycle));
    end
    load_edge <= interp.start;
    if (interp.start) begin
      coefficient_loads++;
    end
  end

  // Check the stop acknowledge and that no transfer happens while stopped or in reset.
  // An edge that sees stop_req must leave fft_ready low and must not raise est_valid.
  logic stop_seen = 1'b0;
  logic offer_held = 1'b0;

  always @(posedge core_clk) begin
    stop_seen  <= stop_req;
    offer_held <= est_valid && !est_ready;
    if (!rst_n && (fft_ready || est_valid)) begin
      fail($sformatf("at cycle %0d: link handshake active in reset", cycle));
    end
    if (rst_n && stop_seen && fft_ready) begin
      fail($sformatf("at cycle %0d: fft_ready high after an edge with stop_req", cycle));
    end
    if (rst_n && stop_seen && est_valid && !offer_held) begin
      fail($sformatf("at cycle %0d: new estimate offered after an edge with stop_req", cycle));
    end
    if (rst_n) begin
      if (stop_ack && (!stop_req || fft_ready || est_valid)) begin
        fail($sformatf("at cycle %0d: stop_ack high outside the clean point", cycle));
      end
      if (!enable_latched && (fft_ready || est_valid)) begin
        fail($sformatf("at cycle %0d: link handshake active with the clock stopped", cycle));
      end
    end
  end

  // Compare every estimate and hold the link rules
  int          estimate_index = 0;
  int          checked = 0;
  int          subframe_index = 0;
  int          class_index = 0;
  int          first_cycle;
  int          guard_cycles = 0;
  int          blocked_cycles = 0;
  int          toggles = 0;
  logic        toggle_seen = 1'b0;
  logic        held = 1'b0;
  logic [38:0] held_word;
  logic [38:0] offered;

  assign offered = {est_last, est_first, est_ant, est_sym, est_data};

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (held && (!est_valid || offered !== held_word)) begin
        fail($sformatf("at cycle %0d: estimate withdrawn or changed before it was taken", cycle));
      end
      held      <= est_valid && !est_ready;
      held_word <= offered;

      if (est_valid && est_ready) begin
        if (estimate_index >= expected_count) begin
          fail($sformatf("at cycle %0d: estimate beyond the %0d expected", cycle, expected_count));
        end else if (offered !== expected[estimate_index]) begin
          fail($sformatf("estimate %0d (symbol %0d, antenna %0d, subcarrier %0d): got %h, expected %h",
                         estimate_index, (estimate_index % 24000) / 2400 + 2, (estimate_index % 2400) / 1200,
                         estimate_index % 1200, offered, expected[estimate_index]));
        end
        checked++;
        if (estimate_index % 24000 == 0) begin
          first_cycle = cycle;
        end
        if (estimate_index % 24000 == 23999) begin
          $display("tb_est: subframe %0d sent, first to last estimate %0d cycles apart",
                   subframe_index, cycle - first_cycle);
          if (ready_mode == 0 && stop_mode == 0 && cycle - first_cycle != 23999) begin
            fail($sformatf("subframe %0d: first and last estimates %0d cycles apart, not 23999",
                           subframe_index, cycle - first_cycle));
          end
          subframe_index++;
        end
        estimate_index++;
      end

      if (fft_valid && !fft_ready && !stop_req && enable) guard_cycles++;
      if (extract.blocked) blocked_cycles++;
      if (subframe_toggle != toggle_seen) toggles++;
      toggle_seen <= subframe_toggle;
    end else begin
      held        <= 1'b0;
      toggle_seen <= subframe_toggle;
    end
  end

  // Expect output again from the first subframe whose row of symbol 2, antenna 0 is still to come
  int expected_toggles;

  task automatic resynchronize();
    int ordinal;
    ordinal = 0;
    for (int i = 0; i < fft_count; i++) begin
      if (fft_words[i][32] && fft_words[i][37:33] == 5'b00100) begin
        if (i >= fft_index) break;
        ordinal++;
      end
    end
    $display("tb_est: reset at cycle %0d with FFT word %0d offered, output expected again from subframe %0d",
             cycle, fft_index, ordinal);
    estimate_index   = 24000 * ordinal;
    class_index      = ordinal;
    subframe_index   = ordinal;
    expected_toggles = toggles + subframe_count - ordinal;
  endtask

  // Check the class taken when each subframe's output starts
  always @(posedge clk) begin
    if (rst_n && interp.start) begin
      if (class_index >= subframe_count) begin
        fail($sformatf("output start for subframe %0d, beyond the case", class_index));
      end else if (spread_class !== configuration[class_index + 1][2:0]) begin
        fail($sformatf("subframe %0d: class %0d, expected %0d", class_index, spread_class,
                       configuration[class_index + 1]));
      end else begin
        $display("tb_est: subframe %0d output starts with class %0d at cycle %0d", class_index, spread_class, cycle);
      end
      class_index++;
    end
  end

  // Run the case
  initial begin
    int timeout;
    int idle;
    failures = 0;
    #1;
    random_state = seed;
    load_cases();
    repeat (5) @(posedge core_clk);
    rst_n <= 1'b1;
    @(posedge core_clk);
    start_cycle = cycle;

    timeout = 400000 + 4 * expected_count + (ready_mode == 2 ? stall_cycles : 0);
    expected_toggles = subframe_count;
    while (estimate_index < expected_count && cycle < timeout) begin
      @(posedge core_clk);
      if (cycle == reset_at) begin
        rst_n <= 1'b0;
        repeat (4) @(posedge core_clk);
        resynchronize();
        rst_n <= 1'b1;
      end
      if (cycle % 20000 == 0) begin
        $display("tb_est: cycle %0d, %0d FFT words taken, %0d estimates checked", cycle, fft_index, estimate_index);
      end
    end

    // Let anything extra show up
    idle = 0;
    while (idle < 200) begin
      @(posedge core_clk);
      idle++;
    end

    if (estimate_index < expected_count) begin
      fail($sformatf("timeout at cycle %0d with %0d of %0d estimates", cycle, estimate_index, expected_count));
    end
    if (fft_index != fft_count) begin
      fail($sformatf("%0d of %0d FFT words taken", fft_index, fft_count));
    end
    if (class_index != subframe_count) begin
      fail($sformatf("%0d output starts for %0d subframes", class_index, subframe_count));
    end
    if (toggles != expected_toggles) begin
      fail($sformatf("subframe_toggle changed %0d times, expected %0d", toggles, expected_toggles));
    end
    if (pending) begin
      fail("pending still high after the last estimate");
    end
    if (subframe_pending) begin
      fail("subframe_pending still high after the last estimate");
    end
    if (ready_mode == 2 && blocked_cycles < stall_cycles / 2) begin
      fail($sformatf("slot guard held the FFT link for only %0d cycles", blocked_cycles));
    end
    if (stop_mode != 0 && (stops_taken == 0 || stops_cancelled == 0 || restarts_checked == 0)) begin
      fail($sformatf("stop test too thin: %0d stops, %0d cancelled, %0d restarts checked",
                     stops_taken, stops_cancelled, restarts_checked));
    end

    if (class_index > 0 && coefficient_loads == 0) begin
      fail($sformatf("no coefficient load seen for %0d output starts", class_index));
    end

    $display("tb_est: %0d estimates checked, FFT held %0d cycles, guard blocked %0d cycles, %0d coefficient loads",
             checked, guard_cycles, blocked_cycles, coefficient_loads);
    if (stop_mode != 0) begin
      $display("tb_est: %0d stops taken, %0d cancelled, %0d restarts checked, longest wait for the clean point %0d cycles",
               stops_taken, stops_cancelled, restarts_checked, longest_stop_wait);
    end
    if (failures == 0) begin
      $display("tb_est: PASS");
    end else begin
      $display("tb_est: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
