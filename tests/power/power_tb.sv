// Activity windows for the idle power ratio

`timescale 1ns/1ps

module power_tb;

  localparam int FFT_WORDS_MAX = 49152;
  localparam int ROWS_MAX = 40;
  localparam int EXPECTED_MAX = 98304;
  localparam int SAMPLES_MAX = 131072;
  localparam int COEFFICIENT_LINES = 64;
  localparam int ROW_WORDS = 1200;
  localparam int SUBFRAME_CYCLES = 78750;
  localparam int AXI_TIMEOUT = 4000;
  localparam real SMP_PHASE_NS = 7.319;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS = 12'h010;
  localparam logic [11:0] ADDR_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_MBSFN_ID = 12'h01C;
  localparam logic [11:0] ADDR_SCHEDULE = 12'h020;
  localparam logic [11:0] ADDR_SUBFRAME = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h02C;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4353_4345;

  // register bits
  localparam logic [31:0] CMD_SEARCH_STOP = 32'h08;
  localparam logic [31:0] CMD_EST_STOP = 32'h20;
  localparam logic [31:0] CMD_ALL_START = 32'h15;
  localparam logic [31:0] CTRL_SCHED_EN = 32'h01;
  localparam logic [31:0] CTRL_FIFO_WAKE_EN = 32'h02;
  localparam logic [31:0] CTRL_CP_EXTENDED = 32'h04;
  localparam logic [31:0] STATUS_SAMPLE_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_SEARCH_RUNNING = 32'h02;
  localparam logic [31:0] STATUS_EST_RUNNING = 32'h04;
  localparam logic [31:0] STATUS_ALL_RUNNING = 32'h07;
  localparam logic [31:0] EVENT_WINDOW_DONE = 32'h01;

  // ports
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

  // The bench's own state is left out of the activity file, which then holds
  // the netlist's nets and the ports.
  /* verilator tracing_off */

  // settings
  string window_name = "full";
  bit idle_window = 1'b0;
  string saif_file = "activity.saif";
  real core_half_ns = 6.349;
  real smp_half_ns = 16.276;
  longint idle_cycles = 20000;
  longint watchdog_cycles = 400000;

  // case data
  logic [43:0] fft_words [FFT_WORDS_MAX];
  logic [31:0] row_times [ROWS_MAX + 1];
  logic [39:0] expected_estimates [EXPECTED_MAX];
  logic [11:0] coefficients [COEFFICIENT_LINES + 1];
  logic [31:0] estimator_config [8];
  logic [47:0] sample_words [SAMPLES_MAX];
  logic [31:0] search_config [8];
  int fft_word_count = 0;
  int row_count = 0;
  int expected_count = 0;
  int sample_count = 0;

  // run state
  bit clocks_on = 1'b0;
  longint core_cycle = 0;
  bit in_window = 1'b0;
  bit fft_enabled = 1'b0;
  longint fft_time_base = 0;
  longint fft_word = 0;
  bit fft_ready_seen = 1'b0;
  longint fft_taken = 0;
  bit est_valid_seen = 1'b0;
  logic [38:0] est_word_seen = '0;
  longint estimate_index = 0;
  longint estimate_errors = 0;
  longint window_estimates = 0;
  longint window_fft_words = 0;
  longint window_samples = 0;
  longint link_errors = 0;
  bit smp_stream = 1'b0;
  longint smp_next = 0;

  task automatic fail(input string reason);
    $display("power_tb: %s", reason);
    $display("POWER_TB FAIL");
    $finish;
  endtask

  task automatic note(input string text);
    $display("power_tb: [%0d] %s", core_cycle, text);
  endtask

  // core_clk and cfg_clk from one process, cfg rising with every other core edge
  initial begin : core_and_cfg_clocks
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(core_half_ns) core_clk = 1'b0;
      #(core_half_ns) core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(core_half_ns) core_clk = 1'b0;
      #(core_half_ns);
    end
  end

  initial begin : sample_clock
    wait (clocks_on);
    #(SMP_PHASE_NS);
    forever begin
      smp_clk = 1'b1;
      #(smp_half_ns) smp_clk = 1'b0;
      #(smp_half_ns);
    end
  end

  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(core_half_ns * 2000.0);
      if (core_cycle > watchdog_cycles)
        fail($sformatf("watchdog: still running after %0d core cycles", core_cycle));
    end
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-Lite master, inputs driven at the core falling edge inside the high half of cfg_clk
  task automatic cfg_drive_point();
    @(negedge core_clk iff cfg_clk == 1'b1);
  endtask

  task automatic cfg_check_point();
    @(negedge core_clk iff cfg_clk == 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    if (in_window)
      fail($sformatf("AXI write to 0x%03h inside the window", address));
    cfg_drive_point();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      cfg_check_point();
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h not accepted", address));
    end while (!(axi_awready && axi_wready));
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    while (!axi_bvalid) begin
      cfg_check_point();
      if (axi_bvalid)
        break;
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h: no response", address));
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    if (in_window)
      fail($sformatf("AXI read of 0x%03h inside the window", address));
    cfg_drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      cfg_check_point();
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h not accepted", address));
    end while (!axi_arready);
    cfg_drive_point();
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      cfg_check_point();
      if (axi_rvalid)
        break;
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h: no data", address));
    end
    data = axi_rdata;
    cfg_drive_point();
    axi_rready = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      if (core_cycle - start > 400)
        fail($sformatf("%s: STATUS reads 0x%08h", what, status));
    end
  endtask

  // case files of the top-level testbench
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [7] = '{"tests/cases/est_workload_fft.hex", "tests/cases/est_workload_rowtime.hex",
                         "tests/cases/est_workload_exp.hex", "tests/cases/est_workload_coef.hex",
                         "tests/cases/est_workload_cfg.hex", "tests/cases/srch_cell_smp.hex",
                         "tests/cases/srch_cell_cfg.hex"};
    foreach (names[i])
      if (!file_exists(names[i]))
        fail($sformatf("case file %s cannot be opened", names[i]));
    for (int i = 0; i < FFT_WORDS_MAX; i++)
      fft_words[i] = '1;
    for (int i = 0; i < EXPECTED_MAX; i++)
      expected_estimates[i] = '1;
    for (int i = 0; i < SAMPLES_MAX; i++)
      sample_words[i] = '1;
    $readmemh(names[0], fft_words);
    $readmemh(names[1], row_times);
    $readmemh(names[2], expected_estimates);
    $readmemh(names[3], coefficients);
    $readmemh(names[4], estimator_config);
    $readmemh(names[5], sample_words);
    $readmemh(names[6], search_config);

    // count up to the end markers
    while (fft_word_count < FFT_WORDS_MAX && fft_words[fft_word_count] != {44{1'b1}})
      fft_word_count++;
    while (expected_count < EXPECTED_MAX && expected_estimates[expected_count] != {40{1'b1}})
      expected_count++;
    row_count = fft_word_count / ROW_WORDS;
    sample_count = int'(search_config[2]);
    if (fft_word_count == 0 || fft_word_count % ROW_WORDS != 0 || row_count > ROWS_MAX
        || row_times[row_count] != 32'hFFFF_FFFF)
      fail($sformatf("workload case: %0d FFT words and row times that do not match", fft_word_count));
    if (sample_count <= 0 || sample_count >= SAMPLES_MAX || sample_words[sample_count] != {48{1'b1}})
      fail($sformatf("search case: sample count %0d does not match its end marker", sample_count));
    if (coefficients[COEFFICIENT_LINES] != 12'hFFF)
      fail("workload case: coefficients without end marker");
    note($sformatf("workload case: %0d rows, %0d estimates; search case: WINDOW %0d, %0d samples",
                   row_count, expected_count, search_config[0], sample_count));
  endtask

  // FFT rows at the symbol timing of the case
  always @(negedge core_clk) begin : fft_source
    bit took;
    int row;
    logic [43:0] word;
    took = fft_valid && fft_ready_seen;
    if (took) begin
      fft_word++;
      fft_taken++;
      if (in_window)
        window_fft_words++;
    end
    if (took || !fft_valid) begin
      row = int'(fft_word / ROW_WORDS);
      if (fft_enabled && fft_word < fft_word_count
          && (fft_word % ROW_WORDS != 0
              || core_cycle + 1 >= fft_time_base + longint'(row_times[row]) - longint'(row_times[0]))) begin
        word = fft_words[fft_word];
        fft_data = word[31:0];
        fft_first = word[32];
        fft_ant = word[33];
        fft_sym = word[37:34];
        fft_subframe = word[41:38];
        fft_valid = 1'b1;
      end else begin
        fft_valid = 1'b0;
      end
    end
    fft_ready_seen = fft_ready;
  end

  // estimate sink, every estimate against the model
  always @(negedge core_clk) begin : estimate_sink
    logic [39:0] expected;
    if (est_valid_seen && est_ready) begin
      expected = expected_estimates[estimate_index % expected_count];
      if (est_word_seen != expected[38:0]) begin
        estimate_errors++;
        if (estimate_errors <= 5)
          note($sformatf("estimate %0d reads 0x%010h, expected 0x%010h", estimate_index, est_word_seen,
                         expected[38:0]));
      end
      estimate_index++;
      if (in_window)
        window_estimates++;
    end
    if (in_window && idle_window && (fft_ready !== 1'b0 || est_valid !== 1'b0))
      link_errors++;
    est_valid_seen = (est_valid === 1'b1);
    est_word_seen = {est_last, est_first, est_ant, est_sym, est_data};
  end

  // samples streamed from the search case, repeated
  always @(negedge smp_clk) begin : sample_source
    if (smp_stream) begin
      {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} = sample_words[smp_next % sample_count];
      smp_valid = 1'b1;
      smp_next++;
      if (in_window)
        window_samples++;
    end else begin
      smp_valid = 1'b0;
    end
  end

  task automatic reset_and_identify();
    logic [31:0] data;
    #1;
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;
    repeat (4) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_clk_valid = 1'b1;
    repeat (8) @(posedge smp_clk);
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    read_register(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    note("reset released, ID read");
  endtask

  task automatic configure(input logic [31:0] ctrl);
    for (int line = 0; line < COEFFICIENT_LINES; line++)
      write_register(ADDR_COEF + 12'(4 * line), {20'b0, coefficients[line]});
    write_register(ADDR_MBSFN_ID, estimator_config[0]);
    write_register(ADDR_WINDOW, search_config[0]);
    write_register(ADDR_CTRL, ctrl | (search_config[1] != 0 ? CTRL_CP_EXTENDED : 32'h0));
  endtask

  task automatic open_window();
    $dumpfile(saif_file);
    $dumpvars(0, power_tb);
    in_window = 1'b1;
    note($sformatf("FFT words taken %0d, estimates %0d, fft_valid %b fft_ready %b", fft_taken, estimate_index, fft_valid, fft_ready));
    $display("power_tb: window %s opens at %0t ps, core edge %0d", window_name, $realtime, core_cycle);
  endtask

  // the activity file is written when the simulation ends, so the window closes with it
  task automatic close_window();
    string problem;
    $display("power_tb: window %s closes at %0t ps, core edge %0d", window_name, $realtime, core_cycle);
    $display("power_tb: %0d samples, %0d FFT words, %0d estimates in the window", window_samples,
             window_fft_words, window_estimates);
    problem = "";
    if (estimate_errors != 0)
      problem = $sformatf("%0d estimates differ from the model", estimate_errors);
    else if (link_errors != 0)
      problem = $sformatf("fft_ready or est_valid high in %0d cycles of the idle window", link_errors);
    else if (window_samples == 0)
      problem = "no samples in the window";
    else if (!idle_window && (window_fft_words == 0 || window_estimates == 0))
      problem = "the estimator had no traffic in the full-load window";
    if (problem != "")
      fail(problem);
    else begin
      $display("POWER_TB PASS");
      $finish;
    end
  endtask

  // Full load follows the workload run: the subframes of the case on the
  // schedule, rows at symbol timing and samples streaming into the search.
  // The window is the second subframe period, which holds the rows of that
  // subframe and the output of the first.
  task automatic run_full();
    logic [31:0] schedule;
    logic [31:0] events;
    longint subframe_edge;
    schedule = '0;
    for (int row = 0; row < row_count; row++)
      schedule[fft_words[row * ROW_WORDS][41:38]] = 1'b1;
    write_register(ADDR_SCHEDULE, schedule);
    write_register(ADDR_SUBFRAME, {fft_words[0][41:38], 28'b0});
    subframe_edge = core_cycle;
    configure(CTRL_SCHED_EN);
    write_register(ADDR_CMD, CMD_ALL_START);
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, "domains after start");
    smp_stream = 1'b1;
    est_ready = 1'b1;
    note($sformatf("SCHEDULE 0x%03h, domains running, samples streaming", schedule));

    // rows from 2000 cycles into the first subframe, as in the workload run
    while (core_cycle < subframe_edge + 2000)
      wait_cycles(10);
    fft_time_base = core_cycle + 2;
    fft_enabled = 1'b1;

    // search seen working before the window
    while (core_cycle < subframe_edge + SUBFRAME_CYCLES - 2000)
      wait_cycles(100);
    read_register(ADDR_EVENTS, events);
    if (!(events & EVENT_WINDOW_DONE))
      fail($sformatf("no search window done before the full-load window, EVENTS 0x%08h", events));
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, "domains before the window");

    while (core_cycle < subframe_edge + SUBFRAME_CYCLES)
      @(negedge core_clk);
    open_window();
    wait_cycles(SUBFRAME_CYCLES);
    close_window();
  endtask

  // Idle keeps capture running with the FIFO wake disabled, stops the search
  // and the estimator, and leaves AXI quiet while cfg_clk runs.
  task automatic run_idle();
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    logic [31:0] ctrl;
    configure(32'h0);
    write_register(ADDR_CMD, CMD_ALL_START);
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, "domains after start");
    smp_stream = 1'b1;
    est_ready = 1'b1;
    wait_cycles(4000);

    // stop search and estimator
    write_register(ADDR_CMD, CMD_SEARCH_STOP | CMD_EST_STOP);
    wait_status(STATUS_ALL_RUNNING, STATUS_SAMPLE_RUNNING, "sample running, search and estimator stopped");
    read_register(ADDR_CTRL, ctrl);
    if (ctrl & (CTRL_FIFO_WAKE_EN | CTRL_SCHED_EN))
      fail($sformatf("CTRL reads 0x%08h, expected the wake and the schedule disabled", ctrl));

    // capture still delivers, and its words are dropped
    read_register(ADDR_OVERFLOW, overflow_before);
    wait_cycles(1000);
    read_register(ADDR_OVERFLOW, overflow_after);
    if (overflow_after[15:0] == overflow_before[15:0])
      fail("OVERFLOW does not count with capture on and the search stopped");
    note($sformatf("idle: capture on, OVERFLOW %0d to %0d", overflow_before[15:0], overflow_after[15:0]));
    wait_status(STATUS_ALL_RUNNING, STATUS_SAMPLE_RUNNING, "domains before the window");

    wait_cycles(100);
    open_window();
    wait_cycles(idle_cycles);
    close_window();
  endtask

  initial begin : main
    real period_ns;
    real smp_period_ns;
    if ($value$plusargs("window=%s", window_name) == 0)
      window_name = "full";
    if ($value$plusargs("saif=%s", saif_file) == 0)
      saif_file = "activity.saif";
    if ($value$plusargs("core_period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    if ($value$plusargs("smp_period_ns=%f", smp_period_ns))
      smp_half_ns = smp_period_ns / 2.0;
    if ($value$plusargs("idle_cycles=%d", idle_cycles) == 0)
      idle_cycles = 20000;
    $timeformat(-12, 0, "", 0);
    note($sformatf("window %s, core_clk %0.3f ns, smp_clk %0.3f ns", window_name, core_half_ns * 2.0,
                   smp_half_ns * 2.0));
    load_cases();
    reset_and_identify();
    case (window_name)
      "full": run_full();
      "idle": begin
        idle_window = 1'b1;
        run_idle();
      end
      default: fail($sformatf("unknown window '%s'", window_name));
    endcase
  end

  /* verilator tracing_on */

endmodule
