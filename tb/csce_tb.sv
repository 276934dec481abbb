// BEAMISH-CSCE top-level testbench

module csce_tb;

  // case file sizes
  localparam int FFT_WORDS_MAX = 49152;
  localparam int ROWS_MAX = 40;
  localparam int EXPECTED_MAX = 98304;
  localparam int SAMPLES_MAX = 131072;
  localparam int SEARCH_LINES_MAX = 64;
  localparam int CONFIG_LINES_MAX = 64;
  localparam int COEFFICIENT_LINES = 64;
  localparam int FREQ_TAPS         = 9;

  // link, frame and timing constants
  localparam int ROW_WORDS = 1200;
  localparam int SUBFRAME_ESTIMATES = 24000;
  localparam int SUBFRAME_CYCLES = 78750;
  localparam int GROUP_SAMPLES = 16;
  localparam int GROUP_TIMES = 4096;
  localparam int RESTART_LIMIT = 7;
  localparam int RESTARTS = 100;
  localparam int RESTART_PHASE_CYCLES = 50000;
  localparam int AXI_TIMEOUT = 4000;
  localparam real SMP_HALF_NS = 16.276;
  localparam real SMP_PHASE_NS = 7.319;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_MBSFN_ID = 12'h01C;
  localparam logic [11:0] ADDR_SCHEDULE = 12'h020;
  localparam logic [11:0] ADDR_SUBFRAME = 12'h024;
  localparam logic [11:0] ADDR_REFUSED = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h02C;
  localparam logic [11:0] ADDR_FIFO_MAX = 12'h030;
  localparam logic [11:0] ADDR_PSS_METRIC = 12'h040;
  localparam logic [11:0] ADDR_PSS_INDEX = 12'h044;
  localparam logic [11:0] ADDR_PSS_BEST = 12'h058;
  localparam logic [11:0] ADDR_SSS_RESULT = 12'h05C;
  localparam logic [11:0] ADDR_SSS_INDEX = 12'h060;
  localparam logic [11:0] ADDR_EST_COUNT = 12'h064;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4353_4345;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0080;
  localparam logic [31:0] WINDOW_RESET = 32'd9600;

  // CMD bits
  localparam logic [31:0] CMD_SMP_START = 32'h01;
  localparam logic [31:0] CMD_SMP_STOP = 32'h02;
  localparam logic [31:0] CMD_SEARCH_START = 32'h04;
  localparam logic [31:0] CMD_SEARCH_STOP = 32'h08;
  localparam logic [31:0] CMD_EST_START = 32'h10;
  localparam logic [31:0] CMD_EST_STOP = 32'h20;
  localparam logic [31:0] CMD_ALL_START = 32'h15;

  // CTRL bits
  localparam logic [31:0] CTRL_SCHED_EN = 32'h01;
  localparam logic [31:0] CTRL_FIFO_WAKE_EN = 32'h02;
  localparam logic [31:0] CTRL_CP_EXTENDED = 32'h04;

  // STATUS bits
  localparam logic [31:0] STATUS_SAMPLE_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_SEARCH_RUNNING = 32'h02;
  localparam logic [31:0] STATUS_EST_RUNNING = 32'h04;
  localparam logic [31:0] STATUS_CORE_READY = 32'h08;
  localparam logic [31:0] STATUS_CLOCK_VALID = 32'h10;
  localparam logic [31:0] STATUS_OUTPUT_PENDING = 32'h20;
  localparam logic [31:0] STATUS_ALL_RUNNING = 32'h07;
  localparam logic [31:0] STATUS_FIFO_LEVEL = 32'h001F_0000;

  // EVENTS bits
  localparam logic [31:0] EVENT_WINDOW_DONE = 32'h01;
  localparam logic [31:0] EVENT_SSS_DONE = 32'h02;
  localparam logic [31:0] EVENT_SUBFRAME_DONE = 32'h04;
  localparam logic [31:0] EVENT_FIFO_OVERFLOW = 32'h08;
  localparam logic [31:0] EVENT_SAMPLE_REFUSED = 32'h10;
  localparam logic [31:0] EVENT_ALL = 32'h1F;

  // search check modes
  localparam int SEARCH_OFF = 0;
  localparam int SEARCH_EXACT = 1;
  localparam int SEARCH_FRESH = 2;

  // sample port
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        smp_clk_valid = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_ant0_i = '0;
  logic [11:0] smp_ant0_q = '0;
  logic [11:0] smp_ant1_i = '0;
  logic [11:0] smp_ant1_q = '0;

  // FFT link
  logic        core_clk = 1'b0;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [31:0] fft_data = '0;
  logic        fft_first = 1'b0;
  logic        fft_ant = 1'b0;
  logic [3:0]  fft_sym = '0;
  logic [3:0]  fft_subframe = '0;

  // estimate link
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

  // loop bounds as variables, which keeps Verilator from unrolling loops that wait
  int root_count = 3;
  int class_count = 8;
  int tap_count = 8;
  int coefficient_count = COEFFICIENT_LINES;
  int restart_total = RESTARTS;
  int short_stalls = 3;
  int long_stalls = 5;
  int refused_rounds = 6;
  int event_offsets = 14;
  int alignment_attempts = 4;
  int unmapped_count = 16;

  // run settings
  int selected_test = 0;
  real period_ns = 12.698;
  real core_half_ns = 6.349;
  string test_name = "";
  string search_case = "cell";
  int seed = 1;
  longint watchdog_cycles = 100000;
  longint restart_phase_limit = RESTART_PHASE_CYCLES;
  longint rs2_stall_min = 1;
  bit [31:0] random_state = 32'h2545_F491;

  // clocks and cycle count
  bit clocks_on = 1'b0;
  bit smp_clock_on = 1'b1;
  longint core_cycle = 0;
  longint smp_cycle = 0;
  bit core_reset_at_edge = 1'b0;
  real core_release_ns = 0.0;

  // estimator case
  logic [43:0] fft_words [FFT_WORDS_MAX];
  logic [31:0] row_times [ROWS_MAX + 1];
  logic [39:0] expected_estimates [EXPECTED_MAX];
  logic [11:0] coefficients [COEFFICIENT_LINES + 1];
  logic [31:0] estimator_config [CONFIG_LINES_MAX];
  int fft_word_count = 0;
  int row_count = 0;
  int subframe_count = 0;
  int expected_count = 0;
  int row_subframe [ROWS_MAX];
  bit row_starts_subframe [ROWS_MAX];
  int subframe_first_row [ROWS_MAX];
  int subframe_number [ROWS_MAX];
  int mbsfn_id = 0;

  // search case
  logic [47:0] sample_words [SAMPLES_MAX];
  logic [31:0] search_config [CONFIG_LINES_MAX];
  logic [159:0] search_expected [SEARCH_LINES_MAX];
  int sample_count = 0;
  int search_line_count = 0;
  int search_window = 0;
  int search_cp_extended = 0;
  int expected_root = 0;
  int expected_n_id1 = 0;
  int expected_best_index = 0;

  // AXI master state
  int subframe_load_checks [2] = '{0, 0};
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  longint write_edge = 0;
  longint read_edge = 0;
  int response_delay = 0;
  bit measure_next_write = 1'b0;

  // FFT source state
  bit fft_enabled = 1'b0;
  bit fft_timed = 1'b0;
  longint fft_time_base = 0;
  longint fft_word = 0;
  longint fft_word_limit = 0;
  bit fft_hold_row = 1'b0;
  bit fft_ready_seen = 1'b0;
  longint rs2_wait_cycles = 0;
  longint rs2_stall_cycles = 0;
  longint fft_taken = 0;
  longint fft_first_taken_edge = -1;
  longint fft_last_taken_edge = -1;

  // estimate sink state
  bit est_ready_want = 1'b0;
  int est_ready_pulses = 0;
  int est_pulse_parity = -1;
  int est_release_parity = -1;
  bit est_valid_seen = 1'b0;
  logic [38:0] est_word_seen = '0;
  longint estimate_index = 0;
  longint estimate_check_from = 0;
  longint estimates_received = 0;
  longint est_last_count = 0;
  longint last_transfer_edge = 0;
  bit est_expect_stopped = 1'b0;
  bit reset_checks_on = 1'b0;
  longint second_first_edge = -1;
  longint second_last_edge = -1;
  bit class_checks_on = 1'b0;
  int class_check_sequence = -1;

  // restart latency
  longint restart_request_edge = -1;
  int restart_worst = 0;
  int restart_last = 0;
  int restart_count = 0;

  // sample source state
  longint smp_port_index = -1;
  real smp_last_rise_ns = 0.0;
  real group_end_ns [GROUP_TIMES];
  longint ledger_first = 0;
  longint ledger_count = 0;
  bit smp_stream = 1'b0;
  bit smp_pause = 1'b0;
  bit smp_wrap = 1'b0;
  longint smp_next = 0;
  longint smp_limit = 0;
  longint smp_stop_index = -1;
  int smp_dummy_left = 0;
  longint smp_dummy_total = 0;

  // search checker state
  int search_mode = SEARCH_OFF;
  bit search_strict = 1'b0;
  int search_lines_to_check = 0;
  int window_line = 0;
  int sss_line = 0;
  int partial_window_line = -1;
  int window_done_count = 0;
  int sss_done_count = 0;
  longint fresh_start = 0;
  int fresh_windows = 0;
  int fresh_exact_windows = 0;
  int fresh_sss_checks = 0;
  int fresh_sss_count = 0;
  int fresh_index [SEARCH_LINES_MAX];
  longint last_window_done_cycle = 0;
  int subframe_done_events = 0;
  int overflow_events = 0;
  int refused_events = 0;
  bit monitor_started = 1'b0;
  bit monitor_paused = 1'b0;
  bit monitor_busy = 1'b0;

  //------------------------------------------------------------------
  // reporting

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", core_cycle, text);
  endtask

  task automatic pass();
    note($sformatf("test %s done: %0d estimates, %0d FFT words, %0d samples offered",
                   test_name, estimates_received, fft_taken, smp_next));
    $display("BENCH PASS");
    $finish;
  endtask

  //------------------------------------------------------------------
  // random numbers (xorshift, seeded from +seed)

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  //------------------------------------------------------------------
  // clocks

  // core_clk and cfg_clk from one process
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

  // smp_clk, stopped while smp_clock_on is low
  initial begin : sample_clock
    wait (clocks_on);
    #(SMP_PHASE_NS);
    forever begin
      if (!smp_clock_on)
        wait (smp_clock_on);
      smp_clk = 1'b1;
      #(SMP_HALF_NS) smp_clk = 1'b0;
      #(SMP_HALF_NS);
    end
  end

  // count core edges
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_reset_at_edge = core_rst_n;
  end

  always @(posedge smp_clk)
    smp_cycle = smp_cycle + 1;

  // watchdog
  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(period_ns * 1000.0);
      if (core_cycle > watchdog_cycles)
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
    end
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  //------------------------------------------------------------------
  // AXI4-Lite master
  //
  // Inputs change at the core falling edge inside the high half of cfg_clk
  // (drive point). Ready signals are judged at the core falling edge just
  // before the next cfg_clk rising edge (check point), where core-side
  // changes from the middle core edge have settled.

  // phase of the cfg edge that coincides with a core edge, as seen by the cfg toggle register
  function automatic int cfg_phase_of(input longint core_edge);
    return int'(((core_edge + 1) / 2) % 2);
  endfunction

  task automatic cfg_drive_point();
    @(negedge core_clk iff cfg_clk == 1'b1);
  endtask

  task automatic cfg_check_point();
    @(negedge core_clk iff cfg_clk == 1'b0);
  endtask

  task automatic lock_write();
    while (write_busy)
      @(negedge core_clk);
    write_busy = 1'b1;
  endtask

  task automatic lock_read();
    while (read_busy)
      @(negedge core_clk);
    read_busy = 1'b1;
  endtask

  task automatic unlock_write();
    write_busy = 1'b0;
  endtask

  task automatic unlock_read();
    read_busy = 1'b0;
  endtask

  task automatic write_response(input logic [11:0] address);
    int waited;
    bit seen;

    // hold bready low for response_delay cycles
    seen = 1'b0;
    for (int i = 0; i < response_delay; i++) begin
      cfg_check_point();
      if (seen && !axi_bvalid)
        fail($sformatf("AXI write to 0x%03h: bvalid fell before bready", address));
      seen = seen | axi_bvalid;
      cfg_drive_point();
    end
    axi_bready = 1'b1;

    // take the response
    waited = 0;
    forever begin
      cfg_check_point();
      if (axi_bvalid)
        break;
      if (seen)
        fail($sformatf("AXI write to 0x%03h: bvalid fell before bready", address));
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h: no write response", address));
      cfg_drive_point();
    end
    if (axi_bresp != 2'b00)
      fail($sformatf("AXI write to 0x%03h: bresp %0d, expected OKAY", address, axi_bresp));
    cfg_drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input bit at_drive_point);
    bit address_done;
    bit data_done;
    int waited;

    // offer address and data together
    if (!at_drive_point)
      cfg_drive_point();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = (response_delay == 0);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // wait for both handshakes
    while (!(address_done && data_done)) begin
      cfg_check_point();
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
        write_edge = core_cycle + 1;
        if (measure_next_write) begin
          restart_request_edge = core_cycle + 2;
          measure_next_write = 1'b0;
        end
      end
      cfg_drive_point();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h not accepted", address));
    end
    write_response(address);
  endtask

  task automatic read_response(input logic [11:0] address, output logic [31:0] data);
    int waited;
    bit seen;
    logic [31:0] held;

    // hold rready low for response_delay cycles
    seen = 1'b0;
    held = '0;
    for (int i = 0; i < response_delay; i++) begin
      cfg_check_point();
      if (seen && (!axi_rvalid || axi_rdata != held))
        fail($sformatf("AXI read of 0x%03h: rvalid or rdata changed before rready", address));
      if (axi_rvalid && !seen)
        held = axi_rdata;
      seen = seen | axi_rvalid;
      cfg_drive_point();
    end
    axi_rready = 1'b1;

    // take the data
    waited = 0;
    forever begin
      cfg_check_point();
      if (axi_rvalid)
        break;
      if (seen)
        fail($sformatf("AXI read of 0x%03h: rvalid fell before rready", address));
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h: no read data", address));
      cfg_drive_point();
    end
    data = axi_rdata;
    if (seen && data != held)
      fail($sformatf("AXI read of 0x%03h: rdata changed before rready", address));
    if (axi_rresp != 2'b00)
      fail($sformatf("AXI read of 0x%03h: rresp %0d, expected OKAY", address, axi_rresp));
    cfg_drive_point();
    axi_rready = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data,
                              input bit at_drive_point);
    int waited;

    // offer the address
    if (!at_drive_point)
      cfg_drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = (response_delay == 0);
    waited = 0;

    // wait for the handshake
    forever begin
      cfg_check_point();
      if (axi_arready) begin
        read_edge = core_cycle + 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h not accepted", address));
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_arvalid = 1'b0;
    read_response(address, data);
  endtask

  // one process for each AXI direction, so that the protocol code exists once
  bit write_request = 1'b0;
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strobe = '0;
  bit read_request = 1'b0;
  logic [11:0] read_request_address = '0;
  logic [31:0] read_request_data = '0;

  initial begin : axi_write_process
    forever begin
      wait (write_request);
      axi_write_raw(write_request_address, write_request_data, write_request_strobe, 1'b0);
      write_request = 1'b0;
    end
  end

  initial begin : axi_read_process
    forever begin
      wait (read_request);
      axi_read_raw(read_request_address, read_request_data, 1'b0);
      read_request = 1'b0;
    end
  end

  task automatic write_register_strobe(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe);
    lock_write();
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    unlock_write();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_register_strobe(address, data, 4'hF);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    lock_read();
    read_request_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_request_data;
    unlock_read();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // CMD write, returning the request edge
  task automatic command(input logic [31:0] bits, output longint request_edge);
    lock_write();
    write_request_address = ADDR_CMD;
    write_request_data = bits;
    write_request_strobe = 4'hF;
    write_request = 1'b1;
    wait (!write_request);
    request_edge = write_edge + 1;
    unlock_write();
  endtask

  // CMD write whose handshake falls on a cfg edge of the given phase, offered
  // two cfg edges ahead of it because the slave's ready comes from a register
  task automatic command_at_phase(input logic [31:0] bits, input int phase, input bit measure);
    lock_write();
    do
      cfg_drive_point();
    while (cfg_phase_of(core_cycle) != phase);
    measure_next_write = measure;
    axi_write_raw(ADDR_CMD, bits, 4'hF, 1'b1);
    unlock_write();
    if (cfg_phase_of(write_edge) != phase)
      fail($sformatf("CMD write 0x%02h meant for cfg phase %0d accepted at edge %0d", bits, phase, write_edge));
  endtask

  task automatic command_only(input logic [31:0] bits);
    longint request_edge;
    command(bits, request_edge);
  endtask

  // CMD est_start with the restart latency measured by the estimate sink
  task automatic start_estimator(input logic [31:0] other_bits);
    lock_write();
    measure_next_write = 1'b1;
    write_request_address = ADDR_CMD;
    write_request_data = CMD_EST_START | other_bits;
    write_request_strobe = 4'hF;
    write_request = 1'b1;
    wait (!write_request);
    unlock_write();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input longint limit_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      if (core_cycle - start > limit_cycles)
        fail($sformatf("%s: STATUS reads 0x%08h after %0d cycles", what, status, core_cycle - start));
    end
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input longint limit_cycles,
                               input string name);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      read_register(address, data);
      if ((data & mask) == value)
        return;
      if (core_cycle - start > limit_cycles)
        fail($sformatf("%s reads 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                       name, data, core_cycle - start, value, mask));
    end
  endtask

  //------------------------------------------------------------------
  // case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path))
      fail($sformatf("case file %s cannot be opened", path));
  endtask

  // all F digits of some width, that is one less than a power of two
  function automatic bit is_end_marker(input logic [31:0] value);
    logic [32:0] next;
    next = {1'b0, value} + 33'd1;
    return value >= 32'hF && (next & {1'b0, value}) == 0;
  endfunction

  task automatic load_estimator_case(input string name);
    string prefix;
    int words;
    int rows;
    int lines;
    logic [43:0] word;

    prefix = {"tests/cases/est_", name};
    require_file({prefix, "_fft.hex"});
    require_file({prefix, "_rowtime.hex"});
    require_file({prefix, "_exp.hex"});
    require_file({prefix, "_coef.hex"});
    require_file({prefix, "_cfg.hex"});

    // FFT words
    for (int i = 0; i < FFT_WORDS_MAX; i++)
      fft_words[i] = '0;
    $readmemh({prefix, "_fft.hex"}, fft_words);
    words = -1;
    for (int i = 0; i < FFT_WORDS_MAX; i++)
      if (fft_words[i] == {44{1'b1}}) begin
        words = i;
        break;
      end
    if (words <= 0 || words % ROW_WORDS != 0)
      fail($sformatf("%s_fft.hex: %0d words before the end marker, expected whole rows", prefix, words));
    fft_word_count = words;
    row_count = words / ROW_WORDS;
    if (row_count > ROWS_MAX)
      fail($sformatf("%s_fft.hex: %0d rows, the bench holds %0d", prefix, row_count, ROWS_MAX));

    // rows and subframes
    subframe_count = 0;
    for (int r = 0; r < row_count; r++) begin
      word = fft_words[r * ROW_WORDS];
      for (int k = 0; k < ROW_WORDS; k++) begin
        if (fft_words[r * ROW_WORDS + k][32] != (k == 0))
          fail($sformatf("%s_fft.hex: row %0d word %0d has fft_first %0d", prefix, r, k,
                         fft_words[r * ROW_WORDS + k][32]));
        if (fft_words[r * ROW_WORDS + k][41:33] != word[41:33])
          fail($sformatf("%s_fft.hex: row %0d changes its sideband at word %0d", prefix, r, k));
      end
      row_starts_subframe[r] = (word[37:34] == 4'd2 && word[33] == 1'b0);
      if (r == 0 && !row_starts_subframe[r])
        fail($sformatf("%s_fft.hex: the first row is not symbol 2 of antenna 0", prefix));
      if (row_starts_subframe[r]) begin
        subframe_first_row[subframe_count] = r;
        subframe_number[subframe_count] = int'(word[41:38]);
        subframe_count++;
      end
      row_subframe[r] = subframe_count - 1;
    end
    subframe_first_row[subframe_count] = row_count;

    // row times
    for (int i = 0; i <= ROWS_MAX; i++)
      row_times[i] = '0;
    $readmemh({prefix, "_rowtime.hex"}, row_times);
    if (row_times[row_count] != 32'hFFFF_FFFF)
      fail($sformatf("%s_rowtime.hex: expected %0d row times and an end marker", prefix, row_count));
    for (int r = 1; r < row_count; r++)
      if (row_times[r] < row_times[r - 1])
        fail($sformatf("%s_rowtime.hex: row %0d starts before row %0d", prefix, r, r - 1));

    // expected estimates
    for (int i = 0; i < EXPECTED_MAX; i++)
      expected_estimates[i] = '0;
    $readmemh({prefix, "_exp.hex"}, expected_estimates);
    lines = -1;
    for (int i = 0; i < EXPECTED_MAX; i++)
      if (expected_estimates[i] == {40{1'b1}}) begin
        lines = i;
        break;
      end
    if (lines != subframe_count * SUBFRAME_ESTIMATES)
      fail($sformatf("%s_exp.hex: %0d estimates, expected %0d for %0d subframes", prefix, lines,
                     subframe_count * SUBFRAME_ESTIMATES, subframe_count));
    expected_count = lines;

    // coefficients
    for (int i = 0; i <= COEFFICIENT_LINES; i++)
      coefficients[i] = '0;
    $readmemh({prefix, "_coef.hex"}, coefficients);
    if (coefficients[COEFFICIENT_LINES] != 12'hFFF)
      fail($sformatf("%s_coef.hex: expected %0d coefficients and an end marker", prefix, COEFFICIENT_LINES));

    // MBSFN_ID and delay-spread classes
    for (int i = 0; i < CONFIG_LINES_MAX; i++)
      estimator_config[i] = '0;
    $readmemh({prefix, "_cfg.hex"}, estimator_config);
    lines = -1;
    for (int i = 1; i < CONFIG_LINES_MAX; i++)
      if (is_end_marker(estimator_config[i])) begin
        lines = i;
        break;
      end
    if (lines != subframe_count + 1)
      fail($sformatf("%s_cfg.hex: %0d lines, expected MBSFN_ID and %0d classes", prefix, lines, subframe_count));
    mbsfn_id = int'(estimator_config[0]);

    note($sformatf("estimator case %s: %0d rows, %0d subframes, %0d estimates, MBSFN_ID %0d",
                   name, row_count, subframe_count, expected_count, mbsfn_id));
  endtask

  function automatic logic [22:0] line_metric(input logic [159:0] line, input int root);
    case (root)
      0: return line[22:0];
      1: return line[59:37];
      default: return line[96:74];
    endcase
  endfunction

  function automatic logic [13:0] line_index(input logic [159:0] line, input int root);
    case (root)
      0: return line[36:23];
      1: return line[73:60];
      default: return line[110:97];
    endcase
  endfunction

  // a line whose SSS fields are all zero had no SSS decode
  function automatic bit line_has_decode(input logic [159:0] line);
    return line[136:113] != '0;
  endfunction

  task automatic load_search_case();
    string prefix;
    int lines;

    prefix = {"tests/cases/srch_", search_case};
    require_file({prefix, "_smp.hex"});
    require_file({prefix, "_cfg.hex"});
    require_file({prefix, "_exp.hex"});

    // WINDOW, cp_extended and sample count
    for (int i = 0; i < CONFIG_LINES_MAX; i++)
      search_config[i] = '0;
    $readmemh({prefix, "_cfg.hex"}, search_config);
    if (!is_end_marker(search_config[3]))
      fail($sformatf("%s_cfg.hex: expected three lines and an end marker", prefix));
    search_window = int'(search_config[0]);
    search_cp_extended = int'(search_config[1]);
    sample_count = int'(search_config[2]);
    if (sample_count <= 0 || sample_count >= SAMPLES_MAX)
      fail($sformatf("%s_cfg.hex: sample count %0d outside 1 to %0d", prefix, sample_count, SAMPLES_MAX - 1));

    // samples
    for (int i = 0; i < SAMPLES_MAX; i++)
      sample_words[i] = '0;
    $readmemh({prefix, "_smp.hex"}, sample_words);
    if (sample_words[sample_count] != {48{1'b1}})
      fail($sformatf("%s_smp.hex: no end marker after %0d samples", prefix, sample_count));

    // expected window results
    for (int i = 0; i < SEARCH_LINES_MAX; i++)
      search_expected[i] = '0;
    $readmemh({prefix, "_exp.hex"}, search_expected);
    lines = -1;
    for (int i = 0; i < SEARCH_LINES_MAX; i++)
      if (search_expected[i] == {160{1'b1}}) begin
        lines = i;
        break;
      end
    if (lines <= 0)
      fail($sformatf("%s_exp.hex: no window results before the end marker", prefix));
    search_line_count = lines;

    // cell identity from the first decoded line
    expected_root = int'(search_expected[0][112:111]);
    expected_best_index = int'(line_index(search_expected[0], expected_root));
    expected_n_id1 = -1;
    for (int i = 0; i < lines; i++)
      if (search_expected[i][136] && expected_n_id1 < 0)
        expected_n_id1 = int'(search_expected[i][134:127]);
    if (expected_n_id1 < 0)
      fail($sformatf("%s_exp.hex: no window has a valid SSS result", prefix));

    note($sformatf("search case %s: WINDOW %0d, cp_extended %0d, %0d samples, %0d windows, N_ID2 %0d, N_ID1 %0d, index %0d",
                   search_case, search_window, search_cp_extended, sample_count, search_line_count,
                   expected_root, expected_n_id1, expected_best_index));
  endtask

  //------------------------------------------------------------------
  // FFT source

  function automatic int row_of_word(input longint word);
    return int'((word / ROW_WORDS) % row_count);
  endfunction

  // subframe sequence number of a global row
  function automatic longint row_sequence(input longint row);
    return (row / row_count) * subframe_count + row_subframe[row % row_count];
  endfunction

  function automatic bit fft_may_offer(input longint word);
    int row;
    if (!fft_enabled || word >= fft_word_limit)
      return 1'b0;
    if (word % ROW_WORDS != 0)
      return 1'b1;
    if (fft_hold_row)
      return 1'b0;
    row = row_of_word(word);
    if (fft_timed && core_cycle + 1 < fft_time_base + longint'(row_times[row]) - longint'(row_times[0]))
      return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin : fft_source
    bit took;
    logic [43:0] word;

    // account for the transfer at the last edge
    took = fft_valid && fft_ready_seen && core_reset_at_edge;
    if (took) begin
      fft_word = fft_word + 1;
      fft_taken = fft_taken + 1;
      if (fft_first_taken_edge < 0)
        fft_first_taken_edge = core_cycle;
      fft_last_taken_edge = core_cycle;
    end

    // offer the next word
    if (took || !fft_valid) begin
      if (fft_may_offer(fft_word)) begin
        word = fft_words[fft_word % fft_word_count];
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

    // writer held off by the reader: next subframe's RS 2 waiting on the previous output
    if (fft_valid && fft_ready === 1'b0 && fft_sym == 4'd2 && core_rst_n
        && estimate_index < row_sequence(fft_word / ROW_WORDS) * SUBFRAME_ESTIMATES) begin
      rs2_wait_cycles++;
      if (est_valid === 1'b1 && !est_ready)
        rs2_stall_cycles++;
    end
  end

  // abandon the word on offer and move to the next row start
  task automatic fft_abandon();
    fft_valid = 1'b0;
    if (fft_word % ROW_WORDS != 0)
      fft_word = (fft_word / ROW_WORDS + 1) * ROW_WORDS;
  endtask

  // first subframe that starts at or after the next word
  function automatic longint next_whole_subframe();
    longint row;
    row = fft_word / ROW_WORDS;
    while (!row_starts_subframe[row % row_count])
      row++;
    return row_sequence(row);
  endfunction

  //------------------------------------------------------------------
  // estimate sink and checker

  always @(negedge core_clk) begin : estimate_sink
    bit took;
    bit next_is_cfg_edge;
    logic [39:0] expected;
    logic [38:0] seen_now;
    longint next_edge;
    longint latency;

    next_is_cfg_edge = (cfg_clk == 1'b0);
    seen_now = {est_last, est_first, est_ant, est_sym, est_data};

    // transfer at the last edge
    took = est_valid_seen && est_ready && core_reset_at_edge;
    if (took) begin
      expected = expected_estimates[estimate_index % expected_count];
      if (est_word_seen[38:32] != expected[38:32])
        fail($sformatf("estimate %0d (subframe %0d, word %0d) at edge %0d: sideband last %0d first %0d ant %0d sym %0d, expected last %0d first %0d ant %0d sym %0d",
                       estimate_index, estimate_index / SUBFRAME_ESTIMATES, estimate_index % SUBFRAME_ESTIMATES, core_cycle,
                       est_word_seen[38], est_word_seen[37], est_word_seen[36], est_word_seen[35:32],
                       expected[38], expected[37], expected[36], expected[35:32]));
      if (estimate_index >= estimate_check_from && est_word_seen[31:0] != expected[31:0])
        fail($sformatf("estimate %0d (subframe %0d, sym %0d, ant %0d, subcarrier %0d) at edge %0d: data 0x%08h, expected 0x%08h",
                       estimate_index, estimate_index / SUBFRAME_ESTIMATES, expected[35:32], expected[36],
                       estimate_index % ROW_WORDS, core_cycle, est_word_seen[31:0], expected[31:0]));
      if (estimate_index == SUBFRAME_ESTIMATES)
        second_first_edge = core_cycle;
      if (estimate_index == 2 * SUBFRAME_ESTIMATES - 1)
        second_last_edge = core_cycle;
      if (class_checks_on && estimate_index % SUBFRAME_ESTIMATES == SUBFRAME_ESTIMATES / 2)
        class_check_sequence = int'(estimate_index / SUBFRAME_ESTIMATES);
      if (est_word_seen[38]) begin
        est_last_count = est_last_count + 1;
        note($sformatf("subframe %0d output complete, %0d estimates checked%s", estimate_index / SUBFRAME_ESTIMATES,
                       SUBFRAME_ESTIMATES, estimate_index >= estimate_check_from ? string'("") : string'(" (sideband only)")));
      end
      last_transfer_edge = core_cycle;
      estimate_index = estimate_index + 1;
      estimates_received = estimates_received + 1;
    end else if (est_valid_seen && core_reset_at_edge && core_rst_n) begin
      // hold valid and data until taken
      if (!est_valid)
        fail($sformatf("est_valid fell at edge %0d without a transfer", core_cycle));
      if (seen_now != est_word_seen)
        fail($sformatf("estimate changed at edge %0d without a transfer: 0x%010h, was 0x%010h",
                       core_cycle, seen_now, est_word_seen));
    end

    // links quiet in reset and while stopped
    if (reset_checks_on && !core_rst_n && (fft_ready !== 1'b0 || est_valid !== 1'b0))
      fail($sformatf("fft_ready %b est_valid %b while core_rst_n is low", fft_ready, est_valid));
    if (est_expect_stopped && (fft_ready !== 1'b0 || est_valid !== 1'b0))
      fail($sformatf("fft_ready %b est_valid %b at edge %0d while the estimator is stopped",
                     fft_ready, est_valid, core_cycle + 1));

    // restart latency
    if (restart_request_edge >= 0) begin
      next_edge = core_cycle + 1;
      latency = next_edge - restart_request_edge;
      if (latency > 0 && (fft_ready === 1'b1 || est_valid === 1'b1)) begin
        restart_count++;
        restart_last = int'(latency);
        if (latency > restart_worst)
          restart_worst = int'(latency);
        restart_request_edge = -1;
      end else if (latency > RESTART_LIMIT) begin
        fail($sformatf("estimator not ready %0d cycles after the start request at edge %0d",
                       latency, restart_request_edge));
      end
    end

    // est_ready for the next edge
    if (est_release_parity >= 0 && est_valid && (next_is_cfg_edge == (est_release_parity == 0))) begin
      est_ready_want = 1'b1;
      est_release_parity = -1;
    end
    if (est_ready_want) begin
      est_ready = 1'b1;
    end else if (est_ready_pulses > 0 && est_valid === 1'b1
                 && (est_pulse_parity < 0 || next_is_cfg_edge == (est_pulse_parity == 0))) begin
      est_ready = 1'b1;
      est_ready_pulses--;
    end else begin
      est_ready = 1'b0;
    end

    est_valid_seen = (est_valid === 1'b1);
    est_word_seen = seen_now;
  end

  // class and STATUS in the middle of each subframe's output
  task automatic class_checker();
    logic [31:0] status;
    int subframe;
    int expected_class;
    forever begin
      wait (class_check_sequence >= 0);
      subframe = class_check_sequence;
      class_check_sequence = -1;
      read_register(ADDR_STATUS, status);
      expected_class = int'(estimator_config[1 + subframe % subframe_count]);
      if (status[10:8] != expected_class[2:0])
        fail($sformatf("subframe %0d: STATUS class %0d, expected %0d", subframe, status[10:8], expected_class));
      if ((status & (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING)) != (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING))
        fail($sformatf("subframe %0d: STATUS 0x%08h during output, expected estimator running and output pending",
                       subframe, status));
      note($sformatf("subframe %0d: delay-spread class %0d", subframe, expected_class));
    end
  endtask

  initial begin : class_checker_process
    wait (class_checks_on);
    class_checker();
  end

  //------------------------------------------------------------------
  // sample source

  always @(negedge smp_clk) begin : sample_source
    logic [47:0] word;
    smp_port_index = -1;
    if (smp_dummy_left > 0) begin
      // samples meant to be refused
      word = {random_next(), random_next()};
      {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} = word;
      smp_valid = 1'b1;
      smp_dummy_left--;
      smp_dummy_total++;
    end else if (smp_stream && !smp_pause && smp_next != smp_stop_index
                 && (smp_wrap || smp_next < smp_limit)) begin
      word = sample_words[smp_next % sample_count];
      {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} = word;
      smp_valid = 1'b1;
      smp_port_index = smp_next;
      smp_next = smp_next + 1;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // sample ledger: stream samples taken at the port and the time of each group end
  always @(posedge smp_clk) begin
    smp_last_rise_ns = $realtime;
    if (smp_valid && smp_port_index >= 0) begin
      ledger_count = ledger_count + 1;
      if (smp_port_index % GROUP_SAMPLES == GROUP_SAMPLES - 1)
        group_end_ns[(smp_port_index / GROUP_SAMPLES) % GROUP_TIMES] = $realtime;
    end
  end

  // restart the ledger at a stream position
  task automatic ledger_restart(input longint first);
    ledger_first = first;
    ledger_count = 0;
  endtask

  // wait until the source has stopped offering
  task automatic wait_sample_quiet();
    do
      @(negedge smp_clk);
    while (smp_valid || smp_dummy_left > 0);
    @(negedge smp_clk);
  endtask

  task automatic offer_dummy_samples(input int count);
    smp_dummy_left = count;
    wait_sample_quiet();
  endtask

  //------------------------------------------------------------------
  // search event monitor

  task automatic compare_window(input int line_number, input logic [31:0] metric [3],
                                input logic [31:0] index [3], input logic [31:0] best);
    logic [159:0] line;
    int best_root;
    line = search_expected[line_number];
    best_root = int'(line[112:111]);
    for (int u = 0; u < root_count; u++) begin
      if (line_number == partial_window_line && u != best_root)
        continue;
      if (metric[u] != {9'b0, line_metric(line, u)} || index[u] != {18'b0, line_index(line, u)})
        fail($sformatf("window %0d root %0d: PSS_METRIC %0d PSS_INDEX %0d, expected %0d and %0d",
                       line_number, u, metric[u], index[u], line_metric(line, u), line_index(line, u)));
    end
    if (best != {1'b1, 29'b0, line[112:111]})
      fail($sformatf("window %0d: PSS_BEST 0x%08h, expected 0x%08h", line_number, best,
                     {1'b1, 29'b0, line[112:111]}));
  endtask

  task automatic compare_sss(input int line_number, input logic [31:0] result, input logic [31:0] index);
    logic [159:0] line;
    logic [31:0] expected;
    int n_id1;
    int n_id2;
    line = search_expected[line_number];
    n_id1 = int'(line[134:127]);
    n_id2 = int'(line[112:111]);
    if (index != {18'b0, line[126:113]})
      fail($sformatf("window %0d: SSS_INDEX %0d, expected %0d", line_number, index, line[126:113]));
    if (line[136]) begin
      expected = {1'b1, 6'b0, 9'(3 * n_id1 + n_id2), 5'b0, line[135], 2'(n_id2), 8'(n_id1)};
      if (result != expected)
        fail($sformatf("window %0d: SSS_RESULT 0x%08h, expected 0x%08h", line_number, result, expected));
    end else begin
      // N_ID1 reads 0 when no value matches, and N_ID2 and the half-frame bit are still written
      expected = {1'b0, 6'b0, 9'(n_id2), 5'b0, line[135], 2'(n_id2), 8'd0};
      if (result != expected)
        fail($sformatf("window %0d: SSS_RESULT 0x%08h, expected 0x%08h (not valid)", line_number, result, expected));
    end
  endtask

  // Window after a new window start at decimated sample fresh_start, with a
  // cleared history. The PSS repeats every window in the case, so the peak of
  // expected line k sits at global sample k W + index. A peak with a full
  // 128-sample history after the start has the metric of that line.
  task automatic check_fresh_window(input logic [31:0] metric [3], input logic [31:0] index [3],
                                    input logic [31:0] best);
    longint window_start;
    longint peak;
    int line;
    int offset;
    window_start = fresh_start + longint'(fresh_windows) * search_window;
    line = -1;
    offset = -1;
    for (int k = 0; k < search_line_count; k++) begin
      peak = longint'(k) * search_window + longint'(line_index(search_expected[k], expected_root));
      if (peak >= window_start && peak < window_start + search_window) begin
        line = k;
        offset = int'(peak - window_start);
      end
    end
    if (best != {1'b1, 29'b0, 2'(expected_root)})
      fail($sformatf("new window %0d from sample %0d: PSS_BEST 0x%08h, expected N_ID2 %0d", fresh_windows,
                     window_start, best, expected_root));
    if (fresh_windows >= SEARCH_LINES_MAX)
      fail($sformatf("more than %0d windows after the new window start", SEARCH_LINES_MAX));
    fresh_index[fresh_windows] = -1;
    if (line >= 0 && (fresh_windows > 0 || offset >= 127)) begin
      if (index[expected_root] != 32'(offset)
          || metric[expected_root] != {9'b0, line_metric(search_expected[line], expected_root)})
        fail($sformatf("new window %0d from sample %0d: PSS_INDEX %0d PSS_METRIC %0d, expected %0d and %0d (peak of line %0d)",
                       fresh_windows, window_start, index[expected_root], metric[expected_root], offset,
                       line_metric(search_expected[line], expected_root), line));
      fresh_index[fresh_windows] = offset;
      fresh_exact_windows++;
      note($sformatf("new window %0d from sample %0d matches: N_ID2 %0d at index %0d, metric %0d", fresh_windows,
                     window_start, expected_root, offset, metric[expected_root]));
    end else begin
      note($sformatf("new window %0d from sample %0d: N_ID2 %0d at index %0d (peak history incomplete)",
                     fresh_windows, window_start, best[1:0], index[best[1:0]]));
    end
    fresh_windows++;
  endtask

  // switch the checker to windows that start at a given decimated sample
  task automatic expect_new_window(input longint start);
    fresh_start = start;
    fresh_windows = 0;
    fresh_exact_windows = 0;
    fresh_sss_checks = 0;
    fresh_sss_count = 0;
    search_mode = SEARCH_FRESH;
  endtask

  task automatic handle_window_done();
    logic [31:0] metric [3];
    logic [31:0] index [3];
    logic [31:0] best;
    for (int u = 0; u < root_count; u++) begin
      read_register(ADDR_PSS_METRIC + 12'(8 * u), metric[u]);
      read_register(ADDR_PSS_INDEX + 12'(8 * u), index[u]);
    end
    read_register(ADDR_PSS_BEST, best);
    window_done_count++;
    last_window_done_cycle = core_cycle;
    case (search_mode)
      SEARCH_EXACT: begin
        if (window_line < search_lines_to_check) begin
          compare_window(window_line, metric, index, best);
          note($sformatf("window %0d matches: N_ID2 %0d at index %0d, metric %0d", window_line,
                         best[1:0], index[best[1:0]], metric[best[1:0]]));
        end
        window_line++;
      end
      SEARCH_FRESH: begin
        check_fresh_window(metric, index, best);
      end
      default: ;
    endcase
  endtask

  task automatic handle_sss_done();
    logic [31:0] result;
    logic [31:0] index;
    logic [31:0] expected;
    read_register(ADDR_SSS_RESULT, result);
    read_register(ADDR_SSS_INDEX, index);
    sss_done_count++;
    case (search_mode)
      SEARCH_EXACT: begin
        while (sss_line < window_line && sss_line < search_lines_to_check
               && !line_has_decode(search_expected[sss_line]))
          sss_line++;
        if (sss_line < window_line && sss_line < search_lines_to_check) begin
          compare_sss(sss_line, result, index);
          note($sformatf("SSS of window %0d matches: SSS_RESULT 0x%08h, SSS_INDEX %0d", sss_line, result, index));
          sss_line++;
        end else if (search_strict) begin
          fail($sformatf("SSS done after window %0d with no expected SSS result (SSS_RESULT 0x%08h)",
                         window_line - 1, result));
        end
      end
      SEARCH_FRESH: begin
        // SSS results follow the best index of their window, so only windows with a known peak are checked
        if (fresh_sss_count < fresh_windows && fresh_index[fresh_sss_count] >= 0) begin
          expected = {1'b1, 6'b0, 9'(3 * expected_n_id1 + expected_root), 5'b0, result[10],
                      2'(expected_root), 8'(expected_n_id1)};
          if (result != expected || index != 32'(fresh_index[fresh_sss_count]))
            fail($sformatf("SSS of new window %0d: SSS_RESULT 0x%08h SSS_INDEX %0d, expected cell N_ID1 %0d N_ID2 %0d at index %0d",
                           fresh_sss_count, result, index, expected_n_id1, expected_root, fresh_index[fresh_sss_count]));
          fresh_sss_checks++;
          note($sformatf("SSS of new window %0d matches: N_ID1 %0d N_ID2 %0d, SSS_INDEX %0d", fresh_sss_count,
                         result[7:0], result[9:8], index));
        end else begin
          note($sformatf("SSS of new window %0d not checked: SSS_RESULT 0x%08h", fresh_sss_count, result));
        end
        fresh_sss_count++;
      end
      default: ;
    endcase
  endtask

  task automatic event_monitor();
    logic [31:0] events;
    int empty_reads;
    empty_reads = 0;
    forever begin
      wait (axi_irq === 1'b1 && !monitor_paused);
      monitor_busy = 1'b1;
      read_register(ADDR_EVENTS, events);
      events = events & EVENT_ALL;
      if (events == 0) begin
        empty_reads++;
        if (empty_reads > 100)
          fail("axi_irq high with no event pending");
      end else begin
        empty_reads = 0;
        write_register(ADDR_EVENTS, events);
        if (events & EVENT_SSS_DONE)
          handle_sss_done();
        if (events & EVENT_WINDOW_DONE)
          handle_window_done();
        if (events & EVENT_SUBFRAME_DONE)
          subframe_done_events++;
        if (events & EVENT_FIFO_OVERFLOW)
          overflow_events++;
        if (events & EVENT_SAMPLE_REFUSED)
          refused_events++;
      end
      cfg_drive_point();
      cfg_drive_point();
      monitor_busy = 1'b0;
    end
  endtask

  initial begin : event_monitor_process
    wait (monitor_started);
    event_monitor();
  end

  task automatic start_monitor();
    monitor_started = 1'b1;
  endtask

  // wait until every expected window and SSS result has been compared
  task automatic wait_search_lines(input longint limit_cycles);
    longint start;
    int last_decoded;
    start = core_cycle;
    last_decoded = -1;
    for (int i = 0; i < search_lines_to_check; i++)
      if (line_has_decode(search_expected[i]))
        last_decoded = i;
    while (window_line < search_lines_to_check || sss_line <= last_decoded) begin
      wait_cycles(200);
      if (core_cycle - start > limit_cycles)
        fail($sformatf("search: %0d of %0d windows and SSS up to window %0d compared after %0d cycles",
                       window_line, search_lines_to_check, sss_line - 1, core_cycle - start));
    end
  endtask

  //------------------------------------------------------------------
  // setup

  task automatic reset_and_identify();
    logic [31:0] data;
    int edges;

    // assert every reset, then start the clocks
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

    // release at a drive point with a read of ID held from the release
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lock_read();
    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    edges = 0;
    forever begin
      cfg_check_point();
      edges++;
      if (axi_arready)
        break;
      if (edges > 20)
        fail("ID read not accepted within 20 cfg cycles of the reset release");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_arvalid = 1'b0;
    read_response(ADDR_ID, data);
    unlock_read();
    if (data != ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    note($sformatf("reset released, ID read held from the release accepted at cfg edge %0d", edges));
    reset_checks_on = 1'b1;
  endtask

  task automatic write_coefficients();
    for (int line = 0; line < coefficient_count; line++)
      write_register(ADDR_COEF + 12'(4 * line), {20'b0, coefficients[line]});
  endtask

  task automatic configure_estimator();
    write_coefficients();
    write_register(ADDR_MBSFN_ID, 32'(mbsfn_id));
    note($sformatf("estimator configured: %0d coefficients, MBSFN_ID %0d", COEFFICIENT_LINES, mbsfn_id));
  endtask

  function automatic logic [31:0] search_ctrl(input logic [31:0] extra);
    return (search_cp_extended != 0 ? CTRL_CP_EXTENDED : 32'h0) | extra;
  endfunction

  task automatic configure_search(input logic [31:0] ctrl_extra);
    write_register(ADDR_WINDOW, 32'(search_window));
    write_register(ADDR_CTRL, search_ctrl(ctrl_extra));
  endtask

  task automatic start_fft_back_to_back(input longint limit);
    fft_timed = 1'b0;
    fft_word_limit = limit;
    fft_enabled = 1'b1;
  endtask

  task automatic start_samples(input bit wrap);
    smp_limit = sample_count;
    smp_wrap = wrap;
    smp_stream = 1'b1;
  endtask

  task automatic wait_estimates(input longint count, input longint limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (estimate_index < count) begin
      wait_cycles(100);
      if (core_cycle - start > limit_cycles)
        fail($sformatf("%s: %0d of %0d estimates after %0d cycles", what, estimate_index, count,
                       core_cycle - start));
    end
  endtask

  task automatic check_count_registers(input int refused, input int overflow);
    check_register(ADDR_REFUSED, 32'(refused), "REFUSED");
    check_register(ADDR_OVERFLOW, 32'(overflow), "OVERFLOW");
  endtask

  //------------------------------------------------------------------
  // workload: three subframes at symbol timing with the search at full load

  task automatic run_workload();
    logic [31:0] schedule;
    logic [31:0] status;
    longint subframe_edge;
    longint figure;
    longint boundary;

    watchdog_cycles = 340000;
    load_estimator_case("workload");
    load_search_case();
    reset_and_identify();

    // schedule the subframes of the case, the timer starting at the first one
    schedule = 0;
    for (int s = 0; s < subframe_count; s++)
      schedule[subframe_number[s]] = 1'b1;
    write_register(ADDR_SCHEDULE, schedule);
    write_register(ADDR_SUBFRAME, 32'(subframe_number[0]) << 28);
    subframe_edge = write_edge + 1;
    note($sformatf("SCHEDULE 0x%03h, subframe %0d restarted at edge %0d", schedule, subframe_number[0], subframe_edge));

    // configure and start the three domains
    configure_estimator();
    configure_search(CTRL_SCHED_EN);
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE | EVENT_SUBFRAME_DONE);
    command_only(CMD_ALL_START);
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, 200, "domains after start");
    search_mode = SEARCH_EXACT;
    search_lines_to_check = search_line_count;
    start_monitor();
    class_checks_on = 1'b1;
    start_samples(1'b1);
    est_ready_want = 1'b1;

    // Start the rows 2000 cycles into the subframe so that the timer's next
    // unscheduled subframe begins while the last subframe is still being sent.
    while (core_cycle < subframe_edge + 2000)
      wait_cycles(10);
    fft_time_base = core_cycle + 2;
    fft_timed = 1'b1;
    fft_word_limit = fft_word_count;
    fft_enabled = 1'b1;
    note("rows offered at symbol timing, samples streaming");

    wait_estimates(expected_count, 300000, "workload");
    figure = second_last_edge - second_first_edge + 1;
    note($sformatf("second subframe: first estimate at edge %0d, last at edge %0d", second_first_edge, second_last_edge));
    $display("FIGURE est_subframe_cycles %0d", figure);
    note($sformatf("RS 2 rows of the next subframe waited %0d cycles for the previous output", rs2_wait_cycles));

    // counts after the last subframe
    wait_cycles(100);
    check_register(ADDR_EST_COUNT, 32'(subframe_count), "EST_COUNT");
    if (est_last_count != subframe_count)
      fail($sformatf("%0d est_last transfers, expected %0d", est_last_count, subframe_count));
    if (subframe_done_events != subframe_count)
      fail($sformatf("%0d subframe output done events, expected %0d", subframe_done_events, subframe_count));
    if (fft_taken != fft_word_count)
      fail($sformatf("%0d FFT words taken, expected %0d", fft_taken, fft_word_count));
    check_count_registers(0, 0);
    if (window_line < search_lines_to_check)
      fail($sformatf("only %0d of %0d search windows compared", window_line, search_lines_to_check));

    // the schedule stop waited for the last estimate
    boundary = subframe_edge + longint'(subframe_count) * SUBFRAME_CYCLES;
    note($sformatf("unscheduled subframe began %0d cycles before the last estimate", last_transfer_edge - boundary));
    while (core_cycle < boundary + 20)
      wait_cycles(10);
    wait_status(STATUS_EST_RUNNING, 32'h0, 100, "estimator after the schedule stop");
    read_register(ADDR_STATUS, status);
    note($sformatf("schedule stop seen, STATUS 0x%08h", status));
    pass();
  endtask

  //------------------------------------------------------------------
  // overlap: recordings that start while the decode before them runs

  localparam int SSS_DECODE_SAMPLES = 100;

  // list the SSS jobs whose recording starts within a decode of the last one's end
  task automatic check_overlap_recordings();
    longint window_start;
    longint first;
    longint last_end;
    int root;
    int delay;
    int close;
    delay = search_cp_extended ? 160 : 137;
    last_end = -1;
    close = 0;
    for (int k = 0; k < search_line_count; k++) begin
      window_start = longint'(k) * search_window;
      if (last_end >= window_start + search_window)
        continue;
      root = int'(search_expected[k][112:111]);
      first = window_start + search_window + longint'(line_index(search_expected[k], root)) - 127 - delay;
      while (first < window_start + search_window)
        first += search_window;
      if (last_end >= 0 && first - last_end <= SSS_DECODE_SAMPLES) begin
        close++;
        note($sformatf("window %0d: recording starts at sample %0d, the last one ends at %0d", k, first, last_end));
      end
      last_end = first + 127;
    end
    if (close == 0)
      fail($sformatf("case %s: no recording starts within %0d samples of the last one's end", search_case,
                     SSS_DECODE_SAMPLES));
  endtask

  //------------------------------------------------------------------
  // search: every window and SSS result against the model

  task automatic run_search();
    watchdog_cycles = 300000;
    load_search_case();
    if (search_case == "overlap")
      check_overlap_recordings();
    reset_and_identify();
    configure_search(32'h0);
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE);

    // start search and capture, then stream
    command_only(CMD_SEARCH_START | CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING, STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING,
                200, "search and sample domains after start");
    search_mode = SEARCH_EXACT;
    search_strict = 1'b1;
    search_lines_to_check = search_line_count;
    start_monitor();
    start_samples(1'b0);
    note($sformatf("streaming %0d samples", sample_count));

    wait_search_lines(longint'(sample_count) * 3 + 60000);
    wait_cycles(200);
    check_count_registers(0, 0);
    note($sformatf("%0d windows and their SSS results match", window_line));

    // a new window start abandons an SSS job at its last decoding step
    if (search_case == "cell")
      abandon_last_step();
    pass();
  endtask

  //------------------------------------------------------------------
  // restart: stop and restart every domain at random phase

  longint restart_phase_start = 0;
  int pending_restarts = 0;
  int quick_restarts = 0;
  int est_restart_count = 0;
  int search_restart_count = 0;
  int mid_group_standbys = 0;
  int standby_count = 0;
  int sample_command_count = 0;

  // running time before the next stop, shortened when behind schedule
  function automatic int paced_wait(input int iteration, input int low, input int high);
    if (core_cycle - restart_phase_start > longint'(iteration) * 420)
      return low;
    return random_range(low, high);
  endfunction

  task automatic restart_estimator_domain();
    int mode;
    longint taken_at_stop;
    int stall_length;
    longint stall_start;
    for (int i = 0; i < restart_total; i++) begin
      wait_cycles(paced_wait(i, 20, 200));

      // half the rounds stop and restart, the others stall or cut a stop short
      mode = random_range(0, 5);
      case (mode)
        0, 1, 2: begin
          // stop, seen stopped, random gap, start
          command_only(CMD_EST_STOP);
          wait_status(STATUS_EST_RUNNING, 32'h0, 200, "estimator after est_stop");
          est_expect_stopped = 1'b1;
          wait_cycles(random_range(0, 60));
          est_expect_stopped = 1'b0;
          start_estimator(32'h0);
          est_restart_count++;
        end
        3: begin
          // stall so that the stop waits, then restart
          i--;
          stall_length = random_range(60, 500);
          stall_start = core_cycle;
          est_ready_want = 1'b0;
          wait_cycles(20);
          taken_at_stop = estimates_received;
          command_only(CMD_EST_STOP);
          wait_cycles(random_range(5, 40));
          if (est_valid_seen && estimates_received == taken_at_stop)
            pending_restarts++;
          start_estimator(32'h0);
          while (core_cycle - stall_start < stall_length)
            wait_cycles(1);
          est_ready_want = 1'b1;
        end
        4: begin
          // stall only
          est_ready_want = 1'b0;
          wait_cycles(random_range(1, 500));
          est_ready_want = 1'b1;
          i--;
        end
        default: begin
          // start written right after the stop
          command_only(CMD_EST_STOP);
          start_estimator(32'h0);
          quick_restarts++;
          i--;
        end
      endcase
      wait_cycles(RESTART_LIMIT + 2);
    end
    note($sformatf("estimator: %0d stops and restarts, %0d restarts with the stop pending, %0d written right after the stop",
                   est_restart_count, pending_restarts, quick_restarts));
  endtask

  task automatic restart_search_domain();
    for (int i = 0; i < restart_total; i++) begin
      wait_cycles(paced_wait(i, 40, 300));

      // Raise the wake level while the stop is awaited
      // At level 8 the wake can restart the search within two cfg cycles of
      // the stop, faster than STATUS can be polled.
      write_register(ADDR_CTRL, search_ctrl(CTRL_FIFO_WAKE_EN | (32'd15 << 4)));
      command_only(CMD_SEARCH_STOP);
      wait_status(STATUS_SEARCH_RUNNING, 32'h0, 300, "search after search_stop");
      write_register(ADDR_CTRL, search_ctrl(CTRL_FIFO_WAKE_EN | (32'd8 << 4)));
      wait_cycles(random_range(0, 200));
      command_only(CMD_SEARCH_START);
      search_restart_count++;
    end
    note($sformatf("search: %0d stops and restarts", search_restart_count));
  endtask

  task automatic standby();
    real stopped_ns;

    logic [31:0] status;

    // pause, then drop smp_clk_valid
    smp_pause = 1'b1;
    @(negedge smp_clk);
    @(negedge smp_clk);
    smp_clk_valid = 1'b0;
    if (smp_next % GROUP_SAMPLES != 0)
      mid_group_standbys++;

    // keep the clock for at least 4 cycles, then stop it
    repeat (4 + random_range(0, 3)) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_clock_on = 1'b0;
    stopped_ns = 1.0 * random_range(20, 2000);
    #(stopped_ns);

    // the sample domain is seen stopped before the clock returns
    read_register(ADDR_STATUS, status);
    if (status & (STATUS_SAMPLE_RUNNING | STATUS_CLOCK_VALID))
      fail($sformatf("STATUS 0x%08h in standby, expected the sample domain stopped and smp_clk_valid low", status));
    smp_clock_on = 1'b1;

    // run at least 4 cycles before smp_clk_valid rises
    repeat (4 + random_range(0, 3)) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_clk_valid = 1'b1;

    // keep the guard cycles before the next sample
    repeat (8 + random_range(0, 3)) @(posedge smp_clk);
    smp_pause = 1'b0;
    standby_count++;
  endtask

  task automatic stop_sample_at_group();
    // pause at a decimation-group boundary
    smp_stop_index = (smp_next / GROUP_SAMPLES + 1) * GROUP_SAMPLES;
    wait (smp_next == smp_stop_index);
    wait_sample_quiet();

    // stop and restart while paused
    command_only(CMD_SMP_STOP);
    wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 400, "sample domain after smp_stop at a group boundary");
    wait_cycles(random_range(0, 60));
    command_only(CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 400, "sample domain after smp_start");
    smp_stop_index = -1;
    sample_command_count++;
  endtask

  task automatic restart_sample_domain();
    for (int i = 0; i < restart_total; i++) begin
      wait_cycles(paced_wait(i, 60, 360));
      if (random_range(0, 1) == 0)
        standby();
      else
        stop_sample_at_group();
    end
    note($sformatf("sample: %0d standby periods (%0d in mid-group), %0d smp_stop and smp_start pairs at group ends",
                   standby_count, mid_group_standbys, sample_command_count));
  endtask

  bit restarts_running = 1'b0;
  int restarts_finished = 0;

  initial begin : estimator_restarts
    wait (restarts_running);
    restart_estimator_domain();
    restarts_finished++;
  end

  initial begin : search_restarts
    wait (restarts_running);
    restart_search_domain();
    restarts_finished++;
  end

  initial begin : sample_restarts
    wait (restarts_running);
    restart_sample_domain();
    restarts_finished++;
  end

  // R2-4: search stopped with the FIFO wake disabled, then restarted
  task automatic search_stop_with_wake_disabled();
    logic [31:0] data;
    longint first;
    longint fresh;
    int held;
    int dropped;
    int phase;

    // drain the FIFO at a group end, stop the search and let a few words collect
    first = smp_next / GROUP_SAMPLES + 1;
    pause_stream_at(first * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO before the search stop");
    configure_search(CTRL_FIFO_WAKE_EN | (32'd15 << 4));
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 400, "search after search_stop");
    held = random_range(3, 8);
    pause_stream_at((first + held) * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'(held) << 16, 100, "FIFO level with the search stopped");

    // with the wake disabled every new word is dropped and counted
    configure_search(32'h0);
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW before the wake was disabled");

    // Place the first fresh sample so that the next PSS peak has a full
    // history in the new window.
    phase = int'((first + held + 20) % search_window);
    if (phase > expected_best_index - 127 && phase <= expected_best_index)
      dropped = 20 + expected_best_index + 1 - phase + random_range(0, 20);
    else
      dropped = random_range(20, 50);
    pause_stream_at((first + held + dropped) * GROUP_SAMPLES);
    wait_register(ADDR_OVERFLOW, 32'hFFFF, 32'(dropped), 200, "OVERFLOW with the search stopped and the wake disabled");
    wait_status(STATUS_FIFO_LEVEL, 32'(held) << 16, 10, "FIFO level with the wake disabled");
    note($sformatf("search stopped with the wake disabled: %0d stale words kept, %0d decimated samples dropped and counted",
                   held, dropped));

    // The start empties the FIFO and opens a new window at the first fresh
    // sample. Odd seeds start the search by command. Even seeds enable the
    // wake first, so that the start comes from the wake after two fresh words,
    // which the flush also throws away.
    fresh = first + held + dropped;
    if (seed % 2 == 1) begin
      command_only(CMD_SEARCH_START);
    end else begin
      configure_search(CTRL_FIFO_WAKE_EN | (32'(held + 2) << 4));
      wait_status(STATUS_SEARCH_RUNNING, 32'h0, 100, "search with the wake below its level");
      fresh = fresh + 2;
      pause_stream_at(fresh * GROUP_SAMPLES);
    end
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search after the restart");
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 10, "FIFO after the search restart");
    expect_new_window(fresh);
    smp_stop_index = -1;
    note($sformatf("search restarted by %s, new window expected from decimated sample %0d",
                   seed % 2 == 1 ? string'("command") : string'("the FIFO wake"), fresh));
    total_overflow = dropped;
  endtask

  int count_misses = 0;

  task automatic count_miss(input string reason);
    $display("BENCH FAIL %s", reason);
    count_misses++;
  endtask

  task automatic run_restart();
    logic [31:0] fifo_max;
    logic [31:0] count;
    longint phase_cycles;
    int target;

    watchdog_cycles = 170000;
    load_estimator_case("workload");
    load_search_case();
    reset_and_identify();
    configure_estimator();
    configure_search(CTRL_FIFO_WAKE_EN | (32'd8 << 4));
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE);
    command_only(CMD_ALL_START);
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, 200, "domains after start");

    // traffic on every link
    search_mode = SEARCH_EXACT;
    search_lines_to_check = search_line_count;
    start_monitor();
    start_samples(1'b0);
    est_ready_want = 1'b1;
    start_fft_back_to_back(64'd1 << 40);

    // stop and restart the three domains against each other
    restart_phase_start = core_cycle;
    note("restarting the sample, search and estimator domains");
    restarts_running = 1'b1;
    wait (restarts_finished == 3);
    phase_cycles = core_cycle - restart_phase_start;
    est_ready_want = 1'b1;
    note($sformatf("restarts done in %0d core cycles: sample %0d, search %0d, estimator %0d",
                   phase_cycles, standby_count + sample_command_count, search_restart_count, est_restart_count));
    if (phase_cycles > restart_phase_limit)
      fail($sformatf("restarts took %0d core cycles, more than %0d", phase_cycles, restart_phase_limit));

    // report every short count before failing
    count_misses = 0;
    if (standby_count + sample_command_count < RESTARTS)
      count_miss($sformatf("sample domain stopped and restarted %0d times, fewer than %0d",
                           standby_count + sample_command_count, RESTARTS));
    if (search_restart_count < RESTARTS)
      count_miss($sformatf("search domain stopped and restarted %0d times, fewer than %0d", search_restart_count, RESTARTS));
    if (est_restart_count < RESTARTS)
      count_miss($sformatf("estimator stopped and restarted %0d times, fewer than %0d", est_restart_count, RESTARTS));
    if (restart_count < RESTARTS)
      count_miss($sformatf("only %0d estimator restart latencies measured", restart_count));
    if (pending_restarts == 0)
      count_miss("no estimator restart with a stop pending");
    if (mid_group_standbys == 0)
      count_miss("no standby period in mid-group");
    if (count_misses > 0)
      fail($sformatf("%0d restart counts short", count_misses));
    wait_cycles(300);
    check_count_registers(0, 0);
    read_register(ADDR_FIFO_MAX, fifo_max);

    // compare every window that holds samples of the restart phase, with its SSS result
    target = window_line + 1;
    forever begin
      while (window_line < target || sss_line < window_line)
        wait_cycles(100);
      if ((smp_next / GROUP_SAMPLES) % search_window < search_window - 40)
        break;
      target = window_line + 1;
    end
    note($sformatf("%0d windows and %0d SSS results compared since reset", window_line, sss_line));

    // search stopped with the FIFO wake disabled
    search_stop_with_wake_disabled();
    while (fresh_exact_windows < 2 || fresh_sss_checks < 1)
      wait_cycles(200);
    check_count_registers(0, total_overflow);

    // results
    if (estimates_received < SUBFRAME_ESTIMATES || window_line < 1)
      fail($sformatf("too little traffic: %0d estimates, %0d windows", estimates_received, window_line));
    read_register(ADDR_EST_COUNT, count);
    if (count[15:0] != est_last_count[15:0])
      fail($sformatf("EST_COUNT %0d, %0d est_last transfers seen", count[15:0], est_last_count));
    note($sformatf("%0d estimates in order, %0d FFT words, %0d samples offered", estimates_received, fft_taken, smp_next));
    $display("FIGURE restart_cycles_max %0d", restart_worst);
    $display("FIGURE fifo_max %0d", fifo_max[4:0]);
    pass();
  endtask

  //------------------------------------------------------------------
  // reset: each reset alone in mid-traffic

  task automatic check_reset_values_after_cfg_reset();
    logic [31:0] data;
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW after cfg_rst_n");
    check_register(ADDR_MBSFN_ID, 32'h0, "MBSFN_ID after cfg_rst_n");
    check_register(ADDR_SCHEDULE, 32'h0, "SCHEDULE after cfg_rst_n");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
    check_register(ADDR_EVENTS, 32'h0, "EVENTS after cfg_rst_n");
    check_register(ADDR_EST_COUNT, 32'h0, "EST_COUNT after cfg_rst_n");
    check_register(ADDR_REFUSED, 32'h0, "REFUSED after cfg_rst_n");
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW after cfg_rst_n");
    for (int c = 0; c < class_count; c++)
      for (int j = 0; j < tap_count; j++)
        check_register(ADDR_COEF + 12'(32 * c + 4 * j), j == 0 ? 32'd1024 : 32'd0,
                       $sformatf("COEF[%0d][%0d] after cfg_rst_n", c, j));
    read_register(ADDR_STATUS, data);
    if ((data & (STATUS_ALL_RUNNING | STATUS_CORE_READY)) != (STATUS_ALL_RUNNING | STATUS_CORE_READY))
      fail($sformatf("STATUS 0x%08h after cfg_rst_n, expected all domains running and core ready", data));
    if (axi_irq !== 1'b0)
      fail("axi_irq high after cfg_rst_n");
  endtask

  task automatic cfg_reset_in_traffic();
    logic [31:0] data;
    int edges;

    // pause the FFT at a row boundary, keep every other link busy
    fft_hold_row = 1'b1;
    wait (!fft_valid && fft_word % ROW_WORDS == 0);
    lock_write();
    lock_read();
    note("cfg_rst_n asserted");
    @(negedge core_clk);
    #1;
    cfg_rst_n = 1'b0;

    // AXI ready low during the reset
    repeat (8) begin
      cfg_check_point();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("AXI ready high while cfg_rst_n is low");
      if (axi_irq !== 1'b0)
        fail("axi_irq high while cfg_rst_n is low");
    end

    // release with a read of CTRL held from the release
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    axi_araddr = ADDR_CTRL;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    edges = 0;
    forever begin
      cfg_check_point();
      edges++;
      if (axi_arready)
        break;
      if (edges >= 4)
        fail($sformatf("read held from the cfg_rst_n release not accepted at cfg edge %0d", edges));
      cfg_drive_point();
    end
    if (edges != 4)
      fail($sformatf("read held from the cfg_rst_n release accepted at cfg edge %0d, expected 4", edges));
    cfg_drive_point();
    axi_arvalid = 1'b0;
    read_response(ADDR_CTRL, data);
    unlock_read();
    unlock_write();
    if (data != CTRL_RESET)
      fail($sformatf("CTRL reads 0x%08h after cfg_rst_n, expected 0x%08h", data, CTRL_RESET));
    note($sformatf("cfg_rst_n released, CTRL read accepted at cfg edge %0d", edges));

    // check the register map, then rewrite it before window 0 ends
    check_reset_values_after_cfg_reset();
    configure_search(32'h0);
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE);
    configure_estimator();
    fft_hold_row = 1'b0;
    note("registers rewritten, FFT rows resumed");
  endtask

  // decimated position in window 0 whose start-up transient stays clear of the best correlation
  //
  // After smp_rst_n the decimator gives 7 start-up values before it matches the
  // stream again, and they enter the correlations of indices p to p + 133. The
  // best index of window 0 and the history of window 1 must stay outside them.
  function automatic int quiet_window_position(input int earliest);
    for (int position = earliest; position <= search_window - 136; position++)
      if (position > expected_best_index + 2 || position + 135 < expected_best_index)
        return position;
    return -1;
  endfunction

  // pause the stream at a decimation-group boundary
  //
  // The last group's word leaves the compensation filter a few sample cycles
  // after its last sample, and the FIFO level follows through synchronizers,
  // so the pause waits for both.
  task automatic pause_stream_at(input longint sample);
    smp_stop_index = sample;
    wait (smp_next == smp_stop_index);
    wait_sample_quiet();
    repeat (8) @(posedge smp_clk);
    wait_cycles(8);
  endtask

  task automatic smp_reset_in_traffic(input int rewind, input int held);
    logic [31:0] data;
    int refused;

    // drain the FIFO, then let the held words collect with the search stopped
    pause_stream_at(longint'(rewind) * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO before the search stop");
    configure_search(CTRL_FIFO_WAKE_EN | (32'd15 << 4));
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 400, "search after search_stop");
    pause_stream_at(longint'(rewind + held) * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'(held) << 16, 400, "FIFO level before smp_rst_n");

    // refuse a few samples so that REFUSED is not zero
    command_only(CMD_SMP_STOP);
    wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 400, "sample domain after smp_stop");
    refused = random_range(3, 12);
    offer_dummy_samples(refused);
    wait_register(ADDR_REFUSED, 32'hFFFF, 32'(refused), 400, "REFUSED");
    command_only(CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 400, "sample domain after smp_start");

    // reset the sample domain with the FIFO holding words
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    note($sformatf("smp_rst_n asserted at decimated sample %0d with %0d words in the FIFO, REFUSED was %0d",
                   rewind + held, held, refused));
    repeat (8) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;

    // REFUSED cleared and FIFO empty right after the release
    check_register(ADDR_REFUSED, 32'h0, "REFUSED after smp_rst_n");
    read_register(ADDR_STATUS, data);
    if (data[20:16] != 0)
      fail($sformatf("FIFO level %0d after smp_rst_n", data[20:16]));
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 100, "sample domain after smp_rst_n");

    // restart the search
    command_only(CMD_SEARCH_START);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search after search_start");
    configure_search(32'h0);
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 10, "FIFO after the search restart");
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW after smp_rst_n");

    // Offer the flushed samples again, so that the search sees one unbroken
    // sequence only if the held words were thrown away.
    smp_next = longint'(rewind) * GROUP_SAMPLES;
    ledger_restart(smp_next);
    smp_stop_index = -1;
    note($sformatf("stream resumed at decimated sample %0d", rewind));
  endtask

  // release core_rst_n at a drive point clear of every group end
  //
  // A word dropped within a few core cycles of the release may or may not
  // be counted, so the release waits until the last group end is more than
  // 2 core cycles old and the next is more than 10 core cycles away.
  task automatic release_core_reset_clear_of_groups();
    real now;
    real next_end;
    real last_end;
    longint port;
    forever begin
      now = $realtime;
      port = smp_port_index;
      if (port >= 0) begin
        next_end = smp_last_rise_ns + 2.0 * SMP_HALF_NS
                   + 2.0 * SMP_HALF_NS * real'(GROUP_SAMPLES - 1 - port % GROUP_SAMPLES);
        last_end = (port % GROUP_SAMPLES == 0 && now - smp_last_rise_ns < 2.0 * SMP_HALF_NS)
                   ? smp_last_rise_ns : -1.0e9;
        if (now - last_end > 2.0 * period_ns && next_end - now > 10.0 * period_ns)
          break;
      end else begin
        break;
      end
      cfg_drive_point();
    end
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // Offer a full-word write or a read and stay ready for its response
  task automatic offer_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    if (write) begin
      axi_awaddr = address;
      axi_awvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
    end else begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
    end
  endtask

  // AXI request held through core_rst_n, accepted only once the core is ready
  task automatic hold_through_core_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                         input bit clear_of_groups, output int edges);
    cfg_drive_point();
    offer_access(write, address, value);
    repeat (8) begin
      cfg_check_point();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("AXI ready high while core_rst_n is low (held %s of 0x%03h)", write ? string'("write") : string'("read"), address));
      cfg_drive_point();
    end

    // The core finds the cfg phase 4 or 5 core cycles after the release, and
    // the slave's ready register adds one cfg edge.
    if (clear_of_groups)
      release_core_reset_clear_of_groups();
    else begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
    end
    edges = 0;
    forever begin
      cfg_check_point();
      edges++;
      if (write ? (axi_awready && axi_wready) : axi_arready)
        break;
      if (axi_awready || axi_wready || axi_arready)
        fail($sformatf("AXI ready at cfg edge %0d after the core_rst_n release without the held request", edges));
      if (edges >= 4)
        fail($sformatf("held %s of 0x%03h not accepted at cfg edge %0d after the core_rst_n release",
                       write ? string'("write") : string'("read"), address, edges));
    end
    if (edges < 3)
      fail($sformatf("held %s of 0x%03h accepted at cfg edge %0d, before the core can be ready",
                     write ? string'("write") : string'("read"), address, edges));
    if (write) begin
      write_edge = core_cycle + 1;
      if (measure_next_write) begin
        restart_request_edge = core_cycle + 2;
        measure_next_write = 1'b0;
      end
    end
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endtask

  task automatic core_reset_in_traffic();
    logic [31:0] data;
    longint subframe;
    longint accepted_end;
    longint stop_group;
    real assert_ns;
    int held;
    int edges;
    int overflow;

    // stop the search and hold words in the FIFO with writes disabled
    configure_search(CTRL_FIFO_WAKE_EN | (32'd15 << 4));
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 400, "search after search_stop");
    wait_cycles(random_range(100, 300));
    configure_search(32'h0);
    read_register(ADDR_STATUS, data);
    held = int'(data[20:16]);
    if (held < 2)
      fail($sformatf("FIFO level %0d before core_rst_n, expected held words", held));

    // quiet the AXI master and the monitor
    wait (axi_irq === 1'b0);
    lock_write();
    lock_read();
    note($sformatf("core_rst_n asserted during subframe %0d output (estimate %0d), %0d words in the FIFO",
                   estimate_index / SUBFRAME_ESTIMATES, estimate_index % SUBFRAME_ESTIMATES, held));
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    assert_ns = $realtime;
    #0.5;
    if (fft_ready !== 1'b0 || est_valid !== 1'b0)
      fail("fft_ready or est_valid did not fall with core_rst_n");

    // abandon the transfers on both links
    fft_abandon();
    est_valid_seen = 1'b0;

    // hold a read of PSS_BEST through the reset
    hold_through_core_reset(1'b0, ADDR_PSS_BEST, 32'h0, 1'b1, edges);
    est_expect_stopped = 1'b1;
    read_response(ADDR_PSS_BEST, data);
    unlock_read();
    unlock_write();
    if (data != 0)
      fail($sformatf("PSS_BEST reads 0x%08h after core_rst_n, expected 0", data));
    note($sformatf("core_rst_n released, PSS_BEST read accepted at cfg edge %0d", edges));

    // every domain stopped, capture at its next group end
    wait_status(STATUS_SEARCH_RUNNING | STATUS_EST_RUNNING | STATUS_CORE_READY, STATUS_CORE_READY, 100,
                "domains after core_rst_n");
    wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 400, "sample domain after core_rst_n");
    smp_pause = 1'b1;
    wait_sample_quiet();
    read_register(ADDR_REFUSED, data);
    accepted_end = ledger_first + ledger_count - longint'(data[15:0]);
    if (accepted_end % GROUP_SAMPLES != 0)
      fail($sformatf("capture stopped after stream sample %0d, not at a group end (REFUSED %0d)", accepted_end, data[15:0]));
    stop_group = accepted_end / GROUP_SAMPLES - 1;
    if (group_end_ns[stop_group % GROUP_TIMES] < assert_ns
        || group_end_ns[stop_group % GROUP_TIMES] > assert_ns + 40.0 * SMP_HALF_NS)
      fail($sformatf("capture stopped at the group end %0.1f ns after core_rst_n, expected the next group end",
                     group_end_ns[stop_group % GROUP_TIMES] - assert_ns));

    // words dropped after the release are counted, those held in the FIFO are not
    // A group's word reaches the FIFO 8 smp_clk edges after its last sample.
    overflow = 0;
    for (longint group = stop_group; group >= 0 && group > stop_group - 4; group--)
      if (group_end_ns[group % GROUP_TIMES] + 16.0 * SMP_HALF_NS > core_release_ns)
        overflow++;
    check_register(ADDR_OVERFLOW, 32'(overflow), "OVERFLOW after core_rst_n");
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 10, "FIFO after core_rst_n");
    note($sformatf("capture stopped after decimated sample %0d, %0d dropped after the release, %0d refused",
                   stop_group, overflow, data[15:0]));

    // kept and cleared state
    check_register(ADDR_EST_COUNT, 32'h0, "EST_COUNT after core_rst_n");
    check_register(ADDR_SSS_RESULT, 32'h0, "SSS_RESULT after core_rst_n");
    check_register(ADDR_WINDOW, 32'(search_window), "WINDOW after core_rst_n");
    check_register(ADDR_CTRL, search_ctrl(32'h0), "CTRL after core_rst_n");
    check_register(ADDR_MBSFN_ID, 32'(mbsfn_id), "MBSFN_ID after core_rst_n");
    for (int line = 0; line < coefficient_count; line += 9)
      check_register(ADDR_COEF + 12'(4 * line), {20'b0, coefficients[line]}, $sformatf("COEF line %0d after core_rst_n", line));
    write_register(ADDR_EVENTS, EVENT_ALL);

    // expect the next whole subframe
    subframe = next_whole_subframe();
    estimate_index = subframe * SUBFRAME_ESTIMATES;
    estimate_check_from = estimate_index;
    est_last_count = 0;

    // a restart command held through a second core_rst_n acts once the core is ready
    wait (axi_irq === 1'b0);
    lock_write();
    lock_read();
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    est_expect_stopped = 1'b0;
    measure_next_write = 1'b1;
    hold_through_core_reset(1'b1, ADDR_CMD, CMD_ALL_START, 1'b0, edges);
    write_response(ADDR_CMD);
    unlock_read();
    unlock_write();
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, 200, "domains after the held restart command");
    note($sformatf("restart command held through core_rst_n accepted at cfg edge %0d, domains running", edges));

    // capture carries on from the first sample it refused, the search from a new window
    smp_next = accepted_end;
    ledger_restart(accepted_end);
    expect_new_window(accepted_end / GROUP_SAMPLES);
    smp_pause = 1'b0;
    note($sformatf("expecting subframe %0d next and a new search window from decimated sample %0d",
                   subframe, accepted_end / GROUP_SAMPLES));
  endtask

  // core_rst_n falling 1.5 ns after the cfg edge that raises the AXI ready signals
  //
  // A write of SCHEDULE and then a read of it are each held from that edge
  // through the reset. Neither may be taken or answered before the core is
  // ready again, and each must then be taken once.
  task automatic core_reset_after_ready();
    localparam logic [31:0] SCHEDULE_VALUE = 32'h0000_02A5;
    logic [31:0] data;
    string access;
    int edges;

    lock_write();
    lock_read();
    for (int write = 1; write >= 0; write--) begin
      access = write ? string'("write") : string'("read");

      // offer the access, which the slave takes up at the next cfg edge
      cfg_drive_point();
      offer_access(write, ADDR_SCHEDULE, SCHEDULE_VALUE);
      @(posedge cfg_clk);
      #1.5;
      if (write ? !(axi_awready && axi_wready) : !axi_arready)
        fail($sformatf("%s of SCHEDULE: no AXI ready at the cfg edge after the offer", access));

      // assert core_rst_n with the ready signals high
      core_rst_n = 1'b0;
      #0.5;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("%s of SCHEDULE: awready %b wready %b arready %b 0.5 ns after core_rst_n fell",
                       access, axi_awready, axi_wready, axi_arready));

      // hold the access through the reset
      repeat (8) begin
        cfg_check_point();
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
            || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail($sformatf("%s of SCHEDULE: awready %b wready %b arready %b bvalid %b rvalid %b while core_rst_n is low",
                         access, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        cfg_drive_point();
      end

      // release and expect one handshake once the core is ready
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      edges = 0;
      forever begin
        cfg_check_point();
        edges++;
        if (write ? (axi_awready && axi_wready) : axi_arready)
          break;
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail($sformatf("%s of SCHEDULE: ready or response at cfg edge %0d after the core_rst_n release without the handshake",
                         access, edges));
        if (edges >= 8)
          fail($sformatf("%s of SCHEDULE not accepted within 8 cfg edges of the core_rst_n release", access));
        cfg_drive_point();
      end
      cfg_drive_point();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      if (write) begin
        write_response(ADDR_SCHEDULE);
      end else begin
        read_response(ADDR_SCHEDULE, data);
        if (data != SCHEDULE_VALUE)
          fail($sformatf("SCHEDULE reads 0x%08h after a write held through core_rst_n, expected 0x%08h",
                         data, SCHEDULE_VALUE));
      end
      note($sformatf("%s of SCHEDULE caught by core_rst_n taken at cfg edge %0d after the release", access, edges));
    end
    unlock_read();
    unlock_write();
    write_register(ADDR_SCHEDULE, 32'h0);
  endtask

  // smp_rst_n while the search reads the FIFO
  //
  // Each replay resets the core and sample domains with smp_clk stopped and
  // starts smp_clk again on a fixed core edge, so that the search takes each
  // word on the same edge in every replay. The replay streams a 136-sample
  // window that ends on the PSS peak of expected line 1, which puts the 7
  // start-up values of the decimator before the peak's 128-sample history,
  // and then resets the sample domain a set number of core periods after the
  // last sample of the peak's group.
  localparam int SMP_RESET_WINDOW = 136;
  localparam int SMP_RESET_STEPS = 64;

  task automatic smp_reset_replay(input int steps, output bit taken);
    logic [31:0] events;
    logic [31:0] metric;
    logic [31:0] index;
    logic [22:0] expected_metric;
    longint peak;
    real delay_ns;

    // hold both resets with smp_clk stopped
    cfg_drive_point();
    #1;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_stream = 1'b0;
    smp_clock_on = 1'b0;
    wait_cycles(16);

    // restart smp_clk at a drive point and release the resets 24 cycles later
    cfg_drive_point();
    smp_clock_on = 1'b1;
    wait_cycles(24);
    cfg_drive_point();
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;

    // search and capture, then stream up to the peak
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 100, "core after the replay reset");
    write_register(ADDR_EVENTS, EVENT_ALL);
    command_only(CMD_SEARCH_START | CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING, STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING,
                200, "search and sample domains after the replay start");
    peak = longint'(search_window) + longint'(line_index(search_expected[1], expected_root));
    expected_metric = line_metric(search_expected[1], expected_root);
    smp_next = (peak - (SMP_RESET_WINDOW - 1)) * GROUP_SAMPLES;
    smp_stop_index = (peak + 1) * GROUP_SAMPLES;
    smp_stream = 1'b1;
    wait (smp_next == smp_stop_index);

    // reset the sample domain after the last sample of the peak's group
    @(posedge smp_clk);
    delay_ns = real'(steps) * period_ns;
    #(delay_ns);
    smp_rst_n = 1'b0;
    repeat (6) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 100, "sample domain after smp_rst_n");
    wait_cycles(200);

    // A word lost with the flush leaves the window open. A word taken must be
    // the one that capture wrote.
    read_register(ADDR_EVENTS, events);
    taken = (events & EVENT_WINDOW_DONE) != 0;
    if (taken) begin
      read_register(ADDR_PSS_METRIC + 12'(8 * expected_root), metric);
      read_register(ADDR_PSS_INDEX + 12'(8 * expected_root), index);
      if (metric != {9'b0, expected_metric} || index != 32'(SMP_RESET_WINDOW - 1))
        fail($sformatf("smp_rst_n %0d core periods after the peak's group: PSS_METRIC %0d PSS_INDEX %0d, expected %0d and %0d from the word that capture wrote",
                       steps, metric, index, expected_metric, SMP_RESET_WINDOW - 1));
      note($sformatf("smp_rst_n %0d core periods after the peak's group: peak taken, PSS_METRIC %0d at index %0d",
                     steps, metric, index));
    end else begin
      note($sformatf("smp_rst_n %0d core periods after the peak's group: peak lost with the flush", steps));
    end
  endtask

  // Find the first reset time at which the peak is still taken. That reset
  // comes within two core edges before the search takes the word, while the
  // read side still reads.
  task automatic smp_reset_while_searching();
    int lost_steps;
    int taken_steps;
    int steps;
    bit taken;

    watchdog_cycles = core_cycle + 80000;
    monitor_paused = 1'b1;
    wait (!monitor_busy);
    search_mode = SEARCH_OFF;
    write_register(ADDR_WINDOW, 32'(SMP_RESET_WINDOW));
    write_register(ADDR_CTRL, search_ctrl(32'h0));

    lost_steps = 0;
    taken_steps = SMP_RESET_STEPS;
    smp_reset_replay(taken_steps, taken);
    if (!taken)
      fail($sformatf("peak lost with smp_rst_n %0d core periods after its group", taken_steps));
    while (taken_steps - lost_steps > 1) begin
      steps = (lost_steps + taken_steps) / 2;
      smp_reset_replay(steps, taken);
      if (taken)
        taken_steps = steps;
      else
        lost_steps = steps;
    end
    note($sformatf("smp_rst_n against the read of the peak: lost at %0d core periods after its group, taken from %0d",
                   lost_steps, taken_steps));
  endtask

  // six words stay below the wake level, the seventh wakes the search
  task automatic wake_at_seven(input string after, input logic [31:0] overflow);
    longint group;
    group = smp_next / GROUP_SAMPLES;
    pause_stream_at((group + 6) * GROUP_SAMPLES);
    wait_status(STATUS_SEARCH_RUNNING | STATUS_FIFO_LEVEL, 32'd6 << 16, 100,
                $sformatf("search with 6 words after %s and the wake at 7", after));
    pause_stream_at((group + 7) * GROUP_SAMPLES);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 100, $sformatf("FIFO wake at 7 words after %s", after));
    check_register(ADDR_OVERFLOW, overflow, $sformatf("OVERFLOW after the FIFO wake after %s", after));
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO after the FIFO wake");
    note($sformatf("FIFO wake at 7 words after %s, no word dropped", after));
  endtask

  // FIFO wake after each reset with the search stopped
  task automatic fifo_wake_after_reset();
    logic [31:0] overflow;
    logic [31:0] events;
    logic [31:0] metric;
    logic [31:0] index;
    longint group;
    longint peak;
    int reads;
    int held;

    // let the search read a few words, so that its read pointer is not 0
    watchdog_cycles = core_cycle + 20000;
    write_register(ADDR_CTRL, search_ctrl(CTRL_FIFO_WAKE_EN | (32'd7 << 4)));
    group = smp_next / GROUP_SAMPLES;
    reads = random_range(3, 20);
    pause_stream_at((group + reads) * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO before the search stop");

    // stop the search and let two words collect
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 400, "search after search_stop");
    pause_stream_at((group + reads + 2) * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'd2 << 16, 100, "FIFO level with the search stopped");
    read_register(ADDR_OVERFLOW, overflow);

    // reset the sample domain, which throws the two words away
    held = random_range(4, 30);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (held) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 100, "sample domain after smp_rst_n");
    note($sformatf("smp_rst_n held %0d smp_clk cycles with the search stopped after %0d reads and 2 words in the FIFO",
                   held, reads));
    wake_at_seven("smp_rst_n", overflow);

    // stop the sample domain, so that the flush of core_rst_n waits for smp_clk
    command_only(CMD_SMP_STOP);
    wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 400, "sample domain after smp_stop");
    held = random_range(4, 30);
    cfg_drive_point();
    #1;
    core_rst_n = 1'b0;
    wait_cycles(held);
    cfg_drive_point();
    core_rst_n = 1'b1;
    wait_status(STATUS_CORE_READY | STATUS_ALL_RUNNING, STATUS_CORE_READY, 100, "domains after core_rst_n");

    // Restart the stream so that the peak of expected window 1 is the last
    // word of the first window of the restarted capture. The FIFO wake
    // starts the search, whose first window must begin with word 0.
    write_register(ADDR_WINDOW, 32'(SMP_RESET_WINDOW));
    write_register(ADDR_EVENTS, EVENT_ALL);
    peak = longint'(search_window) + longint'(line_index(search_expected[1], expected_root));
    smp_next = (peak - (SMP_RESET_WINDOW - 1)) * GROUP_SAMPLES;
    smp_stop_index = smp_next;
    command_only(CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 100, "sample domain after smp_start");
    note($sformatf("core_rst_n held %0d core_clk cycles with the sample domain stopped, then smp_start", held));
    wake_at_seven("core_rst_n", 32'h0);
    pause_stream_at((peak + 1) * GROUP_SAMPLES);
    wait_cycles(200);
    read_register(ADDR_EVENTS, events);
    if ((events & EVENT_WINDOW_DONE) == 0)
      fail($sformatf("no window done after %0d words written since core_rst_n and a window of %0d: words were lost at the FIFO wake",
                     SMP_RESET_WINDOW, SMP_RESET_WINDOW));
    read_register(ADDR_PSS_METRIC + 12'(8 * expected_root), metric);
    read_register(ADDR_PSS_INDEX + 12'(8 * expected_root), index);
    if (metric != {9'b0, line_metric(search_expected[1], expected_root)} || index != 32'(SMP_RESET_WINDOW - 1))
      fail($sformatf("first window after core_rst_n and the FIFO wake: PSS_METRIC %0d PSS_INDEX %0d, expected %0d and %0d with the window starting at word 0",
                     metric, index, line_metric(search_expected[1], expected_root), SMP_RESET_WINDOW - 1));
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW after the first window after core_rst_n");
    note($sformatf("first window after core_rst_n starts with word 0: PSS_METRIC %0d at index %0d", metric, index));
  endtask

  task automatic run_reset();
    int rewind;
    int held;
    longint target;
    logic [31:0] data;

    watchdog_cycles = 200000;
    load_estimator_case("workload");
    load_search_case();
    reset_and_identify();
    core_reset_after_ready();
    configure_estimator();
    configure_search(32'h0);
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE);
    command_only(CMD_ALL_START);
    wait_status(STATUS_ALL_RUNNING, STATUS_ALL_RUNNING, 200, "domains after start");

    // traffic on every link
    search_mode = SEARCH_EXACT;
    search_lines_to_check = search_line_count;
    partial_window_line = 0;
    start_monitor();
    ledger_restart(0);
    start_samples(1'b1);
    est_ready_want = 1'b1;
    start_fft_back_to_back(64'd1 << 40);

    // cfg_rst_n between FFT rows, early in window 0
    wait (fft_word >= 2 * ROW_WORDS);
    cfg_reset_in_traffic();

    // smp_rst_n in window 0 with words in the FIFO, clear of the best correlation
    held = random_range(2, 6);
    rewind = quiet_window_position(int'(smp_next / GROUP_SAMPLES) + 4);
    if (rewind < 0)
      fail($sformatf("no position left in window 0 for smp_rst_n (best index %0d, now at %0d)",
                     expected_best_index, smp_next / GROUP_SAMPLES));
    smp_reset_in_traffic(rewind, held);

    // core_rst_n once window 0 and its SSS result have been compared
    if (line_has_decode(search_expected[0]))
      wait (sss_line >= 1);
    else
      wait (window_line >= 1);
    check_count_registers(0, 0);
    wait_cycles(100);
    core_reset_in_traffic();

    // next whole subframe and two new windows
    target = estimate_index + SUBFRAME_ESTIMATES;
    wait_estimates(target, 120000, "subframe after core_rst_n");
    while (fresh_exact_windows < 2 || fresh_sss_checks < 1) begin
      wait_cycles(200);
      if (core_cycle > watchdog_cycles - 1000)
        fail($sformatf("%0d new windows matched and %0d SSS results checked after core_rst_n",
                       fresh_exact_windows, fresh_sss_checks));
    end
    read_register(ADDR_EST_COUNT, data);
    if (data != 32'(est_last_count))
      fail($sformatf("EST_COUNT %0d after core_rst_n, %0d subframes sent", data, est_last_count));

    // resets against the FIFO
    smp_reset_while_searching();
    fifo_wake_after_reset();
    pass();
  endtask

  //------------------------------------------------------------------
  // stall: long est_ready stalls across the next subframe's symbol 2

  longint total_refused = 0;
  int total_overflow = 0;

  task automatic stall_for(input int cycles);
    est_ready_want = 1'b0;
    wait_cycles(cycles);
    est_ready_want = 1'b1;
  endtask

  // check that the subframe done event is set once and EST_COUNT counts once
  task automatic check_subframe_event(input int subframes);
    logic [31:0] events;
    wait_cycles(40);
    check_register(ADDR_EST_COUNT, 32'(subframes), "EST_COUNT");
    read_register(ADDR_EVENTS, events);
    if (!(events & EVENT_SUBFRAME_DONE))
      fail($sformatf("subframe output done event not set after subframe %0d", subframes - 1));
    write_register(ADDR_EVENTS, EVENT_SUBFRAME_DONE);
    read_register(ADDR_EVENTS, events);
    if (events & EVENT_SUBFRAME_DONE)
      fail("subframe output done event still set after W1C");
    wait_cycles(60);
    read_register(ADDR_EVENTS, events);
    if (events & EVENT_SUBFRAME_DONE)
      fail("subframe output done event set twice for one subframe");
  endtask

  // send the last estimate of a subframe on a chosen edge
  task automatic last_estimate_at(input int parity, input longint end_index);
    wait (estimate_index >= end_index - 30);
    est_ready_want = 1'b0;
    wait_cycles(20);
    est_pulse_parity = -1;
    while (estimate_index < end_index - 1) begin
      est_ready_pulses = 1;
      wait (est_ready_pulses == 0);
      wait_cycles(2);
    end
    wait_cycles(10);
    if (!est_valid_seen || !est_word_seen[38])
      fail($sformatf("estimate %0d with est_last not on offer", end_index - 1));
    est_pulse_parity = parity;
    est_ready_pulses = 1;
    wait (estimate_index == end_index);
    est_pulse_parity = -1;
    note($sformatf("last estimate of subframe %0d sent at edge %0d (%s)", end_index / SUBFRAME_ESTIMATES - 1,
                   last_transfer_edge, parity == 0 ? string'("a cfg edge") : string'("between cfg edges")));
    est_ready_want = 1'b1;
  endtask

  // stop that waits for a stalled transfer, released on a chosen edge
  task automatic stop_start_pair(input int parity);
    logic [31:0] status;
    est_ready_want = 1'b0;
    wait (est_valid_seen);
    wait_cycles(10);
    command_only(CMD_EST_STOP);
    wait_cycles(20);
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_EST_RUNNING))
      fail($sformatf("estimator stopped with an estimate still waiting, STATUS 0x%08h", status));
    est_release_parity = parity;
    wait_status(STATUS_EST_RUNNING, 32'h0, 400, "estimator after est_stop");
    est_expect_stopped = 1'b1;
    wait_cycles(random_range(20, 80));
    est_expect_stopped = 1'b0;
    start_estimator(32'h0);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 100, "estimator after est_start");
    note($sformatf("est_stop took effect after a transfer %s, restarted",
                   parity == 0 ? string'("on a cfg edge") : string'("between cfg edges")));
  endtask

  // CMD write handed to the core on a given edge
  task automatic command_on_edge(input logic [31:0] bits, input longint target, input bit measure);
    lock_write();
    do
      cfg_drive_point();
    while (core_cycle + 5 < target);
    measure_next_write = measure;
    axi_write_raw(ADDR_CMD, bits, 4'hF, 1'b1);
    unlock_write();
    if (write_edge + 1 != target)
      fail($sformatf("CMD write 0x%02h meant for edge %0d handed over at edge %0d", bits, target, write_edge + 1));
  endtask

  // Stop the estimator while the interpolator fills for the first estimate
  // of a stored subframe, with the next subframe's RS 2 row held off by the
  // slot guard, and restart it once the stop has taken effect.
  task automatic stop_before_first_estimate();
    longint last_word;
    longint stored_edge;
    longint start_edge;

    // hold the last pilot of the first subframe's row of symbol 10, antenna 1
    last_word = longint'(subframe_first_row[1]) * ROW_WORDS - 1;
    start_fft_back_to_back(last_word - 1);
    wait (fft_word == last_word - 1);
    wait_cycles(20);

    // release it after an odd edge, so that the row ends on an edge of the handover parity
    @(negedge core_clk iff core_cycle % 2 == 1);
    #1 fft_word_limit = fft_word_count;
    wait (fft_word > last_word);
    stored_edge = core_cycle;
    start_edge = stored_edge + 60;

    // stop during the fill, start well after the stop has acted
    command_on_edge(CMD_EST_STOP, stored_edge + 10, 1'b0);
    wait_status(STATUS_EST_RUNNING, 32'h0, 40, "estimator after est_stop in the fill");
    if (fft_ready !== 1'b0)
      fail("fft_ready high with the next subframe's RS 2 row behind the slot guard");
    est_expect_stopped = 1'b1;
    wait_cycles(start_edge - 8 - core_cycle);
    est_expect_stopped = 1'b0;
    command_on_edge(CMD_EST_START, start_edge, 1'b1);
    wait (restart_request_edge < 0);
    note($sformatf("est_stop 10 edges after the stored subframe's last RS word, restart ready after %0d cycles",
                   restart_last));
  endtask

  task automatic stall_sequence();
    longint position;

    // subframe 0: a stop and start on each edge, short stalls
    wait (estimate_index >= 2000);
    stop_start_pair(0);
    for (int k = 0; k < short_stalls; k++) begin
      position = 4000 + 4000 * k + random_range(0, 1500);
      wait (estimate_index >= position);
      stall_for(random_range(50, 400));
    end
    wait (estimate_index >= 16000);
    stop_start_pair(1);

    // long stalls on the rows of symbols 10 and 11
    for (int k = 0; k < long_stalls; k++) begin
      position = 19200 + 900 * k + random_range(0, 300);
      wait (estimate_index >= position);
      stall_for(random_range(400, 1500));
    end
    last_estimate_at(0, SUBFRAME_ESTIMATES);
    check_subframe_event(1);

    // subframe 1
    wait (estimate_index >= SUBFRAME_ESTIMATES + 3000);
    stop_start_pair(1);
    wait (estimate_index >= SUBFRAME_ESTIMATES + 12000);
    stop_start_pair(0);
    wait (estimate_index >= SUBFRAME_ESTIMATES + 21000);
    stall_for(random_range(200, 800));
    last_estimate_at(1, 2 * SUBFRAME_ESTIMATES);
    check_subframe_event(2);

    // subframe 2 under the schedule
    schedule_stop_during_output();
  endtask

  // R2-5: a schedule stop given during a stalled output waits for the last estimate
  task automatic schedule_stop_during_output();
    logic [31:0] status;
    longint end_index;
    longint stop_index;
    end_index = 3 * SUBFRAME_ESTIMATES;
    write_register(ADDR_SCHEDULE, 32'h0);
    write_register(ADDR_CTRL, CTRL_RESET | CTRL_SCHED_EN);
    stop_index = 2 * SUBFRAME_ESTIMATES + random_range(2000, 20000);
    wait (estimate_index >= stop_index);

    // stall, then start an unscheduled subframe
    est_ready_want = 1'b0;
    wait_cycles(20);
    write_register(ADDR_SUBFRAME, 32'h5 << 28);
    note($sformatf("unscheduled subframe 5 begins at estimate %0d with the output stalled", estimate_index));
    for (int k = 0; k < 4; k++) begin
      wait_cycles(random_range(100, 400));
      read_register(ADDR_STATUS, status);
      if ((status & (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING)) != (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING)
          || est_valid !== 1'b1)
        fail($sformatf("STATUS 0x%08h est_valid %b with a schedule stop and output pending", status, est_valid));
    end
    est_ready_want = 1'b1;

    // short stalls up to the last estimate, then the stop acts
    while (estimate_index < end_index - 3000) begin
      wait_cycles(random_range(500, 2000));
      stall_for(random_range(20, 300));
    end
    wait (estimate_index == end_index);
    wait_status(STATUS_EST_RUNNING, 32'h0, 100, "estimator after the last estimate under a schedule stop");
    est_expect_stopped = 1'b1;
    note($sformatf("schedule stop acted after the last estimate at edge %0d", last_transfer_edge));
    check_subframe_event(3);
  endtask

  // refused samples counted once each, at random phase
  task automatic refused_sequence();
    logic [31:0] events;
    int count;
    for (int k = 0; k < refused_rounds; k++) begin
      wait_cycles(random_range(2000, 6000));
      if (k == 3) begin
        // accepted samples while the sample domain runs
        command_only(CMD_SMP_START);
        wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 200, "sample domain after smp_start");
        offer_dummy_samples(2 * GROUP_SAMPLES);
        total_overflow += 2;
        command_only(CMD_SMP_STOP);
        wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 400, "sample domain after smp_stop");
        check_register(ADDR_REFUSED, 32'(total_refused), "REFUSED after accepted samples");
        wait_register(ADDR_OVERFLOW, 32'hFFFF, 32'(total_overflow), 400, "OVERFLOW");
        continue;
      end
      count = random_range(1, 20);
      offer_dummy_samples(count);
      total_refused += count;
      wait_register(ADDR_REFUSED, 32'hFFFF, 32'(total_refused), 400, "REFUSED");
      read_register(ADDR_EVENTS, events);
      if (!(events & EVENT_SAMPLE_REFUSED))
        fail("sample refused event not set");
      write_register(ADDR_EVENTS, EVENT_SAMPLE_REFUSED);
      wait_cycles(20);
      read_register(ADDR_EVENTS, events);
      if (events & EVENT_SAMPLE_REFUSED)
        fail("sample refused event set again without a refused sample");
      note($sformatf("%0d refused samples counted", total_refused));
    end
  endtask

  bit stall_running = 1'b0;
  int stall_finished = 0;

  initial begin : stall_process
    wait (stall_running);
    stall_sequence();
    stall_finished++;
  end

  initial begin : refused_process
    wait (stall_running);
    refused_sequence();
    stall_finished++;
  end

  task automatic run_stall();
    longint limit;
    watchdog_cycles = 200000;
    load_estimator_case("workload");
    if (subframe_count < 3)
      fail("the stall test needs three subframes");
    reset_and_identify();
    configure_estimator();
    start_estimator(32'h0);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 100, "estimator after start");

    // three subframes back to back
    limit = fft_word_count;
    est_ready_want = 1'b1;
    stop_before_first_estimate();
    start_fft_back_to_back(limit);
    stall_running = 1'b1;
    wait (stall_finished == 2);
    if (fft_taken != limit)
      fail($sformatf("%0d FFT words taken, expected %0d", fft_taken, limit));
    check_count_registers(int'(total_refused), total_overflow);
    if (rs2_stall_cycles < rs2_stall_min)
      fail($sformatf("RS 2 rows of the next subframe waited %0d cycles with est_ready low, expected at least %0d",
                     rs2_stall_cycles, rs2_stall_min));
    note($sformatf("RS 2 rows waited %0d cycles for the previous output, %0d of them with est_ready low",
                   rs2_wait_cycles, rs2_stall_cycles));
    note($sformatf("%0d estimate restarts, worst latency %0d cycles", restart_count, restart_worst));
    pass();
  endtask

  //------------------------------------------------------------------
  // boundary: a schedule stop at a subframe boundary with the subframe's RS
  // rows partly stored waits for the rest of the rows and the last estimate

  // Estimates of the cut subframe must all have left by this many cycles
  // after the boundary: the rows left to store and 24,000 estimates at one
  // a cycle, with room for the slot guard. A stop that acted at the boundary
  // would hold the rows until the next scheduled start, nine subframes on.
  localparam longint BOUNDARY_LAST_LIMIT = 40000;

  task automatic run_boundary();
    logic [31:0] status;
    longint subframe_edge;
    longint boundary;
    longint limit;
    longint taken_at_boundary;
    int lead;
    int s;

    watchdog_cycles = 2 * SUBFRAME_CYCLES + BOUNDARY_LAST_LIMIT + 20000;
    load_estimator_case("workload");
    reset_and_identify();
    configure_estimator();

    // schedule only the case's first subframe and restart the timer there
    s = subframe_number[0];
    write_register(ADDR_SCHEDULE, 32'h1 << s);
    write_register(ADDR_CTRL, CTRL_RESET | CTRL_SCHED_EN);
    write_register(ADDR_SUBFRAME, 32'(s) << 28);
    subframe_edge = write_edge + 1;
    boundary = subframe_edge + longint'(SUBFRAME_CYCLES);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 100, "estimator at the scheduled subframe");
    note($sformatf("SCHEDULE 0x%03h, subframe %0d restarted at edge %0d, next subframe at edge %0d", 32'h1 << s, s,
                   subframe_edge, boundary));

    // offer the six RS rows of that subframe back to back, shortly before its end
    lead = random_range(3000, 5000);
    est_ready_want = 1'b1;
    while (core_cycle < boundary - longint'(lead))
      wait_cycles(1);
    limit = longint'(subframe_first_row[1]) * ROW_WORDS;
    start_fft_back_to_back(limit);
    note($sformatf("RS rows offered from edge %0d, %0d cycles before the unscheduled subframe", core_cycle, lead));

    // at the boundary the rows must be partly stored, else the case is not met
    while (core_cycle < boundary)
      wait_cycles(1);
    taken_at_boundary = fft_taken;
    if (taken_at_boundary < ROW_WORDS || taken_at_boundary >= limit)
      fail($sformatf("%0d of %0d FFT words taken at the boundary, expected the rows partly stored",
                     taken_at_boundary, limit));
    note($sformatf("%0d of %0d FFT words taken at the boundary", taken_at_boundary, limit));

    // the schedule stop waits with output pending
    wait_cycles(random_range(20, 200));
    read_register(ADDR_STATUS, status);
    if ((status & (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING)) != (STATUS_EST_RUNNING | STATUS_OUTPUT_PENDING))
      fail($sformatf("STATUS 0x%08h after the boundary with the rows partly stored, expected the estimator running with output pending",
                     status));

    // every row taken and every estimate sent, then the stop acts
    wait_estimates(SUBFRAME_ESTIMATES, boundary + BOUNDARY_LAST_LIMIT - core_cycle,
                   "estimates of the subframe cut by the boundary");
    if (fft_taken != limit)
      fail($sformatf("%0d FFT words taken, expected %0d", fft_taken, limit));
    note($sformatf("last estimate of the cut subframe at edge %0d, %0d cycles after the boundary", last_transfer_edge,
                   last_transfer_edge - boundary));
    wait_status(STATUS_EST_RUNNING, 32'h0, 100, "estimator after the last estimate under a schedule stop");
    est_expect_stopped = 1'b1;
    read_register(ADDR_STATUS, status);
    if ((status & STATUS_OUTPUT_PENDING) != 0)
      fail($sformatf("STATUS 0x%08h after the stop, expected no output pending", status));
    wait_cycles(1000);
    check_register(ADDR_EST_COUNT, 32'h1, "EST_COUNT after the cut subframe");
    if (estimate_index != SUBFRAME_ESTIMATES)
      fail($sformatf("%0d estimates, expected %0d", estimate_index, SUBFRAME_ESTIMATES));
  endtask

  //------------------------------------------------------------------
  // rowstart: a subframe's first RS word accepted at the FFT port at each
  // edge from 6 before a schedule stop's boundary to 3 after it. Either the
  // stop waits for the whole subframe and its last estimate, or no word of
  // the subframe is accepted before the stop acts. A stop that acts over
  // accepted words cuts the row and holds the FFT link until the next
  // scheduled start. +test=boundary runs the leads after its own case, and
  // +test=rowstart runs them alone.

  localparam int ROWSTART_FIRST_LEAD = 6;
  localparam int ROWSTART_LAST_LEAD = -3;

  function automatic string offset_text(input longint offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  // With fresh low, the leads follow another test on the same case, with
  // the estimator stopped and nothing pending.
  task automatic run_rowstart(input bit fresh);
    logic [31:0] status;
    longint boundary;
    longint limit;
    longint first_word;
    longint base;
    longint taken;
    longint span;
    int lead;
    int misses;
    int waited;
    int refused;

    watchdog_cycles = core_cycle + 12 * longint'(SUBFRAME_CYCLES);
    est_expect_stopped = 1'b0;
    if (fresh) begin
      load_estimator_case("workload");
      reset_and_identify();
      configure_estimator();
    end

    // the case's second subframe, which has only the six RS rows, offered
    // back to back
    first_word = longint'(subframe_first_row[1]) * ROW_WORDS;
    limit = longint'(subframe_first_row[2] - subframe_first_row[1]) * ROW_WORDS;
    if (subframe_count < 2 || limit != 6 * ROW_WORDS)
      fail($sformatf("the case's second subframe has %0d words, expected the six RS rows", limit));
    for (int r = subframe_first_row[1]; r < subframe_first_row[2]; r++)
      row_times[r] = row_times[0];
    est_ready_want = 1'b1;

    // No subframe is scheduled, so that each subframe begins with a
    // schedule stop. The estimator is started by register after the timer
    // restart and after each lead, and runs until the next boundary.
    write_register(ADDR_SCHEDULE, 32'h000);
    write_register(ADDR_CTRL, CTRL_RESET | CTRL_SCHED_EN);
    write_register(ADDR_SUBFRAME, 32'h0);
    boundary = write_edge + 1;
    note($sformatf("SCHEDULE 0x000, subframe 0 restarted at edge %0d", boundary));
    command_only(CMD_EST_START);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 200, "estimator after the register start");

    misses = 0;
    waited = 0;
    refused = 0;
    for (lead = ROWSTART_FIRST_LEAD; lead >= ROWSTART_LAST_LEAD; lead--) begin
      boundary = boundary + longint'(SUBFRAME_CYCLES);
      if (boundary - longint'(lead) - core_cycle < 100)
        fail($sformatf("lead %0d: the earlier lead's subframe left %0d cycles before this boundary", lead,
                       boundary - core_cycle));

      // offer the rows so that the first word is accepted at boundary - lead
      base = fft_taken;
      estimate_index = SUBFRAME_ESTIMATES;
      estimate_check_from = SUBFRAME_ESTIMATES;
      fft_word = first_word;
      fft_word_limit = first_word + limit;
      fft_first_taken_edge = -1;
      fft_last_taken_edge = -1;
      fft_timed = 1'b1;
      fft_time_base = boundary - longint'(lead);
      fft_enabled = 1'b1;

      // STATUS once the stop has acted, or while it waits
      while (core_cycle < boundary + 60)
        wait_cycles(1);
      read_register(ADDR_STATUS, status);
      taken = fft_taken - base;

      if ((status & STATUS_EST_RUNNING) != 0) begin
        // the stop waits: rows at one word a cycle, all estimates, then the stop acts
        waited++;
        if ((status & STATUS_OUTPUT_PENDING) == 0)
          fail($sformatf("lead %0d: STATUS 0x%08h 60 cycles after the boundary, expected output pending while the stop waits",
                         lead, status));
        while (estimate_index < 2 * SUBFRAME_ESTIMATES && core_cycle < boundary + BOUNDARY_LAST_LIMIT)
          wait_cycles(1);
        taken = fft_taken - base;
        span = fft_last_taken_edge - fft_first_taken_edge + 1;
        if (taken != limit || estimate_index != 2 * SUBFRAME_ESTIMATES)
          fail($sformatf("lead %0d: %0d of %0d words and %0d estimates by %0d cycles after the boundary", lead, taken,
                         limit, estimate_index - SUBFRAME_ESTIMATES, BOUNDARY_LAST_LIMIT));
        if (fft_first_taken_edge != boundary - longint'(lead))
          fail($sformatf("lead %0d: first FFT word accepted at edge %0d, expected %0d", lead, fft_first_taken_edge,
                         boundary - longint'(lead)));
        if (span > limit + 2)
          fail($sformatf("lead %0d: %0d FFT words accepted over %0d edges, expected one word a cycle", lead, limit, span));
        wait_status(STATUS_EST_RUNNING, 32'h0, 100, "estimator after the last estimate under a schedule stop");
        read_register(ADDR_STATUS, status);
        if ((status & STATUS_OUTPUT_PENDING) != 0)
          fail($sformatf("lead %0d: STATUS 0x%08h after the stop, expected no output pending", lead, status));
        note($sformatf("lead %0d: waited, words accepted from edge B%s over %0d edges, last estimate at B+%0d",
                       lead, offset_text(fft_first_taken_edge - boundary), span, last_transfer_edge - boundary));
      end else if (taken == 0) begin
        // no word accepted: the stop acted and the rows wait
        refused++;
        if ((status & STATUS_OUTPUT_PENDING) != 0)
          fail($sformatf("lead %0d: STATUS 0x%08h with no word accepted, expected nothing pending", lead, status));
        note($sformatf("lead %0d: refused, no word accepted before the stop acted", lead));
      end else begin
        // words accepted and the row cut by the stop
        misses++;
        note($sformatf("lead %0d: MISS, %0d of %0d words accepted from edge B%s to B%s, then the stop acted with the row cut (STATUS 0x%08h)",
                       lead, taken, limit, offset_text(fft_first_taken_edge - boundary),
                       offset_text(fft_last_taken_edge - boundary), status));
      end

      // start by register: the rows left go on, and the estimator runs to the next boundary
      command_only(CMD_EST_START);
      while (estimate_index < 2 * SUBFRAME_ESTIMATES && core_cycle < boundary + BOUNDARY_LAST_LIMIT)
        wait_cycles(1);
      if (estimate_index != 2 * SUBFRAME_ESTIMATES || fft_taken - base != limit)
        fail($sformatf("lead %0d: %0d words and %0d estimates by %0d cycles after the boundary", lead,
                       fft_taken - base, estimate_index - SUBFRAME_ESTIMATES, BOUNDARY_LAST_LIMIT));
      fft_enabled = 1'b0;
      fft_timed = 1'b0;
    end
    note($sformatf("%0d leads waited, %0d refused, %0d cut", waited, refused, misses));
    if (misses != 0)
      fail($sformatf("%0d of %0d leads cut a row: the schedule stop acted over accepted words", misses,
                     ROWSTART_FIRST_LEAD - ROWSTART_LAST_LEAD + 1));
    pass();
  endtask

  //------------------------------------------------------------------
  // search: a new window start at the last decoding step of an SSS job

  localparam int ABANDON_WINDOW = 128;
  localparam int ABANDON_GROUPS = 400;
  localparam int ABANDON_QUIET_CYCLES = 400;

  // The SSS done interrupt rises on the first cfg edge after the result, 43
  // or 44 core edges after the last decoding step. The search clock stops two
  // edges after a stop request and the new window reaches the detector on the
  // second search edge after the start, so the job must be frozen on step 126
  // of round 30, which a request 4 edges before the last step does. Requests
  // are handed over on the edge after a cfg edge, so only the lead of 47 is
  // possible, and it hits when the last step came 43 edges before the
  // interrupt. The second of the two streams covers the other case.
  localparam int ABANDON_STOP_LEAD = 47;

  longint replay_base = 0;
  longint irq_rise_edge = -1;

  // first core edge with axi_irq high since the last replay reset
  always @(negedge core_clk)
    if (irq_rise_edge < 0 && axi_irq === 1'b1 && core_rst_n)
      irq_rise_edge = core_cycle;

  // Reset the block and restart smp_clk at a fixed core edge, so that every
  // replay of a stream runs exactly alike, then stream decimated samples
  // first_group onwards with a 128-sample window.
  task automatic replay_stream(input int first_group);
    // hold every reset with smp_clk stopped
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_stream = 1'b0;
    smp_clock_on = 1'b0;
    wait_cycles(16);

    // restart smp_clk at a drive point and release the resets 24 cycles later
    cfg_drive_point();
    smp_clock_on = 1'b1;
    replay_base = core_cycle;
    wait_cycles(24);
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    irq_rise_edge = -1;

    // search and capture with the FIFO wake off, SSS done the only interrupt
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 100, "core after the replay reset");
    write_register(ADDR_WINDOW, 32'(ABANDON_WINDOW));
    write_register(ADDR_CTRL, search_ctrl(32'h0));
    write_register(ADDR_IRQ_ENABLE, EVENT_SSS_DONE);
    command_only(CMD_SEARCH_START | CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING, STATUS_SAMPLE_RUNNING | STATUS_SEARCH_RUNNING,
                200, "search and sample domains after the replay start");
    smp_next = longint'(first_group) * GROUP_SAMPLES;
    smp_limit = smp_next + longint'(ABANDON_GROUPS) * GROUP_SAMPLES;
    smp_wrap = 1'b0;
    smp_stream = 1'b1;
  endtask

  // run the stream to its SSS done interrupt and return that edge
  task automatic abandon_calibrate(input int first_group, output longint irq_edge);
    logic [31:0] result;
    logic [31:0] index;
    replay_stream(first_group);
    while (irq_rise_edge < 0) begin
      wait_cycles(100);
      if (core_cycle - replay_base > 60000)
        fail($sformatf("stream from group %0d: no SSS done within 60000 cycles", first_group));
    end
    irq_edge = irq_rise_edge - replay_base;
    read_register(ADDR_SSS_RESULT, result);
    read_register(ADDR_SSS_INDEX, index);
    note($sformatf("stream from group %0d: SSS done at replay edge %0d, SSS_RESULT 0x%08h, SSS_INDEX %0d",
                   first_group, irq_edge, result, index));
  endtask

  // replay the stream, freeze its decode before the last step and start a new window
  task automatic abandon_at_last_step(input int first_group, input longint irq_edge);
    longint target;
    longint request_edge;
    logic [31:0] events;
    replay_stream(first_group);

    // hand the stop request over on the edge after a cfg edge
    target = irq_edge - ABANDON_STOP_LEAD;
    if (target % 2 != 1)
      fail($sformatf("stream from group %0d: SSS done at replay edge %0d, not on a cfg edge", first_group, irq_edge));
    while (core_cycle < replay_base + target - 12)
      wait_cycles(1);
    lock_write();
    while (core_cycle < replay_base + target - 7)
      @(negedge core_clk);
    axi_write_raw(ADDR_CMD, CMD_SEARCH_STOP, 4'hF, 1'b0);
    unlock_write();
    request_edge = write_edge + 1 - replay_base;
    if (request_edge != target)
      fail($sformatf("stream from group %0d: search stop handed over at replay edge %0d, meant for %0d",
                     first_group, request_edge, target));
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 100, "search after the stop before the last decoding step");
    if (irq_rise_edge >= 0)
      fail($sformatf("stream from group %0d: SSS done at replay edge %0d, before the new window start",
                     first_group, irq_rise_edge - replay_base));

    // FIFO writes were off while stopped, so this start opens a new window
    command_only(CMD_SEARCH_START);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 100, "search after the new window start");
    wait_cycles(ABANDON_QUIET_CYCLES);
    if (irq_rise_edge >= 0)
      fail($sformatf("stream from group %0d: SSS done at replay edge %0d for a job abandoned by a new window start",
                     first_group, irq_rise_edge - replay_base));
    read_register(ADDR_EVENTS, events);
    if (events & EVENT_SSS_DONE)
      fail($sformatf("stream from group %0d: EVENTS 0x%08h after a job abandoned by a new window start",
                     first_group, events));
    check_register(ADDR_SSS_RESULT, 32'h0, "SSS_RESULT after the abandoned job");
    check_register(ADDR_SSS_INDEX, 32'h0, "SSS_INDEX after the abandoned job");
    note($sformatf("stream from group %0d: stop at replay edge %0d, new window start, no SSS result",
                   first_group, request_edge));
  endtask

  // Two streams one group apart put the PSS peak at index 127 and 126 of the
  // first window, so their recordings end one decimated sample apart. Takes
  // are 33 or 65 cycles apart, so their last decoding steps fall on core edges
  // of opposite parity, and one of them can be frozen on step 126.
  task automatic abandon_last_step();
    longint irq_edge;
    int first_group;
    monitor_paused = 1'b1;
    wait (!monitor_busy);
    search_mode = SEARCH_OFF;
    for (int v = 0; v < 2; v++) begin
      first_group = expected_best_index - 127 + v;
      abandon_calibrate(first_group, irq_edge);
      abandon_at_last_step(first_group, irq_edge);
    end
  endtask

  //------------------------------------------------------------------
  // DR1: static two-path channel

  task automatic run_dr1();
    watchdog_cycles = 40000 + 30000 * 4;
    load_estimator_case("dr1");
    watchdog_cycles = 12000 + longint'(subframe_count) * 36000;
    reset_and_identify();
    configure_estimator();
    start_estimator(32'h0);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 100, "estimator after start");
    class_checks_on = 1'b1;
    est_ready_want = 1'b1;

    // Hold the last pilot of the case (subcarrier 1198 of symbol 10, antenna 1)
    // back for a while, because output starts only once that row is stored.
    start_fft_back_to_back(fft_word_count - 2);
    wait (fft_taken == fft_word_count - 2);
    repeat (3000) begin
      @(negedge core_clk);
      if (est_valid !== 1'b0)
        fail($sformatf("est_valid high at edge %0d with the last pilot of the case not yet sent", core_cycle));
    end
    fft_word_limit = fft_word_count;
    wait_estimates(expected_count, longint'(subframe_count) * 36000, "DR1");

    // exactly 24,000 estimates for each subframe, then the link stays quiet
    wait_cycles(2000);
    if (estimates_received != expected_count || est_valid !== 1'b0)
      fail($sformatf("%0d estimates and est_valid %b 2000 cycles after the last subframe, expected %0d and 0",
                     estimates_received, est_valid, expected_count));
    check_register(ADDR_EST_COUNT, 32'(subframe_count), "EST_COUNT");
    pass();
  endtask

  //------------------------------------------------------------------
  // registers

  logic [31:0] coefficient_shadow [COEFFICIENT_LINES];

  task automatic check_reset_values();
    logic [31:0] data;
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CTRL, CTRL_RESET, "CTRL");
    check_register(ADDR_CMD, 32'h0, "CMD");
    wait_status(32'hFFFF_FFFF, STATUS_CORE_READY | STATUS_CLOCK_VALID, 40, "STATUS after reset");
    check_register(ADDR_EVENTS, 32'h0, "EVENTS");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    check_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW");
    check_register(ADDR_MBSFN_ID, 32'h0, "MBSFN_ID");
    check_register(ADDR_SCHEDULE, 32'h0, "SCHEDULE");
    read_register(ADDR_SUBFRAME, data);
    if (data[31:17] != 0 || data[16:0] >= SUBFRAME_CYCLES)
      fail($sformatf("SUBFRAME reads 0x%08h after reset", data));
    check_register(ADDR_REFUSED, 32'h0, "REFUSED");
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
    check_register(ADDR_FIFO_MAX, 32'h0, "FIFO_MAX");
    for (int u = 0; u < root_count; u++) begin
      check_register(ADDR_PSS_METRIC + 12'(8 * u), 32'h0, $sformatf("PSS_METRIC[%0d]", u));
      check_register(ADDR_PSS_INDEX + 12'(8 * u), 32'h0, $sformatf("PSS_INDEX[%0d]", u));
    end
    check_register(ADDR_PSS_BEST, 32'h0, "PSS_BEST");
    check_register(ADDR_SSS_RESULT, 32'h0, "SSS_RESULT");
    check_register(ADDR_SSS_INDEX, 32'h0, "SSS_INDEX");
    check_register(ADDR_EST_COUNT, 32'h0, "EST_COUNT");
    for (int c = 0; c < class_count; c++)
      for (int j = 0; j < tap_count; j++)
        check_register(ADDR_COEF + 12'(32 * c + 4 * j), j == 0 ? 32'd1024 : 32'd0, $sformatf("COEF[%0d][%0d]", c, j));
    if (axi_irq !== 1'b0 || fft_ready !== 1'b0 || est_valid !== 1'b0 || scan_out !== 16'h0)
      fail($sformatf("after reset: axi_irq %b fft_ready %b est_valid %b scan_out 0x%04h",
                     axi_irq, fft_ready, est_valid, scan_out));
    note("reset values match");
  endtask

  task automatic check_strobes();
    // CTRL
    write_register_strobe(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
    check_register(ADDR_CTRL, 32'h0000_00F7, "CTRL after a byte 0 write of ones");
    write_register_strobe(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    check_register(ADDR_CTRL, 32'h0000_00F7, "CTRL after a write without byte 0");
    write_register_strobe(ADDR_CTRL, 32'h0000_0035, 4'b0001);
    check_register(ADDR_CTRL, 32'h0000_0035, "CTRL");
    write_register(ADDR_CTRL, CTRL_RESET);

    // WINDOW across two bytes
    write_register_strobe(ADDR_WINDOW, 32'h1234_5678, 4'b0011);
    check_register(ADDR_WINDOW, 32'h0000_1678, "WINDOW");
    write_register_strobe(ADDR_WINDOW, 32'hFFFF_ABFF, 4'b0010);
    check_register(ADDR_WINDOW, 32'h0000_2B78, "WINDOW after a byte 1 write");
    write_register_strobe(ADDR_WINDOW, 32'h0000_0000, 4'b1100);
    check_register(ADDR_WINDOW, 32'h0000_2B78, "WINDOW after an upper byte write");

    // MBSFN_ID, SCHEDULE and IRQ_ENABLE
    write_register_strobe(ADDR_MBSFN_ID, 32'hA5A5_A5A5, 4'b1110);
    check_register(ADDR_MBSFN_ID, 32'h0, "MBSFN_ID after a write without byte 0");
    write_register_strobe(ADDR_MBSFN_ID, 32'hA5A5_A5A5, 4'b0001);
    check_register(ADDR_MBSFN_ID, 32'h0000_00A5, "MBSFN_ID");
    write_register_strobe(ADDR_SCHEDULE, 32'hFFFF_FFFF, 4'b0010);
    check_register(ADDR_SCHEDULE, 32'h0000_0300, "SCHEDULE after a byte 1 write");
    write_register_strobe(ADDR_SCHEDULE, 32'hFFFF_FFFF, 4'b0001);
    check_register(ADDR_SCHEDULE, 32'h0000_03FF, "SCHEDULE");
    write_register_strobe(ADDR_SCHEDULE, 32'h0000_0000, 4'b0010);
    check_register(ADDR_SCHEDULE, 32'h0000_00FF, "SCHEDULE after clearing byte 1");
    write_register(ADDR_SCHEDULE, 32'h0);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // every coefficient, stored for j up to (FREQ_TAPS - 1) / 2
    for (int line = 0; line < coefficient_count; line++) begin
      coefficient_shadow[line] = (line % 8 <= (FREQ_TAPS - 1) / 2) ? 32'((line * 32'h235 + 32'h6B) & 32'hFFF) : 32'h0;
      write_register(ADDR_COEF + 12'(4 * line), 32'hABCD_E000 | 32'((line * 32'h235 + 32'h6B) & 32'hFFF));
    end
    for (int line = 0; line < coefficient_count; line++)
      check_register(ADDR_COEF + 12'(4 * line), coefficient_shadow[line], $sformatf("COEF line %0d", line));
    write_register_strobe(ADDR_COEF + 12'(4 * 17), 32'h0000_0F00, 4'b0010);
    coefficient_shadow[17] = (coefficient_shadow[17] & 32'h0FF) | 32'hF00;
    check_register(ADDR_COEF + 12'(4 * 17), coefficient_shadow[17], "COEF[2][1] after a byte 1 write");

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_REFUSED, 32'hFFFF_FFFF);
    write_register(ADDR_OVERFLOW, 32'hFFFF_FFFF);
    write_register(ADDR_PSS_BEST, 32'hFFFF_FFFF);
    write_register(ADDR_SSS_RESULT, 32'hFFFF_FFFF);
    write_register(ADDR_EST_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_CMD, 32'h0);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_REFUSED, 32'h0, "REFUSED after a write");
    check_register(ADDR_OVERFLOW, 32'h0, "OVERFLOW after a write");
    check_register(ADDR_PSS_BEST, 32'h0, "PSS_BEST after a write");
    check_register(ADDR_SSS_RESULT, 32'h0, "SSS_RESULT after a write");
    check_register(ADDR_EST_COUNT, 32'h0, "EST_COUNT after a write");
    check_register(ADDR_CMD, 32'h0, "CMD");
    wait_status(STATUS_ALL_RUNNING, 32'h0, 40, "STATUS after writes");
    note("write strobes and read-only registers match");
  endtask

  task automatic check_read_write_registers(input string when);
    check_register(ADDR_CTRL, CTRL_RESET, {"CTRL ", when});
    check_register(ADDR_WINDOW, 32'h0000_2B78, {"WINDOW ", when});
    check_register(ADDR_MBSFN_ID, 32'h0000_00A5, {"MBSFN_ID ", when});
    check_register(ADDR_SCHEDULE, 32'h0, {"SCHEDULE ", when});
    check_register(ADDR_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
    check_register(ADDR_EVENTS, 32'h0, {"EVENTS ", when});
    for (int line = 0; line < coefficient_count; line++)
      check_register(ADDR_COEF + 12'(4 * line), coefficient_shadow[line], $sformatf("COEF line %0d %s", line, when));
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [16];
    addresses = '{12'h034, 12'h038, 12'h03C, 12'h068, 12'h06C, 12'h080, 12'h0FC, 12'h200,
                  12'h204, 12'h21C, 12'h400, 12'h404, 12'h41C, 12'h800, 12'h804, 12'hFFC};
    for (int i = 0; i < unmapped_count; i++) begin
      write_register(addresses[i], 32'hFFFF_FFFF);
      check_register(addresses[i], 32'h0, $sformatf("unmapped address 0x%03h", addresses[i]));
    end
    check_read_write_registers("after writes to unmapped addresses");
    wait_status(STATUS_ALL_RUNNING, 32'h0, 40, "STATUS after writes to unmapped addresses");
    note("unmapped addresses read 0 and change nothing");
  endtask

  // SUBFRAME write whose handshake falls on a cfg edge of the given phase
  task automatic load_subframe_at_phase(input logic [31:0] data, input int phase);
    for (int attempt = 0; attempt < alignment_attempts; attempt++) begin
      write_register(ADDR_SUBFRAME, data);
      if (cfg_phase_of(write_edge) == phase)
        return;
      cfg_drive_point();
    end
    fail($sformatf("SUBFRAME write not accepted at a cfg edge of phase %0d", phase));
  endtask

  // The load acts once, at the first core edge after the write handshake, so
  // a read accepted at edge R returns R - 1 - (write edge + 1).
  task automatic check_subframe_load(input int phase);
    logic [31:0] data;
    longint expected;
    int subframe;
    subframe = random_range(0, 9);
    load_subframe_at_phase(32'(subframe) << 28, phase);
    repeat (random_range(0, 3)) cfg_drive_point();
    read_register(ADDR_SUBFRAME, data);
    expected = read_edge - write_edge - 2;
    if (data[31:28] != 4'(subframe) || data[27:17] != 0 || longint'(data[16:0]) != expected)
      fail($sformatf("SUBFRAME reads 0x%08h at edge %0d after a load of subframe %0d at cfg phase %0d (handshake edge %0d), expected cycle %0d",
                     data, read_edge, subframe, phase, write_edge, expected));
    subframe_load_checks[phase]++;
  endtask

  task automatic check_subframe_timer();
    logic [31:0] first;
    logic [31:0] second;
    longint first_edge;

    // loads at both cfg phases, each taken exactly once
    for (int round = 0; round < 6; round++)
      check_subframe_load(round % 2);

    // the timer counts core cycles
    write_register(ADDR_SUBFRAME, 32'h7123_4567);
    read_register(ADDR_SUBFRAME, first);
    first_edge = read_edge;
    if (first[31:28] != 4'd7 || first[27:17] != 0 || longint'(first[16:0]) != read_edge - write_edge - 2)
      fail($sformatf("SUBFRAME reads 0x%08h after writing subframe 7", first));
    wait_cycles(random_range(100, 300));
    read_register(ADDR_SUBFRAME, second);
    if (second[31:28] != 4'd7 || longint'(second[16:0]) - longint'(first[16:0]) != read_edge - first_edge)
      fail($sformatf("SUBFRAME reads 0x%08h then 0x%08h, %0d core cycles apart", first, second, read_edge - first_edge));

    // only byte 3 loads the subframe
    write_register_strobe(ADDR_SUBFRAME, 32'h3000_0000, 4'b0111);
    read_register(ADDR_SUBFRAME, first);
    if (first[31:28] != 4'd7)
      fail($sformatf("SUBFRAME reads 0x%08h after a write without byte 3", first));
    write_register_strobe(ADDR_SUBFRAME, 32'h2000_0000, 4'b1000);
    read_register(ADDR_SUBFRAME, first);
    if (first[31:28] != 4'd2 || longint'(first[16:0]) != read_edge - write_edge - 2)
      fail($sformatf("SUBFRAME reads 0x%08h after writing subframe 2", first));
    note($sformatf("subframe loads act once at both cfg phases (%0d and %0d loads), timer counts core cycles",
                   subframe_load_checks[0], subframe_load_checks[1]));
  endtask

  // read and write of one register accepted at one cfg edge
  task automatic read_during_write(input logic [11:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input logic [31:0] stored);
    logic [31:0] data;
    longint write_accept;
    longint read_accept;
    int read_delay;
    int write_delay;
    int attempt;
    bit address_done;
    bit data_done;
    bit read_done;

    read_delay = 0;
    write_delay = 0;
    for (attempt = 0; attempt < alignment_attempts; attempt++) begin
      lock_write();
      lock_read();
      cfg_drive_point();
      address_done = 1'b0;
      data_done = 1'b0;
      read_done = 1'b0;
      write_accept = -1;
      read_accept = -1;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      for (int cycle = 0; !(address_done && data_done && read_done); cycle++) begin
        if (cycle == write_delay && !data_done) begin
          axi_awaddr = address;
          axi_awvalid = 1'b1;
          axi_wdata = new_value;
          axi_wstrb = 4'hF;
          axi_wvalid = 1'b1;
        end
        if (cycle == read_delay && !read_done) begin
          axi_araddr = address;
          axi_arvalid = 1'b1;
        end
        cfg_check_point();
        if (axi_awvalid && axi_awready)
          address_done = 1'b1;
        if (axi_wvalid && axi_wready) begin
          data_done = 1'b1;
          write_accept = core_cycle + 1;
        end
        if (axi_arvalid && axi_arready) begin
          read_done = 1'b1;
          read_accept = core_cycle + 1;
        end
        cfg_drive_point();
        if (address_done)
          axi_awvalid = 1'b0;
        if (data_done)
          axi_wvalid = 1'b0;
        if (read_done)
          axi_arvalid = 1'b0;
        if (cycle > 40)
          fail("read and write of one register not accepted");
      end
      write_response(address);
      read_response(address, data);
      unlock_read();
      unlock_write();
      if (write_accept == read_accept)
        break;

      // restore, then offset the earlier request
      write_register(address, old_value);
      if (read_accept < write_accept)
        read_delay += int'((write_accept - read_accept) / 2);
      else
        write_delay += int'((read_accept - write_accept) / 2);
    end
    if (write_accept != read_accept)
      fail($sformatf("could not accept a read and a write of 0x%03h at one edge", address));
    if (data != old_value)
      fail($sformatf("read of 0x%03h accepted with a write returns 0x%08h, expected the old value 0x%08h",
                     address, data, old_value));
    check_register(address, stored, "register written in the same cycle as a read");
  endtask

  // response channels hold until ready, and a second request waits
  task automatic check_response_hold();
    logic [31:0] data;
    int cycles;

    response_delay = 4;
    write_register(ADDR_MBSFN_ID, 32'h0000_005A);
    read_register(ADDR_MBSFN_ID, data);
    response_delay = 0;
    if (data != 32'h5A)
      fail($sformatf("MBSFN_ID reads 0x%08h with a delayed rready", data));

    // no new write while bvalid is high
    lock_write();
    cfg_drive_point();
    axi_awaddr = ADDR_MBSFN_ID;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h11;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    cycles = 0;
    forever begin
      cfg_check_point();
      if (axi_awready && axi_wready)
        break;
      cycles++;
      if (cycles > 40)
        fail("first of two writes not accepted");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (2) cfg_drive_point();
    if (!axi_bvalid)
      fail("bvalid low before bready");
    axi_awaddr = ADDR_MBSFN_ID;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h22;
    axi_wvalid = 1'b1;
    repeat (4) begin
      cfg_check_point();
      if (axi_awready || axi_wready)
        fail("second write accepted while bvalid is high");
      cfg_drive_point();
    end
    axi_bready = 1'b1;
    cfg_check_point();
    if (!axi_bvalid || axi_awready || axi_wready)
      fail("second write accepted at the edge of the first write response");
    cfg_drive_point();
    axi_bready = 1'b0;
    cycles = 0;
    forever begin
      cfg_check_point();
      if (axi_awready && axi_wready)
        break;
      cycles++;
      if (cycles > 40)
        fail("second write not accepted after the first response");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    write_response(ADDR_MBSFN_ID);
    unlock_write();
    check_register(ADDR_MBSFN_ID, 32'h22, "MBSFN_ID after two writes");

    // no new read while rvalid is high
    lock_read();
    cfg_drive_point();
    axi_araddr = ADDR_MBSFN_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    cycles = 0;
    forever begin
      cfg_check_point();
      if (axi_arready)
        break;
      cycles++;
      if (cycles > 40)
        fail("first of two reads not accepted");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_araddr = ADDR_ID;
    cycles = 0;
    forever begin
      cfg_check_point();
      if (axi_arready)
        fail("second read accepted before the first response");
      if (axi_rvalid)
        break;
      cycles++;
      if (cycles > 40)
        fail("no response to the first of two reads");
      cfg_drive_point();
    end
    cfg_drive_point();
    repeat (4) begin
      cfg_check_point();
      if (axi_arready)
        fail("second read accepted while rvalid is high");
      if (!axi_rvalid || axi_rdata != 32'h22)
        fail("rvalid or rdata changed before rready");
      cfg_drive_point();
    end
    axi_rready = 1'b1;
    cfg_check_point();
    cfg_drive_point();
    axi_rready = 1'b0;
    cycles = 0;
    forever begin
      cfg_check_point();
      if (axi_arready)
        break;
      cycles++;
      if (cycles > 40)
        fail("second read not accepted after the first response");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_arvalid = 1'b0;
    read_response(ADDR_ID, data);
    unlock_read();
    if (data != ID_VALUE)
      fail($sformatf("second read returns 0x%08h, expected ID", data));
    write_register(ADDR_MBSFN_ID, 32'h0000_00A5);
    note("responses hold until ready, second requests wait");
  endtask

  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;

  always @(negedge core_clk)
    if (irq_watch && axi_irq === 1'b1)
      irq_seen = 1'b1;

  // W1C of the refused event at every offset from a refused sample
  task automatic check_w1c_against_event();
    logic [31:0] events;
    logic [31:0] refused;
    longint refused_count;
    int cleared_before;
    int set_after;

    refused_count = 0;
    cleared_before = 0;
    set_after = 0;
    write_register(ADDR_IRQ_ENABLE, EVENT_SAMPLE_REFUSED);
    for (int offset = 0; offset < event_offsets; offset++) begin
      // start clean
      write_register(ADDR_EVENTS, EVENT_ALL);
      check_register(ADDR_EVENTS, 32'h0, "EVENTS before the refused sample");

      // one refused sample, then W1C after offset cfg cycles
      @(negedge smp_clk);
      smp_dummy_left = 1;
      refused_count++;
      irq_seen = 1'b0;
      irq_watch = 1'b1;
      repeat (offset) cfg_drive_point();
      write_register(ADDR_EVENTS, EVENT_SAMPLE_REFUSED);

      // the event was set, whether the write came before, with or after it
      repeat (16) cfg_check_point();
      irq_watch = 1'b0;
      read_register(ADDR_EVENTS, events);
      if (!irq_seen && !events[4])
        fail($sformatf("refused sample event lost when W1C came %0d cfg cycles after the sample", offset));
      if (events[4])
        set_after++;
      else
        cleared_before++;
      if (events[4] != axi_irq)
        fail($sformatf("axi_irq %b with EVENTS 0x%08h and IRQ_ENABLE 0x10", axi_irq, events));
      check_register(ADDR_REFUSED, 32'(refused_count), "REFUSED");
    end
    if (cleared_before == 0 || set_after == 0)
      fail($sformatf("W1C offsets did not bracket the event: %0d cleared, %0d kept", cleared_before, set_after));

    // irq follows IRQ_ENABLE
    offer_dummy_samples(1);
    refused_count++;
    write_register(ADDR_IRQ_ENABLE, EVENT_WINDOW_DONE | EVENT_SSS_DONE | EVENT_SUBFRAME_DONE | EVENT_FIFO_OVERFLOW);
    wait_register(ADDR_EVENTS, EVENT_SAMPLE_REFUSED, EVENT_SAMPLE_REFUSED, 100, "EVENTS");
    cfg_check_point();
    if (axi_irq !== 1'b0)
      fail("axi_irq high for an event that is not enabled");
    write_register(ADDR_IRQ_ENABLE, EVENT_SAMPLE_REFUSED);
    cfg_check_point();
    cfg_check_point();
    if (axi_irq !== 1'b1)
      fail("axi_irq low with an enabled event pending");
    write_register(ADDR_EVENTS, EVENT_ALL);
    cfg_check_point();
    cfg_check_point();
    if (axi_irq !== 1'b0)
      fail("axi_irq high after the event was cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    total_refused = refused_count;
    note($sformatf("W1C against a refused sample: %0d offsets kept the event, %0d cleared it", set_after, cleared_before));
  endtask

  // start and stop of one domain in one write
  task automatic check_start_and_stop_together();
    logic [31:0] status;
    // sample domain, then search
    command_only(CMD_SMP_START | CMD_SMP_STOP);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 200, "sample domain after start and stop in one write");
    command_only(CMD_SEARCH_START | CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search domain after start and stop in one write");

    // estimator, with its restart latency
    start_estimator(CMD_EST_STOP);
    wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 200, "estimator after start and stop in one write");
    wait_cycles(4);
    if (fft_ready !== 1'b1 || est_valid !== 1'b0)
      fail($sformatf("running estimator with no traffic: fft_ready %b est_valid %b", fft_ready, est_valid));

    // stops one at a time
    command_only(CMD_EST_STOP);
    wait_status(STATUS_EST_RUNNING, 32'h0, 200, "estimator after est_stop");
    est_expect_stopped = 1'b1;
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 200, "search after search_stop");
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_SAMPLE_RUNNING))
      fail("sample domain stopped by another domain's stop");
    note($sformatf("start and stop in one write leave each domain running (estimator ready after %0d cycles)", restart_worst));
  endtask

  // every command at both cfg phases, each acting once
  task automatic check_command_phases();
    int latency [2];
    for (int round = 0; round < 4; round++) begin
      est_expect_stopped = 1'b0;
      command_at_phase(CMD_EST_START, round % 2, 1'b1);
      wait (restart_request_edge < 0);
      latency[round % 2] = restart_last;
      wait_status(STATUS_EST_RUNNING, STATUS_EST_RUNNING, 40, "estimator after est_start");
      command_at_phase(CMD_EST_STOP, (round + 1) % 2, 1'b0);
      wait_status(STATUS_EST_RUNNING, 32'h0, 40, "estimator after est_stop");
      est_expect_stopped = 1'b1;
      command_at_phase(CMD_SEARCH_START, round % 2, 1'b0);
      wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 40, "search after search_start");
      command_at_phase(CMD_SEARCH_STOP, (round + 1) % 2, 1'b0);
      wait_status(STATUS_SEARCH_RUNNING, 32'h0, 100, "search after search_stop");
      command_at_phase(CMD_SMP_STOP, round % 2, 1'b0);
      wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 100, "sample domain after smp_stop");
      command_at_phase(CMD_SMP_START, (round + 1) % 2, 1'b0);
      wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 100, "sample domain after smp_start");
    end
    note($sformatf("commands at both cfg phases: estimator ready %0d and %0d cycles after est_start", latency[0], latency[1]));
  endtask

  // a pending sample stop is cancelled by a start and stop in one write
  task automatic check_pending_sample_stop();
    // five samples into a group, then stop: the stop waits for the group
    offer_dummy_samples(5);
    command_only(CMD_SMP_STOP);
    wait_cycles(40);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 10, "sample domain with a stop waiting for the group end");
    command_only(CMD_SMP_START | CMD_SMP_STOP);
    offer_dummy_samples(11 + GROUP_SAMPLES);
    total_overflow += 2;
    wait_cycles(40);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 10, "sample domain after the cancelled stop");
    check_register(ADDR_REFUSED, 32'(total_refused), "REFUSED while running");

    // a stop in mid-group takes effect at the group end
    offer_dummy_samples(7);
    command_only(CMD_SMP_STOP);
    wait_cycles(40);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 10, "sample domain in mid-group after smp_stop");
    offer_dummy_samples(9);
    total_overflow += 1;
    wait_status(STATUS_SAMPLE_RUNNING, 32'h0, 200, "sample domain at the group end");
    offer_dummy_samples(3);
    total_refused += 3;
    wait_register(ADDR_REFUSED, 32'hFFFF, 32'(total_refused), 200, "REFUSED after the stop");
    wait_register(ADDR_OVERFLOW, 32'hFFFF, 32'(total_overflow), 200, "OVERFLOW with the search stopped");
    note("a sample stop waits for the group end and a start in the same write cancels it");
  endtask

  // FIFO wake, FIFO_MAX and OVERFLOW
  task automatic check_fifo_wake();
    logic [31:0] data;
    command_only(CMD_SMP_START);
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 200, "sample domain after smp_start");
    write_register(ADDR_CTRL, CTRL_FIFO_WAKE_EN | (32'd3 << 4));

    // two words wait, the third wakes the search
    offer_dummy_samples(2 * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'd2 << 16, 200, "FIFO level after two groups");
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 10, "search below the wake level");
    offer_dummy_samples(GROUP_SAMPLES);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search after the FIFO wake");
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO drained by the search");
    read_register(ADDR_FIFO_MAX, data);
    if (data != 3)
      fail($sformatf("FIFO_MAX reads %0d after a fill of 3", data));
    write_register(ADDR_FIFO_MAX, 32'h1234);
    check_register(ADDR_FIFO_MAX, 32'h0, "FIFO_MAX after a write");

    // wake_level 0 acts as 1
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 200, "search after search_stop");
    write_register(ADDR_CTRL, CTRL_FIFO_WAKE_EN);
    offer_dummy_samples(GROUP_SAMPLES);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search woken at wake_level 0");

    // Drain the FIFO before the stop, because a word left at the wake level
    // wakes the stopped search again.
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO drained after the wake at wake_level 0");

    // wake disabled: decimated samples counted in OVERFLOW
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 200, "search after search_stop");
    write_register(ADDR_CTRL, CTRL_RESET);
    write_register(ADDR_EVENTS, EVENT_ALL);
    offer_dummy_samples(3 * GROUP_SAMPLES);
    total_overflow += 3;
    wait_register(ADDR_OVERFLOW, 32'hFFFF, 32'(total_overflow), 200, "OVERFLOW with the wake disabled");
    wait_register(ADDR_EVENTS, EVENT_FIFO_OVERFLOW, EVENT_FIFO_OVERFLOW, 100, "EVENTS overflow bit");
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 10, "FIFO with writes disabled");
    note($sformatf("FIFO wake at the level, FIFO_MAX and OVERFLOW (%0d) match", total_overflow));
  endtask

  // smp_rst_n and core_rst_n empty the FIFO
  task automatic check_fifo_resets();
    logic [31:0] data;
    int edges;

    // fill five words with the search stopped
    write_register(ADDR_CTRL, CTRL_FIFO_WAKE_EN | (32'd15 << 4));
    offer_dummy_samples(5 * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'd5 << 16, 200, "FIFO level after five groups");

    // sample domain reset
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (6) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 100, "FIFO after smp_rst_n");
    check_register(ADDR_REFUSED, 32'h0, "REFUSED after smp_rst_n");
    wait_status(STATUS_SAMPLE_RUNNING, STATUS_SAMPLE_RUNNING, 200, "sample domain after smp_rst_n");
    repeat (8) @(posedge smp_clk);

    // the flush completes with the search stopped, so no word is dropped
    offer_dummy_samples(2 * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'd2 << 16, 200, "FIFO level after smp_rst_n with the search stopped");
    check_register(ADDR_OVERFLOW, 32'(total_overflow), "OVERFLOW after smp_rst_n with the search stopped");
    command_only(CMD_SEARCH_START);
    wait_status(STATUS_SEARCH_RUNNING, STATUS_SEARCH_RUNNING, 200, "search after search_start");
    wait_status(STATUS_FIFO_LEVEL, 32'h0, 400, "FIFO drained by the search");
    command_only(CMD_SEARCH_STOP);
    wait_status(STATUS_SEARCH_RUNNING, 32'h0, 200, "search after search_stop");

    // capture resumes into an empty FIFO
    offer_dummy_samples(4 * GROUP_SAMPLES);
    wait_status(STATUS_FIFO_LEVEL, 32'd4 << 16, 200, "FIFO level after four groups");
    check_register(ADDR_REFUSED, 32'h0, "REFUSED after the guard cycles");
    check_register(ADDR_OVERFLOW, 32'(total_overflow), "OVERFLOW after four groups");
    note("smp_rst_n empties the FIFO and clears REFUSED, capture resumes");

    // core reset
    lock_write();
    lock_read();
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (8) begin
      cfg_check_point();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("AXI ready high while core_rst_n is low");
    end
    cfg_drive_point();
    core_rst_n = 1'b1;
    axi_araddr = ADDR_OVERFLOW;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    edges = 0;
    forever begin
      cfg_check_point();
      edges++;
      if (axi_arready)
        break;
      if (edges > 6)
        fail("read from the core_rst_n release not accepted within 6 cfg cycles");
      cfg_drive_point();
    end
    cfg_drive_point();
    axi_arvalid = 1'b0;
    read_response(ADDR_OVERFLOW, data);
    unlock_read();
    unlock_write();
    if (data != 0)
      fail($sformatf("OVERFLOW reads %0d after core_rst_n", data));
    wait_status(STATUS_FIFO_LEVEL | STATUS_ALL_RUNNING | STATUS_CORE_READY, STATUS_CORE_READY, 400,
                "FIFO and domains after core_rst_n");
    check_register(ADDR_CTRL, CTRL_FIFO_WAKE_EN | (32'd15 << 4), "CTRL after core_rst_n");
    check_register(ADDR_COEF + 12'(4 * 17), coefficient_shadow[17], "COEF[2][1] after core_rst_n");
    note($sformatf("core_rst_n empties the FIFO and clears OVERFLOW, read accepted at cfg edge %0d", edges));
  endtask

  task automatic run_regs();
    watchdog_cycles = 60000;
    reset_and_identify();
    check_reset_values();
    check_strobes();
    check_unmapped();
    check_subframe_timer();
    read_during_write(ADDR_MBSFN_ID, 32'h0000_00A5, 32'h0000_013C, 32'h0000_003C);
    read_during_write(ADDR_MBSFN_ID, 32'h0000_003C, 32'h0000_00A5, 32'h0000_00A5);
    read_during_write(ADDR_COEF + 12'(4 * 43), coefficient_shadow[43], 32'h0000_0ABC, 32'h0000_0ABC);
    coefficient_shadow[43] = 32'h0000_0ABC;
    note("a read accepted with a write returns the old value");
    check_response_hold();
    check_w1c_against_event();
    check_start_and_stop_together();
    check_command_phases();
    check_pending_sample_stop();
    check_fifo_wake();
    check_fifo_resets();
    pass();
  endtask

  //------------------------------------------------------------------
  // main

  initial begin : main
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 12.698;
    core_half_ns = period_ns / 2.0;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("case=%s", search_case) == 0)
      search_case = "cell";
    // stops of each domain in the restart run, fewer than 100 only to see its count checks fail
    if ($value$plusargs("restarts=%d", restart_total) != 0 && restart_total < 1) begin
      clocks_on = 1'b1;
      fail($sformatf("+restarts=%0d, expected at least 1", restart_total));
    end

    // Bounds that a plusarg may tighten, never loosen, so that a check can
    // be seen to fail on a passing design.
    if ($value$plusargs("restart_phase_limit=%d", restart_phase_limit) != 0
        && restart_phase_limit > RESTART_PHASE_CYCLES) begin
      clocks_on = 1'b1;
      fail($sformatf("+restart_phase_limit=%0d is looser than %0d", restart_phase_limit, RESTART_PHASE_CYCLES));
    end
    if ($value$plusargs("rs2_stall_min=%d", rs2_stall_min) != 0 && rs2_stall_min < 1) begin
      clocks_on = 1'b1;
      fail($sformatf("+rs2_stall_min=%0d is looser than 1", rs2_stall_min));
    end
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": selected_test = 1;
      "search": selected_test = 2;
      "restart": selected_test = 3;
      "reset": selected_test = 4;
      "stall": selected_test = 5;
      "dr1": selected_test = 6;
      "regs": selected_test = 7;
      "boundary": selected_test = 8;
      "rowstart": selected_test = 9;
      default: begin
        clocks_on = 1'b1;
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
  end

  // one process for each test keeps the generated code in smaller pieces
  initial begin : workload_test
    wait (selected_test == 1);
    run_workload();
  end

  initial begin : search_test
    wait (selected_test == 2);
    run_search();
  end

  initial begin : restart_test
    wait (selected_test == 3);
    run_restart();
  end

  initial begin : reset_test
    wait (selected_test == 4);
    run_reset();
  end

  initial begin : stall_test
    wait (selected_test == 5);
    run_stall();
  end

  initial begin : dr1_test
    wait (selected_test == 6);
    run_dr1();
  end

  initial begin : regs_test
    wait (selected_test == 7);
    run_regs();
  end

  initial begin : boundary_test
    wait (selected_test == 8);
    run_boundary();
    run_rowstart(1'b0);
  end

  initial begin : rowstart_test
    wait (selected_test == 9);
    run_rowstart(1'b1);
  end

endmodule
