// Control and register file bench
`timescale 1ns / 1ps

module ctrl_tb;

  localparam realtime CORE_HALF   = 6.349;
  localparam realtime CORE_PERIOD = 12.698;
  localparam realtime SMP_HALF    = 16.276;
  localparam realtime SCAN_HALF   = 20.0;
  localparam int      SUBFRAME_CYCLES = 78750;

  // Register addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS      = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_WINDOW      = 12'h018;
  localparam logic [11:0] ADDR_MBSFN_ID    = 12'h01C;
  localparam logic [11:0] ADDR_SCHEDULE    = 12'h020;
  localparam logic [11:0] ADDR_SUBFRAME    = 12'h024;
  localparam logic [11:0] ADDR_REFUSED     = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW    = 12'h02C;
  localparam logic [11:0] ADDR_FIFO_MAX    = 12'h030;
  localparam logic [11:0] ADDR_PSS_METRIC0 = 12'h040;
  localparam logic [11:0] ADDR_PSS_BEST    = 12'h058;
  localparam logic [11:0] ADDR_SSS_RESULT  = 12'h05C;
  localparam logic [11:0] ADDR_SSS_INDEX   = 12'h060;
  localparam logic [11:0] ADDR_EST_COUNT   = 12'h064;
  localparam logic [11:0] ADDR_COEF        = 12'h100;

  // Command bits
  localparam logic [31:0] SMP_START    = 32'h01;
  localparam logic [31:0] SMP_STOP     = 32'h02;
  localparam logic [31:0] SEARCH_START = 32'h04;
  localparam logic [31:0] SEARCH_STOP  = 32'h08;
  localparam logic [31:0] EST_START    = 32'h10;
  localparam logic [31:0] EST_STOP     = 32'h20;

  // Count results
  int    passed;
  int    failed;
  int    section_failed;
  string section;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: %s at %0t ps", section, name, $time);
    end
  endtask

  task automatic begin_section(input string name);
    section        = name;
    section_failed = failed;
    $display("running %s", name);
  endtask

  task automatic end_section;
    $display("  %s: %0d failed, %0d passed so far", section, failed - section_failed, passed);
  endtask

  // Generate the clocks
  logic core_clk_port;
  logic cfg_clk_port;
  logic smp_clk_port;
  logic scan_clk;
  logic smp_clk_running;

  initial begin
    core_clk_port = 1'b0;
    cfg_clk_port  = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk_port = 1'b1;
      cfg_clk_port  = !cfg_clk_port;
      #(CORE_HALF);
      core_clk_port = 1'b0;
    end
  end

  initial begin
    smp_clk_port = 1'b0;
    #3.1;
    forever begin
      #(SMP_HALF);
      if (smp_clk_running || smp_clk_port) begin
        smp_clk_port = !smp_clk_port;
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF);
      scan_clk = !scan_clk;
    end
  end

  // Ports of the block
  logic core_rst_n;
  logic smp_rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic smp_clk_valid;
  logic smp_valid;

  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         axi_irq;

  // Clock tree
  logic core_clk;
  logic cfg_clk;
  logic smp_clk;
  logic smp_gated_clk;
  logic search_clk;
  logic est_clk;
  logic smp_enable;
  logic search_enable;
  logic est_enable;

  clock_mux core_clock_mux (
    .functional_clk (core_clk_port),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (core_clk)
  );

  clock_mux cfg_clock_mux (
    .functional_clk (cfg_clk_port),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (cfg_clk)
  );

  clock_mux smp_clock_mux (
    .functional_clk (smp_clk_port),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (smp_clk)
  );

  clock_gate smp_gate (
    .clk         (smp_clk),
    .enable      (smp_enable),
    .test_enable (scan_en),
    .gated_clk   (smp_gated_clk)
  );

  clock_gate search_gate (
    .clk         (core_clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate est_gate (
    .clk         (core_clk),
    .enable      (est_enable),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // Signals between control, register file and units
  logic         core_free_rst_n;
  logic         search_rst_n;
  logic         est_rst_n;
  logic         smp_free_rst_n;
  logic         smp_domain_rst_n;
  logic         cfg_domain_rst_n;
  logic         capture_run;
  logic         capture_accepting;
  logic         capture_stop_ack;
  logic         fifo_write_enable;
  logic         fifo_overflow_toggle;
  logic [4:0]   fifo_level;
  logic         fifo_flush_pending;
  logic         search_new_window;
  logic         search_stop_req;
  logic         search_stop_ack;
  logic         pss_window_toggle;
  logic         sss_toggle;
  logic         est_stop_req;
  logic         est_stop_ack;
  logic         est_pending;
  logic         est_subframe_toggle;
  logic         cfg_toggle;
  logic [5:0]   command;
  logic         sched_en;
  logic         fifo_wake_en;
  logic [3:0]   wake_level;
  logic [9:0]   schedule;
  logic         subframe_load;
  logic [3:0]   subframe_load_value;
  logic         core_ready;
  logic [2:0]   domain_running;
  logic         smp_clk_valid_synced;
  logic [4:0]   core_events;
  logic [16:0]  subframe_cycle;
  logic [3:0]   subframe_number;
  logic [15:0]  refused_count;
  logic [15:0]  overflow_count;
  logic [15:0]  est_count;
  logic [13:0]  window_length;
  logic         cp_extended;
  logic [7:0]   mbsfn_id;
  logic [767:0] coefficients;

  logic [22:0]  pss_metric0;
  logic [22:0]  pss_metric1;
  logic [22:0]  pss_metric2;
  logic [13:0]  pss_index0;
  logic [13:0]  pss_index1;
  logic [13:0]  pss_index2;
  logic [1:0]   pss_best_root;
  logic         pss_result_valid;
  logic         sss_valid;
  logic [7:0]   sss_n_id1;
  logic [1:0]   sss_n_id2;
  logic         sss_half_frame;
  logic [13:0]  sss_index;
  logic [2:0]   est_class;

  csce_ctrl control (
    .core_clk             (core_clk),
    .smp_clk              (smp_clk),
    .cfg_clk              (cfg_clk),
    .search_clk           (search_clk),
    .est_clk              (est_clk),
    .smp_gated_clk        (smp_gated_clk),
    .core_rst_n           (core_rst_n),
    .smp_rst_n            (smp_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .test_mode            (test_mode),
    .smp_clk_valid        (smp_clk_valid),
    .core_free_rst_n      (core_free_rst_n),
    .search_rst_n         (search_rst_n),
    .est_rst_n            (est_rst_n),
    .smp_free_rst_n       (smp_free_rst_n),
    .smp_domain_rst_n     (smp_domain_rst_n),
    .cfg_domain_rst_n     (cfg_domain_rst_n),
    .smp_enable           (smp_enable),
    .search_enable        (search_enable),
    .est_enable           (est_enable),
    .capture_run          (capture_run),
    .capture_accepting    (capture_accepting),
    .capture_stop_ack     (capture_stop_ack),
    .smp_valid            (smp_valid),
    .fifo_write_enable    (fifo_write_enable),
    .fifo_overflow_toggle (fifo_overflow_toggle),
    .fifo_level           (fifo_level),
    .fifo_flush_pending   (fifo_flush_pending),
    .search_new_window    (search_new_window),
    .search_stop_req      (search_stop_req),
    .search_stop_ack      (search_stop_ack),
    .pss_window_toggle    (pss_window_toggle),
    .sss_toggle           (sss_toggle),
    .est_stop_req         (est_stop_req),
    .est_stop_ack         (est_stop_ack),
    .est_pending          (est_pending),
    .est_subframe_toggle  (est_subframe_toggle),
    .cfg_toggle           (cfg_toggle),
    .command              (command),
    .sched_en             (sched_en),
    .fifo_wake_en         (fifo_wake_en),
    .wake_level           (wake_level),
    .schedule             (schedule),
    .subframe_load        (subframe_load),
    .subframe_load_value  (subframe_load_value),
    .core_ready           (core_ready),
    .domain_running       (domain_running),
    .smp_clk_valid_synced (smp_clk_valid_synced),
    .core_events          (core_events),
    .subframe_cycle       (subframe_cycle),
    .subframe_number      (subframe_number),
    .refused_count        (refused_count),
    .overflow_count       (overflow_count),
    .est_count            (est_count)
  );

  axil_regs #(.FREQ_TAPS(11)) registers (
    .cfg_clk              (cfg_clk),
    .cfg_domain_rst_n     (cfg_domain_rst_n),
    .axi_awaddr           (axi_awaddr),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_araddr           (axi_araddr),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_irq              (axi_irq),
    .window_length        (window_length),
    .cp_extended          (cp_extended),
    .mbsfn_id             (mbsfn_id),
    .coefficients         (coefficients),
    .pss_metric0          (pss_metric0),
    .pss_metric1          (pss_metric1),
    .pss_metric2          (pss_metric2),
    .pss_index0           (pss_index0),
    .pss_index1           (pss_index1),
    .pss_index2           (pss_index2),
    .pss_best_root        (pss_best_root),
    .pss_result_valid     (pss_result_valid),
    .sss_valid            (sss_valid),
    .sss_n_id1            (sss_n_id1),
    .sss_n_id2            (sss_n_id2),
    .sss_half_frame       (sss_half_frame),
    .sss_index            (sss_index),
    .est_class            (est_class),
    .est_pending          (est_pending),
    .fifo_level           (fifo_level),
    .cfg_toggle           (cfg_toggle),
    .command              (command),
    .sched_en             (sched_en),
    .fifo_wake_en         (fifo_wake_en),
    .wake_level           (wake_level),
    .schedule             (schedule),
    .subframe_load        (subframe_load),
    .subframe_load_value  (subframe_load_value),
    .core_ready           (core_ready),
    .domain_running       (domain_running),
    .smp_clk_valid_synced (smp_clk_valid_synced),
    .core_events          (core_events),
    .subframe_cycle       (subframe_cycle),
    .subframe_number      (subframe_number),
    .refused_count        (refused_count),
    .overflow_count       (overflow_count),
    .est_count            (est_count)
  );

  // Model capture in groups of 16 samples
  logic [3:0] group_count;
  logic [3:0] group_count_next;
  logic       capture_accepted;

  assign capture_accepted = smp_valid && capture_accepting;
  assign group_count_next = capture_accepted ? group_count + 4'd1 : group_count;

  always @(posedge smp_gated_clk or negedge smp_domain_rst_n) begin
    if (!smp_domain_rst_n) begin
      group_count          <= '0;
      capture_accepting    <= 1'b0;
      capture_stop_ack     <= 1'b1;
      fifo_overflow_toggle <= 1'b0;
    end else begin
      group_count       <= group_count_next;
      capture_accepting <= capture_run || group_count_next != 4'd0;
      capture_stop_ack  <= !capture_run && group_count_next == 4'd0;
      if (capture_accepted && group_count == 4'd15 && !fifo_write_enable) begin
        fifo_overflow_toggle <= !fifo_overflow_toggle;
      end
    end
  end

  // Model the search domain
  logic search_busy;
  logic window_request;
  logic sss_request;
  int   new_window_seen;

  always @(posedge search_clk or negedge search_rst_n) begin
    if (!search_rst_n) begin
      search_stop_ack   <= 1'b0;
      pss_window_toggle <= 1'b0;
      sss_toggle        <= 1'b0;
    end else begin
      search_stop_ack <= search_stop_req && !search_busy;
      if (window_request) begin
        pss_window_toggle <= !pss_window_toggle;
      end
      if (sss_request) begin
        sss_toggle <= !sss_toggle;
      end
    end
  end

  // Count new window pulses seen by the search domain and by core_clk
  int new_window_cycles;
  int search_edges;

  always @(posedge search_clk) begin
    search_edges = search_edges + 1;
    if (search_rst_n && search_new_window) begin
      new_window_seen = new_window_seen + 1;
    end
  end

  always @(posedge core_clk) begin
    if (search_new_window) begin
      new_window_cycles = new_window_cycles + 1;
    end
  end

  // Model the estimator domain
  logic est_busy;
  logic subframe_request;

  always @(posedge est_clk or negedge est_rst_n) begin
    if (!est_rst_n) begin
      est_stop_ack        <= 1'b0;
      est_subframe_toggle <= 1'b0;
    end else begin
      est_stop_ack <= est_stop_req && !est_busy;
      if (subframe_request) begin
        est_subframe_toggle <= !est_subframe_toggle;
      end
    end
  end

  // Count offered and accepted samples
  int offered;
  int accepted;
  int gated_edges;

  always @(posedge smp_clk or negedge smp_free_rst_n) begin
    if (!smp_free_rst_n) begin
      offered = 0;
    end else if (smp_valid) begin
      offered = offered + 1;
    end
  end

  always @(posedge smp_gated_clk or negedge smp_free_rst_n) begin
    if (!smp_free_rst_n) begin
      accepted = 0;
    end else if (smp_domain_rst_n && capture_accepted) begin
      accepted = accepted + 1;
    end
  end

  always @(posedge smp_gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  // Record when commands are taken
  int      taken_count [6];
  realtime taken_time  [6];

  always @(posedge core_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (control.command_taken[i]) begin
        taken_count[i] = taken_count[i] + 1;
        taken_time[i]  = $realtime;
      end
    end
  end

  // Assert that no command is taken on both core edges of its cfg cycle
  logic [5:0] taken_previous_edge;
  int         double_takes;

  always @(posedge core_clk) begin
    assert ((control.command_taken & taken_previous_edge) == 6'b0)
    else begin
      double_takes = double_takes + 1;
      $display("  FAIL command 0x%02x taken on two core edges at %0t ps", control.command_taken, $time);
    end
    taken_previous_edge = control.command_taken;
  end

  // Record estimator enable and clock edges
  realtime est_enable_rise;
  realtime est_first_clock;
  logic    est_first_clock_wanted;

  always @(posedge est_enable) begin
    est_enable_rise        = $realtime;
    est_first_clock_wanted = 1'b1;
  end

  always @(posedge est_clk) begin
    if (est_first_clock_wanted) begin
      est_first_clock        = $realtime;
      est_first_clock_wanted = 1'b0;
    end
  end

  // Record the core edge at which the subframe number changes
  realtime    subframe_change_time;
  realtime    subframe_edge_time;
  logic [3:0] subframe_before_edge;

  always @(posedge core_clk) begin
    subframe_before_edge = subframe_number;
    subframe_edge_time   = $realtime;
    #1;
    if (subframe_number != subframe_before_edge) begin
      subframe_change_time = subframe_edge_time;
    end
  end

  // Watch the AXI ready signals against core ready
  int   ready_violations;
  logic ready_before;
  logic awready_before;
  logic arready_before;

  always @(posedge cfg_clk) begin
    ready_before   = core_ready;
    awready_before = axi_awready;
    arready_before = axi_arready;
    #1;
    if (!ready_before && ((axi_awready && !awready_before) || (axi_arready && !arready_before))) begin
      ready_violations = ready_violations + 1;
    end
  end

  // AXI master tasks
  realtime     write_handshake_time;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    @(posedge cfg_clk);
    #1;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!(axi_awready && axi_wready));
    write_handshake_time = $realtime;
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (!(axi_bvalid && axi_bready));
    last_bresp = axi_bresp;
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (!(axi_rvalid && axi_rready));
    data       = axi_rdata;
    last_rresp = axi_rresp;
    #1;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    axi_read(address, value);
    check((value & mask) == (expected & mask), $sformatf("%s reads 0x%08x, expected 0x%08x", name, value & mask, expected & mask));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    axi_read(address, value);
  endtask

  // Wait helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge smp_clk);
    #1;
  endtask

  task automatic pulse_request(input int which);
    @(posedge core_clk);
    #1;
    window_request   = which == 0;
    sss_request      = which == 1;
    subframe_request = which == 2;
    @(posedge core_clk);
    #1;
    window_request   = 1'b0;
    sss_request      = 1'b0;
    subframe_request = 1'b0;
  endtask

  task automatic wait_group_count(input logic [3:0] value);
    do begin
      @(negedge smp_clk);
    end while (group_count != value);
  endtask

  function automatic bit same_time(input realtime a, input realtime b);
    return (a - b < 0.01) && (b - a < 0.01);
  endfunction

  // Run the bench
  logic [31:0] value;
  logic [31:0] other;
  int          taken_before [6];
  int          count;
  int          expected_refused;
  logic [31:0] expected_overflow;
  realtime     release_time;

  initial begin
    $timeformat(-12, 0, "", 0);
    passed                 = 0;
    failed                 = 0;
    new_window_seen        = 0;
    new_window_cycles      = 0;
    search_edges           = 0;
    gated_edges            = 0;
    ready_violations       = 0;
    double_takes           = 0;
    taken_previous_edge    = '0;
    est_first_clock_wanted = 1'b0;
    for (int i = 0; i < 6; i++) begin
      taken_count[i] = 0;
      taken_time[i]  = 0.0;
    end

    core_rst_n         = 1'b0;
    smp_rst_n          = 1'b0;
    cfg_rst_n          = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    smp_clk_valid      = 1'b1;
    smp_valid          = 1'b0;
    smp_clk_running    = 1'b1;
    axi_awaddr         = '0;
    axi_awvalid        = 1'b0;
    axi_wdata          = '0;
    axi_wstrb          = '0;
    axi_wvalid         = 1'b0;
    axi_bready         = 1'b1;
    axi_araddr         = '0;
    axi_arvalid        = 1'b0;
    axi_rready         = 1'b1;
    fifo_level         = '0;
    fifo_flush_pending = 1'b0;
    est_pending        = 1'b0;
    search_busy        = 1'b0;
    est_busy           = 1'b0;
    window_request     = 1'b0;
    sss_request        = 1'b0;
    subframe_request   = 1'b0;
    pss_metric0        = '0;
    pss_metric1        = '0;
    pss_metric2        = '0;
    pss_index0         = '0;
    pss_index1         = '0;
    pss_index2         = '0;
    pss_best_root      = '0;
    pss_result_valid   = 1'b0;
    sss_valid          = 1'b0;
    sss_n_id1          = '0;
    sss_n_id2          = '0;
    sss_half_frame     = 1'b0;
    sss_index          = '0;
    est_class          = '0;

    // Release configuration and sample resets
    begin_section("core ready after reset");
    repeat (6) @(posedge core_clk_port);
    #1;
    cfg_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #1;
    check(core_ready == 1'b0, "core ready low while core reset is held");
    check(search_rst_n == 1'b0 && est_rst_n == 1'b0 && core_free_rst_n == 1'b0, "core domains in reset");

    // Release core reset after a cfg edge and read ID in parallel
    fork
      begin
        read_value(ADDR_ID, value);
        check(value == 32'h4353_4345, "ID read that waited for core ready");
      end
      begin
        @(posedge cfg_clk);
        #2;
        core_rst_n   = 1'b1;
        release_time = $realtime;
        count        = 0;
        do begin
          @(posedge core_clk);
          #1;
          count++;
        end while (!core_ready);
        $display("  core ready %0d core cycles after core reset release", count);
        check(count >= 4 && count <= 5, $sformatf("core ready after %0d core cycles", count));
      end
    join
    check(search_rst_n == 1'b0 && est_rst_n == 1'b0, "stopped domains stay in reset");
    check(ready_violations == 0, "AXI ready stays low before core ready");
    end_section();

    // Read every register after reset
    begin_section("register reset values");
    read_check(ADDR_ID, 32'h4353_4345, '1, "ID");
    read_check(ADDR_CTRL, 32'h80, '1, "CTRL");
    read_check(ADDR_CMD, 32'h0, '1, "CMD");
    read_check(ADDR_STATUS, 32'h18, '1, "STATUS");
    read_check(ADDR_EVENTS, 32'h0, '1, "EVENTS");
    read_check(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    read_check(ADDR_WINDOW, 32'd9600, '1, "WINDOW");
    read_check(ADDR_MBSFN_ID, 32'h0, '1, "MBSFN_ID");
    read_check(ADDR_SCHEDULE, 32'h0, '1, "SCHEDULE");
    read_check(ADDR_SUBFRAME, 32'h0, 32'hFFFE_0000, "SUBFRAME");
    read_check(ADDR_REFUSED, 32'h0, '1, "REFUSED");
    read_check(ADDR_OVERFLOW, 32'h0, '1, "OVERFLOW");
    read_check(ADDR_FIFO_MAX, 32'h0, '1, "FIFO_MAX");
    for (int u = 0; u < 3; u++) begin
      read_check(ADDR_PSS_METRIC0 + 12'(8 * u), 32'h0, '1, $sformatf("PSS_METRIC[%0d]", u));
      read_check(ADDR_PSS_METRIC0 + 12'(8 * u + 4), 32'h0, '1, $sformatf("PSS_INDEX[%0d]", u));
    end
    read_check(ADDR_PSS_BEST, 32'h0, '1, "PSS_BEST");
    read_check(ADDR_SSS_RESULT, 32'h0, '1, "SSS_RESULT");
    read_check(ADDR_SSS_INDEX, 32'h0, '1, "SSS_INDEX");
    read_check(ADDR_EST_COUNT, 32'h0, '1, "EST_COUNT");
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 8; j++) begin
        read_check(ADDR_COEF + 12'(32 * c + 4 * j), (j == 0) ? 32'd1024 : 32'd0, '1, $sformatf("COEF[%0d][%0d]", c, j));
      end
    end
    count = 0;
    for (int b = 0; b < 768; b++) begin
      if (coefficients[b] !== ((b % 96 == 10) ? 1'b1 : 1'b0)) begin
        count++;
      end
    end
    check(count == 0, $sformatf("coefficients output after reset (%0d wrong bits)", count));
    check(window_length == 14'd9600 && mbsfn_id == 8'd0 && !cp_extended, "configuration outputs after reset");
    read_check(12'h034, 32'h0, '1, "unlisted 0x034");
    read_check(12'h0FC, 32'h0, '1, "unlisted 0x0FC");
    read_check(12'h200, 32'h0, '1, "unlisted 0x200");
    read_check(12'hFFC, 32'h0, '1, "unlisted 0xFFC");
    check(last_rresp == 2'b00, "read response OKAY");
    end_section();

    // Write with byte strobes
    begin_section("read and write with strobes");
    axi_write(ADDR_MBSFN_ID, 32'h0000_00A5, 4'b0001);
    read_check(ADDR_MBSFN_ID, 32'hA5, '1, "MBSFN_ID written");
    check(mbsfn_id == 8'hA5, "mbsfn_id output");
    axi_write(ADDR_MBSFN_ID, 32'h0000_005A, 4'b0000);
    read_check(ADDR_MBSFN_ID, 32'hA5, '1, "MBSFN_ID kept with no strobe");
    axi_write(ADDR_MBSFN_ID, 32'hFFFF_FF00, 4'b1110);
    read_check(ADDR_MBSFN_ID, 32'hA5, '1, "MBSFN_ID kept with upper strobes");
    axi_write(ADDR_WINDOW, 32'h0000_1234, 4'b0001);
    read_check(ADDR_WINDOW, 32'h2534, '1, "WINDOW low byte merged");
    core_cycles(2);
    check(window_length == 14'h2534, "window length follows WINDOW");
    axi_write(ADDR_WINDOW, 32'd50, 4'b0011);
    read_check(ADDR_WINDOW, 32'd50, '1, "WINDOW reads as written");
    core_cycles(2);
    check(window_length == 14'd128, "small window acts as 128");
    axi_write(ADDR_WINDOW, 32'hFFFF_FFFF, 4'b1111);
    read_check(ADDR_WINDOW, 32'h3FFF, '1, "WINDOW keeps 14 bits");
    core_cycles(2);
    check(window_length == 14'd9600, "large window acts as 9600");
    axi_write(ADDR_WINDOW, 32'd9600, 4'b1111);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1111);
    read_check(ADDR_CTRL, 32'hF7, '1, "CTRL fields");
    check(sched_en && fifo_wake_en && cp_extended && wake_level == 4'hF, "CTRL outputs");
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    read_check(ADDR_CTRL, 32'hF7, '1, "CTRL kept with upper strobes");
    axi_write(ADDR_CTRL, 32'h0000_0080, 4'b0001);
    read_check(ADDR_CTRL, 32'h80, '1, "CTRL restored");
    axi_write(ADDR_SCHEDULE, 32'hFFFF_FFFF, 4'b1111);
    read_check(ADDR_SCHEDULE, 32'h3FF, '1, "SCHEDULE fields");
    axi_write(ADDR_SCHEDULE, 32'h0000_0000, 4'b0001);
    read_check(ADDR_SCHEDULE, 32'h300, '1, "SCHEDULE low byte only");
    axi_write(ADDR_SCHEDULE, 32'h0, 4'b1111);
    axi_write(ADDR_IRQ_ENABLE, 32'hFF, 4'b0001);
    read_check(ADDR_IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE fields");
    axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'b0001);
    axi_write(ADDR_COEF + 12'(32 * 3 + 4 * 2), 32'h0000_0ABC, 4'b0010);
    read_check(ADDR_COEF + 12'(32 * 3 + 4 * 2), 32'h0A00, '1, "COEF[3][2] upper byte");
    axi_write(ADDR_COEF + 12'(32 * 3 + 4 * 2), 32'hFFFF_FFBC, 4'b0001);
    read_check(ADDR_COEF + 12'(32 * 3 + 4 * 2), 32'h0ABC, '1, "COEF[3][2] both bytes");
    check(coefficients[12 * (8 * 3 + 2) +: 12] == 12'hABC, "coefficients output for COEF[3][2]");
    axi_write(ADDR_COEF + 12'(32 * 7 + 4 * 5), 32'h0000_0FFF, 4'b1111);
    read_check(ADDR_COEF + 12'(32 * 7 + 4 * 5), 32'h0FFF, '1, "COEF[7][5]");
    axi_write(ADDR_COEF + 12'(32 * 7 + 4 * 6), 32'h0000_0FFF, 4'b1111);
    read_check(ADDR_COEF + 12'(32 * 7 + 4 * 6), 32'h0, '1, "COEF[7][6] not stored");
    check(coefficients[12 * (8 * 7 + 6) +: 24] == 24'h0, "unused coefficient slots are zero");
    axi_write(ADDR_ID, 32'h1234_5678, 4'b1111);
    check(last_bresp == 2'b00, "write to ID responds OKAY");
    read_check(ADDR_ID, 32'h4353_4345, '1, "ID ignores writes");
    axi_write(12'h034, 32'h1234_5678, 4'b1111);
    check(last_bresp == 2'b00, "write to unlisted address responds OKAY");
    read_check(12'h034, 32'h0, '1, "unlisted address after write");

    // Read and write one register in one cycle
    axi_write(ADDR_MBSFN_ID, 32'h11, 4'b0001);
    fork
      axi_write(ADDR_MBSFN_ID, 32'h22, 4'b0001);
      read_value(ADDR_MBSFN_ID, other);
    join
    check(other == 32'h11, $sformatf("read in the write cycle returns the old value (0x%0x)", other));
    read_check(ADDR_MBSFN_ID, 32'h22, '1, "MBSFN_ID after simultaneous write");

    // Hold the write response until bready
    axi_bready = 1'b0;
    fork
      axi_write(ADDR_MBSFN_ID, 32'h33, 4'b0001);
      begin
        wait (axi_bvalid);
        repeat (3) @(posedge cfg_clk);
        #1;
        check(axi_bvalid == 1'b1, "bvalid held until bready");
        axi_bready = 1'b1;
      end
    join
    axi_rready = 1'b0;
    fork
      read_value(ADDR_MBSFN_ID, other);
      begin
        wait (axi_rvalid);
        repeat (3) @(posedge cfg_clk);
        #1;
        check(axi_rvalid == 1'b1 && axi_rdata == 32'h33, "rvalid and data held until rready");
        axi_rready = 1'b1;
      end
    join
    end_section();

    // Return read data two cfg cycles after arready
    // A second read is offered from the first handshake on and must wait for
    // the first response.
    begin_section("read latency");
    @(posedge cfg_clk);
    #1;
    axi_araddr  = ADDR_MBSFN_ID;
    axi_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!axi_arready);
    axi_araddr = ADDR_ID;
    count = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      count++;
      check(!axi_arready, $sformatf("no second read accepted %0d cfg cycles after the first", count));
    end while (!axi_rvalid && count < 8);
    check(count == 2, $sformatf("rvalid %0d cfg cycles after arready, expected 2", count));
    check(axi_rdata == 32'h33, $sformatf("first read returns 0x%08x, expected 0x33", axi_rdata));
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!axi_arready);
    axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!axi_rvalid);
    check(axi_rdata == 32'h4353_4345, $sformatf("second read returns 0x%08x, expected ID", axi_rdata));
    @(posedge cfg_clk);
    #1;
    end_section();

    // Take each command exactly once
    begin_section("commands act exactly once");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) begin
        taken_before[i] = taken_count[i];
      end
      core_cycles(k);
      axi_write(ADDR_CMD, SMP_STOP | SEARCH_STOP | EST_STOP, 4'b0001);
      core_cycles(6);
      check(taken_count[1] == taken_before[1] + 1 && taken_count[3] == taken_before[3] + 1 && taken_count[5] == taken_before[5] + 1,
            $sformatf("stop commands taken once with offset %0d", k));
      check(taken_count[0] == taken_before[0] && taken_count[2] == taken_before[2] && taken_count[4] == taken_before[4],
            "start commands not taken");
      check(same_time(taken_time[5], write_handshake_time + CORE_PERIOD),
            "command taken at the first core edge after the handshake");
    end
    for (int i = 0; i < 6; i++) begin
      taken_before[i] = taken_count[i];
    end
    axi_write(ADDR_CMD, 32'h3F, 4'b1110);
    core_cycles(6);
    count = 0;
    for (int i = 0; i < 6; i++) begin
      count += taken_count[i] - taken_before[i];
    end
    check(count == 0, "CMD without byte 0 strobe takes nothing");
    end_section();

    // Start and stop the search domain
    // The strobe test enabled the wake for a while, so the first start has
    // stale words in the FIFO and must give a new window.
    begin_section("search start and stop");
    axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    check(same_time(taken_time[2], write_handshake_time + CORE_PERIOD), "search start taken");
    core_cycles(1);
    check(search_enable == 1'b1 && search_stop_req == 1'b0, "search enabled");
    core_cycles(4);
    check(search_rst_n == 1'b1, "search domain leaves reset once its clock runs");
    check(new_window_seen == 1 && new_window_cycles == 3, "new window held through the search reset after the wake let words in");
    smp_cycles(4);
    check(fifo_write_enable == 1'b1, "FIFO writes enabled while search runs");
    read_check(ADDR_STATUS, 32'h1A, '1, "STATUS search running");

    search_busy = 1'b1;
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(20);
    check(search_enable == 1'b1 && search_stop_req == 1'b1, "stop waits for the clean point");
    axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    core_cycles(1);
    check(search_enable == 1'b1 && search_stop_req == 1'b0, "start cancels the pending stop");
    search_busy = 1'b0;
    core_cycles(20);
    check(search_enable == 1'b1, "search still runs after the cancelled stop");
    check(new_window_seen == 1, "no new window after a cancelled stop");

    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b0 && search_stop_req == 1'b0, "search stopped");
    count = search_edges;
    core_cycles(12);
    check(search_edges == count, "search clock stopped");
    smp_cycles(4);
    check(fifo_write_enable == 1'b0, "FIFO writes disabled while stopped with wake disabled");

    // Restart after stale samples
    count = new_window_cycles;
    axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    core_cycles(6);
    check(new_window_cycles == count + 1, $sformatf("new window pulse lasts one cycle (%0d)", new_window_cycles - count));
    check(new_window_seen == 2, "search domain sees the new window once");

    // Restart with the wake enabled during the stop
    axi_write(ADDR_CTRL, 32'h82, 4'b0001);
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b0, "search stopped with wake enabled");
    smp_cycles(4);
    check(fifo_write_enable == 1'b1, "FIFO writes stay enabled with the wake");
    axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    core_cycles(6);
    check(new_window_seen == 2, "no new window when no sample was dropped");

    // Wake the search from the FIFO level
    axi_write(ADDR_CTRL, 32'h42, 4'b0001);
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b0, "search stopped before the wake");
    fifo_level = 5'd3;
    core_cycles(20);
    check(search_enable == 1'b0, "no wake below the wake level");
    fifo_flush_pending = 1'b1;
    fifo_level         = 5'd4;
    core_cycles(20);
    check(search_enable == 1'b0, "no wake while a flush is pending");
    fifo_flush_pending = 1'b0;
    @(posedge core_clk);
    #1;
    check(search_enable == 1'b1, "wake at the wake level");
    fifo_level = 5'd0;
    core_cycles(4);
    read_check(ADDR_FIFO_MAX, 32'd4, '1, "FIFO_MAX holds the highest level");
    axi_write(ADDR_FIFO_MAX, 32'h0, 4'b0001);
    read_check(ADDR_FIFO_MAX, 32'd0, '1, "FIFO_MAX cleared by a write");
    axi_write(ADDR_CTRL, 32'h02, 4'b0001);
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b0, "no wake from an empty FIFO with wake level 0");
    fifo_level = 5'd1;
    @(posedge core_clk);
    #1;
    check(search_enable == 1'b1, "wake level 0 acts as 1");
    fifo_level = 5'd0;
    axi_write(ADDR_CTRL, 32'h80, 4'b0001);

    // Start and stop in one write
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    axi_write(ADDR_CMD, SEARCH_START | SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b1 && search_stop_req == 1'b0, "start and stop in one write leave search running");
    axi_write(ADDR_CMD, SEARCH_START | SEARCH_STOP, 4'b0001);
    core_cycles(6);
    check(search_enable == 1'b1 && search_stop_req == 1'b0, "start and stop in one write to a running search");
    check(new_window_seen == 3, "new window after writes were disabled");
    end_section();

    // Start and stop the estimator
    begin_section("estimator start, stop and restart latency");
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    core_cycles(4);
    check(same_time(taken_time[4], write_handshake_time + CORE_PERIOD), "est start taken at the first core edge");
    check(same_time(est_enable_rise, taken_time[4]), "est enable set at the request edge");
    check(same_time(est_first_clock, taken_time[4] + CORE_PERIOD), "first est clock edge one cycle after the request");
    check(est_rst_n == 1'b1, "est domain leaves reset");
    est_busy = 1'b1;
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    core_cycles(20);
    check(est_enable == 1'b1 && est_stop_req == 1'b1, "est stop waits for the clean point");
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    core_cycles(1);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "est start cancels the pending stop");
    est_busy = 1'b0;
    core_cycles(20);
    check(est_enable == 1'b1, "estimator still runs");
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    core_cycles(6);
    check(est_enable == 1'b0 && est_stop_req == 1'b0, "estimator stopped");
    for (int k = 0; k < 2; k++) begin
      axi_write(ADDR_CMD, EST_START, 4'b0001);
      core_cycles(3);
      check(same_time(est_enable_rise, taken_time[4]) && same_time(taken_time[4], write_handshake_time + CORE_PERIOD),
            $sformatf("restart %0d sets the enable at the request edge", k));
      check(same_time(est_first_clock, taken_time[4] + CORE_PERIOD), $sformatf("restart %0d clocks one cycle later", k));
      axi_write(ADDR_CMD, EST_STOP, 4'b0001);
      core_cycles(6);
      check(est_enable == 1'b0, $sformatf("stop %0d", k));
    end
    axi_write(ADDR_CMD, EST_START | EST_STOP, 4'b0001);
    core_cycles(6);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "start and stop in one write leave the estimator running");
    axi_write(ADDR_CMD, EST_START | EST_STOP, 4'b0001);
    core_cycles(6);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "start and stop in one write to a running estimator");
    read_check(ADDR_STATUS, 32'h1E, '1, "STATUS search and estimator running");
    end_section();

    // Start and stop the sample domain
    begin_section("sample start and stop");
    smp_valid = 1'b1;
    smp_cycles(40);
    smp_valid = 1'b0;
    smp_cycles(2);
    core_cycles(8);
    axi_read(ADDR_REFUSED, value);
    expected_refused = offered - accepted;
    smp_valid = 1'b1;
    check(value == 32'(expected_refused) && value > 32'd30, $sformatf("REFUSED counts samples while stopped (%0d, expected %0d)", value, expected_refused));
    axi_write(ADDR_CMD, SMP_START, 4'b0001);
    smp_cycles(4);
    check(capture_run == 1'b1 && smp_enable == 1'b1, "sample domain enabled");
    smp_cycles(5);
    check(smp_domain_rst_n == 1'b1 && capture_accepting == 1'b1, "capture accepts");
    wait_group_count(4'd5);
    axi_write(ADDR_CMD, SMP_STOP, 4'b0001);
    wait (smp_enable == 1'b0);
    #1;
    check(group_count == 4'd0 && accepted % 16 == 0, $sformatf("sample stops at a group boundary (%0d accepted)", accepted));
    check(capture_stop_ack == 1'b1, "capture acknowledges the stop");
    gated_edges = 0;
    smp_cycles(10);
    check(gated_edges == 0, "sample clock stopped");
    axi_write(ADDR_CMD, SMP_START, 4'b0001);
    smp_cycles(4);
    check(smp_enable == 1'b1 && capture_run == 1'b1, "enable rises again while the old acknowledge is high");

    // Cancel a stop that waits for the group boundary
    wait_group_count(4'd7);
    smp_valid = 1'b0;
    axi_write(ADDR_CMD, SMP_STOP, 4'b0001);
    smp_cycles(10);
    check(smp_enable == 1'b1 && capture_run == 1'b0, "stop waits for the group boundary");
    axi_write(ADDR_CMD, SMP_START, 4'b0001);
    smp_cycles(4);
    smp_valid = 1'b1;
    smp_cycles(40);
    check(smp_enable == 1'b1 && capture_run == 1'b1, "start cancels the pending sample stop");
    core_cycles(8);
    axi_read(ADDR_REFUSED, value);
    expected_refused = offered - accepted;
    check(value == 32'(expected_refused), $sformatf("REFUSED matches the bench count (%0d, expected %0d)", value, expected_refused));
    read_check(ADDR_STATUS, 32'h1F, '1, "STATUS all domains running");
    end_section();

    // Raise and clear events
    begin_section("events and counters");
    axi_write(ADDR_EVENTS, 32'h1F, 4'b0001);
    read_check(ADDR_EVENTS, 32'h0, '1, "EVENTS cleared");
    pulse_request(0);
    core_cycles(6);
    read_check(ADDR_EVENTS, 32'h01, '1, "window done event");
    pulse_request(1);
    core_cycles(6);
    read_check(ADDR_EVENTS, 32'h03, '1, "SSS done event");
    pulse_request(2);
    core_cycles(6);
    read_check(ADDR_EVENTS, 32'h07, '1, "subframe output done event");
    read_check(ADDR_EST_COUNT, 32'd1, '1, "EST_COUNT counts subframes");
    axi_write(ADDR_IRQ_ENABLE, 32'h02, 4'b0001);
    check(axi_irq == 1'b1, "interrupt with an enabled event");
    axi_write(ADDR_EVENTS, 32'h07, 4'b0000);
    read_check(ADDR_EVENTS, 32'h07, '1, "W1C without strobe clears nothing");
    axi_write(ADDR_EVENTS, 32'h02, 4'b0001);
    check(axi_irq == 1'b0, "interrupt falls with its event");
    axi_write(ADDR_EVENTS, 32'h05, 4'b0001);
    core_cycles(10);
    read_check(ADDR_EVENTS, 32'h0, '1, "events not taken twice");

    // Raise events on each core edge of a cfg cycle
    for (int k = 0; k < 2; k++) begin
      @(posedge cfg_clk);
      #1;
      core_cycles(k);
      window_request = 1'b1;
      core_cycles(1);
      window_request = 1'b0;
      core_cycles(6);
      read_check(ADDR_EVENTS, 32'h01, '1, $sformatf("event raised at phase %0d", k));
      axi_write(ADDR_EVENTS, 32'h01, 4'b0001);
      core_cycles(6);
      read_check(ADDR_EVENTS, 32'h0, '1, $sformatf("event at phase %0d cleared once", k));
    end

    // Clear an event in the cycle in which it is set again
    pulse_request(0);
    core_cycles(6);
    fork
      axi_write(ADDR_EVENTS, 32'h01, 4'b0001);
      begin
        @(posedge cfg_clk);
        #1;
        @(posedge core_clk);
        #1;
        window_request = 1'b1;
        @(posedge core_clk);
        #1;
        window_request = 1'b0;
      end
      begin
        @(posedge cfg_clk);
        #1;
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        check(registers.events_cleared[0] == 1'b1 && core_events[0] == 1'b1, "W1C and the event meet at one cfg edge");
      end
    join
    read_check(ADDR_EVENTS, 32'h01, '1, "event set in the W1C cycle stays set");
    axi_write(ADDR_EVENTS, 32'h01, 4'b0001);
    read_check(ADDR_EVENTS, 32'h0, '1, "event cleared by the next W1C");

    // Count dropped samples while the search is stopped
    axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
    core_cycles(6);
    smp_cycles(16 * 3 + 8);
    axi_read(ADDR_OVERFLOW, value);
    check(value >= 32'd2 && value <= 32'd4, $sformatf("OVERFLOW counts dropped words (%0d)", value));
    read_check(ADDR_EVENTS, 32'h08, 32'h08, "FIFO overflow event");
    axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    smp_cycles(8);
    axi_read(ADDR_OVERFLOW, other);
    smp_cycles(40);
    read_check(ADDR_OVERFLOW, other, '1, "OVERFLOW stops counting with writes enabled");
    check(new_window_seen == 4, "new window after dropped samples");

    // Raise the refused event
    axi_write(ADDR_EVENTS, 32'h1F, 4'b0001);
    axi_write(ADDR_CMD, SMP_STOP, 4'b0001);
    wait (smp_enable == 1'b0);
    #1;
    smp_cycles(4);
    core_cycles(6);
    read_check(ADDR_EVENTS, 32'h10, 32'h10, "sample refused event");
    axi_write(ADDR_CMD, SMP_START, 4'b0001);
    smp_cycles(8);
    core_cycles(8);
    axi_write(ADDR_EVENTS, 32'h1F, 4'b0001);
    core_cycles(10);
    read_check(ADDR_EVENTS, 32'h0, '1, "no events while every domain runs");
    axi_read(ADDR_REFUSED, value);
    expected_refused = offered - accepted;
    check(value == 32'(expected_refused), $sformatf("REFUSED after restart (%0d, expected %0d)", value, expected_refused));
    axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'b0001);

    // Read the result registers
    pss_metric1      = 23'h4A_5A5A;
    pss_index2       = 14'h2580;
    pss_best_root    = 2'd2;
    pss_result_valid = 1'b1;
    sss_valid        = 1'b1;
    sss_n_id1        = 8'd167;
    sss_n_id2        = 2'd2;
    sss_half_frame   = 1'b1;
    sss_index        = 14'h1ABC;
    est_class        = 3'd5;
    fifo_level       = 5'd17;
    read_check(ADDR_PSS_METRIC0 + 12'h008, 32'h4A_5A5A, '1, "PSS_METRIC[1]");
    read_check(ADDR_PSS_METRIC0 + 12'h014, 32'h2580, '1, "PSS_INDEX[2]");
    read_check(ADDR_PSS_BEST, 32'h8000_0002, '1, "PSS_BEST");
    read_check(ADDR_SSS_RESULT, 32'h81F7_06A7, '1, "SSS_RESULT with cell identity 503");
    read_check(ADDR_SSS_INDEX, 32'h1ABC, '1, "SSS_INDEX");
    read_check(ADDR_STATUS, 32'h0011_051F, '1, "STATUS class and FIFO level");
    fifo_level = 5'd0;
    est_class  = 3'd0;
    end_section();

    // Follow the schedule at subframe boundaries
    begin_section("schedule");
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    core_cycles(6);
    check(est_enable == 1'b0, "estimator stopped before the schedule");
    axi_write(ADDR_SCHEDULE, 32'h016, 4'b0011);
    axi_write(ADDR_SUBFRAME, 32'h1000_0000, 4'b1000);
    core_cycles(2);
    check(est_enable == 1'b0, "load of an MBSFN subframe with the schedule disabled does nothing");
    axi_write(ADDR_CTRL, 32'h81, 4'b0001);
    axi_write(ADDR_SUBFRAME, 32'h2000_0000, 4'b1000);
    core_cycles(2);
    check(est_enable == 1'b1 && same_time(est_enable_rise, subframe_change_time), "load of an MBSFN subframe starts the estimator");
    axi_write(ADDR_SUBFRAME, 32'hC000_0000, 4'b1000);
    read_check(ADDR_SUBFRAME, 32'h2000_0000, 32'hF000_0000, "SUBFRAME value 12 acts as 2");
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    core_cycles(6);
    axi_write(ADDR_SUBFRAME, 32'h0000_0000, 4'b1000);
    core_cycles(2);
    check(subframe_number == 4'd0 && est_enable == 1'b0, "timer loaded with subframe 0");
    @(posedge cfg_clk);
    #1;
    check(subframe_cycle[0] == 1'b1, "cfg edges fall on odd timer cycles after the load");

    // Start at the first cycle of subframe 1
    wait (subframe_number == 4'd1);
    core_cycles(2);
    check(est_enable == 1'b1 && same_time(est_enable_rise, subframe_change_time), "schedule start at the first cycle of subframe 1");
    check(same_time(est_first_clock, subframe_change_time + CORE_PERIOD), "first est clock edge one cycle after the boundary");

    // Meet a register stop with a schedule start
    do begin
      @(posedge cfg_clk);
      #1;
    end while (subframe_cycle != 17'(SUBFRAME_CYCLES - 7));
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    check(subframe_number == 4'd2 && same_time(taken_time[5], subframe_change_time), "register stop taken at the boundary into subframe 2");
    core_cycles(20);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "schedule start and register stop in one cycle leave the estimator running");

    // Wait for pending output before a schedule stop
    est_pending = 1'b1;
    wait (subframe_number == 4'd3);
    core_cycles(200);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "schedule stop waits for pending output");
    est_pending = 1'b0;
    core_cycles(6);
    check(est_enable == 1'b0, "schedule stop after the output has finished");

    // Start in subframe 4, then meet a schedule stop with a register start
    wait (subframe_number == 4'd4);
    core_cycles(2);
    check(est_enable == 1'b1 && same_time(est_enable_rise, subframe_change_time), "schedule start at subframe 4");
    do begin
      @(posedge cfg_clk);
      #1;
    end while (subframe_cycle != 17'(SUBFRAME_CYCLES - 7));
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    check(subframe_number == 4'd5 && same_time(taken_time[4], subframe_change_time), "register start taken at the boundary into subframe 5");
    core_cycles(20);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "register start and schedule stop in one cycle leave the estimator running");

    // Cancel a pending schedule stop with a register start
    est_pending = 1'b1;
    wait (subframe_number == 4'd6);
    core_cycles(50);
    check(control.est_schedule_stop_pending == 1'b1, "schedule stop pending in subframe 6");
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    est_pending = 1'b0;
    core_cycles(50);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "register start cancels the pending schedule stop");
    // Withdraw a schedule stop request when a subframe turns out pending
    // while it is up, as when the FFT link accepts words after the request
    est_busy = 1'b1;
    wait (subframe_number == 4'd7);
    core_cycles(3);
    check(est_enable == 1'b1 && est_stop_req == 1'b1, "schedule stop requested at subframe 7");
    est_pending = 1'b1;
    core_cycles(2);
    check(est_enable == 1'b1 && est_stop_req == 1'b0 && control.est_schedule_stop_pending == 1'b1,
          "schedule stop request withdrawn when a subframe turns out pending");
    est_busy = 1'b0;
    core_cycles(20);
    check(est_enable == 1'b1 && est_stop_req == 1'b0, "withdrawn schedule stop waits for the pending subframe");
    est_pending = 1'b0;
    core_cycles(6);
    check(est_enable == 1'b0, "schedule stop at subframe 7");

    // A register stop is not withdrawn by a pending subframe
    est_busy = 1'b1;
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    core_cycles(4);
    check(est_enable == 1'b1, "register start after the schedule stop");
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    est_pending = 1'b1;
    core_cycles(10);
    check(est_enable == 1'b1 && est_stop_req == 1'b1, "register stop held up with a subframe pending");
    est_busy = 1'b0;
    core_cycles(6);
    check(est_enable == 1'b0, "register stop acts with a subframe pending");
    est_pending = 1'b0;
    axi_write(ADDR_CTRL, 32'h80, 4'b0001);
    axi_write(ADDR_SCHEDULE, 32'h0, 4'b0011);
    end_section();

    // Enter and leave standby
    begin_section("sample clock standby");
    wait_group_count(4'd6);
    smp_clk_valid = 1'b0;
    smp_valid     = 1'b0;
    count         = 0;
    do begin
      @(posedge smp_clk);
      #1;
      count++;
    end while (smp_enable && count < 10);
    check(count == 3, $sformatf("enable clears on the third smp_clk edge after smp_clk_valid falls (%0d)", count));
    check(group_count == 4'd6, "capture keeps its partial group");
    gated_edges = 0;
    smp_cycles(5);
    check(gated_edges == 0, "sample clock gated in standby");

    // Offer samples to the closed gate against the front-end rules
    check(capture_accepting == 1'b1, "capture still accepting inside its group");
    expected_refused = offered - accepted;
    @(negedge smp_clk);
    smp_valid = 1'b1;
    smp_cycles(3);
    @(negedge smp_clk);
    smp_valid = 1'b0;
    smp_cycles(2);
    core_cycles(8);
    axi_read(ADDR_REFUSED, value);
    check(offered - accepted == expected_refused + 3 && value == 32'(offered - accepted),
          $sformatf("samples offered to the closed gate are refused (%0d, expected %0d)", value, offered - accepted));
    @(negedge smp_clk);
    smp_clk_running = 1'b0;
    core_cycles(10);
    read_check(ADDR_STATUS, 32'h0A, 32'h1F, "STATUS in standby");
    smp_clk_running = 1'b1;
    smp_cycles(4);
    @(negedge smp_clk);
    smp_clk_valid = 1'b1;
    gated_edges   = 0;
    count         = 0;
    do begin
      @(posedge smp_clk);
      #1;
      count++;
    end while (!smp_enable && count < 10);
    check(count == 3, $sformatf("enable sets on the third smp_clk edge after smp_clk_valid rises (%0d)", count));
    smp_cycles(1);
    check(gated_edges == 1, "first gated edge on the fourth edge");
    smp_cycles(4);
    smp_valid = 1'b1;
    wait_group_count(4'd0);
    check(capture_run == 1'b1 && smp_enable == 1'b1, "capture completes its group after standby");
    core_cycles(6);
    read_check(ADDR_STATUS, 32'h1B, 32'h1F, "STATUS after standby");
    end_section();

    // Hold the enable in test mode
    begin_section("test mode");
    test_mode = 1'b1;
    #1;
    check(core_free_rst_n == core_rst_n && smp_domain_rst_n == smp_rst_n && cfg_domain_rst_n == cfg_rst_n, "resets pass straight through");
    smp_clk_valid = 1'b0;
    smp_valid     = 1'b0;
    repeat (6) @(posedge smp_clk);
    #1;
    check(smp_enable == 1'b1, "smp_clk_valid clear held off in test mode");
    smp_rst_n = 1'b0;
    #1;
    check(smp_free_rst_n == 1'b0 && smp_domain_rst_n == 1'b0, "sample reset asserts at once in test mode");
    @(posedge smp_clk);
    #1;
    smp_rst_n = 1'b1;
    #1;
    check(smp_free_rst_n == 1'b1 && smp_domain_rst_n == 1'b1, "sample reset releases at once in test mode");
    smp_clk_valid = 1'b1;
    repeat (4) @(posedge smp_clk);
    #1;
    test_mode = 1'b0;
    smp_rst_n = 1'b0;
    smp_cycles(5);
    smp_rst_n = 1'b1;
    smp_cycles(8);
    core_cycles(8);
    check(core_ready == 1'b1, "core ready kept through test mode");
    end_section();

    // Reset each domain alone
    begin_section("sample reset alone");
    smp_valid = 1'b1;
    smp_cycles(20);
    axi_write(ADDR_CTRL, 32'h84, 4'b0001);
    check(est_enable == 1'b0, "estimator stopped before the reset test");
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    pulse_request(2);
    core_cycles(4);
    axi_write(ADDR_CMD, SMP_STOP, 4'b0001);
    wait (smp_enable == 1'b0);
    #1;
    smp_cycles(20);
    axi_write(ADDR_CMD, SMP_START, 4'b0001);

    // Leave the overflow toggle high so that the reset clears it
    if (fifo_overflow_toggle == 1'b0) begin
      axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
      do begin
        @(negedge smp_clk);
      end while (fifo_overflow_toggle == 1'b0);
      axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    end
    smp_cycles(8);
    core_cycles(8);
    axi_write(ADDR_EVENTS, 32'h18, 4'b0001);
    axi_read(ADDR_OVERFLOW, expected_overflow);
    wait_group_count(4'd3);
    axi_read(ADDR_REFUSED, value);
    check(value != 32'd0, "REFUSED non-zero before the sample reset");
    axi_read(ADDR_EST_COUNT, other);
    @(negedge smp_clk);
    check(fifo_overflow_toggle == 1'b1, "overflow toggle high before the sample reset");
    smp_valid = 1'b0;
    smp_rst_n = 1'b0;
    #1;
    check(smp_free_rst_n == 1'b0 && smp_domain_rst_n == 1'b0 && smp_enable == 1'b0, "sample resets assert at once");
    smp_cycles(5);
    smp_rst_n = 1'b1;
    smp_cycles(12);
    check(smp_enable == 1'b1 && capture_run == 1'b1 && smp_domain_rst_n == 1'b1, "sample domain restarts after its reset");
    check(group_count == 4'd0, "capture restarts its group");
    smp_valid = 1'b1;
    core_cycles(8);
    read_check(ADDR_REFUSED, 32'h0, '1, "REFUSED cleared by the sample reset");
    read_check(ADDR_OVERFLOW, expected_overflow, '1, "OVERFLOW kept through the sample reset");
    read_check(ADDR_EVENTS, 32'h0, 32'h18, "no overflow or refused event from the sample reset");
    read_check(ADDR_EST_COUNT, other, '1, "EST_COUNT kept");
    read_check(ADDR_CTRL, 32'h84, '1, "CTRL kept");
    check(est_enable == 1'b1 && search_enable == 1'b1 && core_ready == 1'b1, "core state kept");
    end_section();

    // Reset the core with quiet sample counters
    begin_section("core reset alone");
    if (fifo_overflow_toggle == 1'b0) begin
      axi_write(ADDR_CMD, SEARCH_STOP, 4'b0001);
      do begin
        @(negedge smp_clk);
      end while (fifo_overflow_toggle == 1'b0);
      axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
    end
    axi_write(ADDR_CMD, SMP_STOP, 4'b0001);
    wait (smp_enable == 1'b0);
    #1;
    smp_valid = 1'b0;
    smp_cycles(6);
    check(fifo_overflow_toggle == 1'b1, "overflow toggle high before the core reset");
    axi_read(ADDR_REFUSED, other);
    axi_read(ADDR_EST_COUNT, value);
    check(value != 32'd0, "EST_COUNT non-zero before the core reset");
    axi_write(ADDR_EVENTS, 32'h1F, 4'b0001);
    axi_write(ADDR_COEF + 12'(32 * 1 + 4 * 1), 32'h123, 4'b0011);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #1;
    check(core_ready == 1'b0 && search_rst_n == 1'b0 && est_rst_n == 1'b0, "core resets assert at once");
    check(search_enable == 1'b0 && est_enable == 1'b0, "enables cleared by the core reset");
    core_cycles(6);
    @(posedge cfg_clk);
    #1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    count      = 0;
    do begin
      @(posedge core_clk);
      #1;
      count++;
    end while (!core_ready);
    check(count >= 4 && count <= 5, $sformatf("core ready after %0d core cycles at the other phase", count));
    check(search_rst_n == 1'b0 && est_rst_n == 1'b0, "stopped domains stay in reset");
    core_cycles(10);
    read_check(ADDR_OVERFLOW, 32'h0, '1, "OVERFLOW cleared by the core reset");
    read_check(ADDR_EST_COUNT, 32'h0, '1, "EST_COUNT cleared by the core reset");
    read_check(ADDR_REFUSED, other, '1, "REFUSED kept");
    read_check(ADDR_EVENTS, 32'h0, '1, "no event from the refilled synchronizers");
    read_check(ADDR_CTRL, 32'h84, '1, "CTRL kept");
    read_check(ADDR_COEF + 12'(32 * 1 + 4 * 1), 32'h123, '1, "COEF kept");
    read_check(ADDR_STATUS, 32'h18, 32'h1F, "STATUS all domains stopped");

    // Commands after the core reset act once
    for (int i = 0; i < 6; i++) begin
      taken_before[i] = taken_count[i];
    end
    count = new_window_seen;
    axi_write(ADDR_CMD, SMP_START | SEARCH_START | EST_START, 4'b0001);
    core_cycles(6);
    check(taken_count[0] == taken_before[0] + 1 && taken_count[2] == taken_before[2] + 1 && taken_count[4] == taken_before[4] + 1,
          "start commands taken once after the core reset");
    check(same_time(taken_time[4], write_handshake_time + CORE_PERIOD), "command taken at the first core edge at this phase");
    check(new_window_seen == count, "no new window after the core reset");
    smp_valid = 1'b1;
    smp_cycles(8);

    // Reset the core while capture is inside a group
    wait_group_count(4'd9);
    fork
      begin
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        core_cycles(6);
        core_rst_n = 1'b1;
      end
      begin
        #20;
        for (int i = 0; i < 6; i++) begin
          taken_before[i] = taken_count[i];
        end
        axi_write(ADDR_CMD, SEARCH_START, 4'b0001);
        check(taken_count[2] == taken_before[2] + 1, "write during core reset waits and acts once");
      end
    join
    wait (smp_enable == 1'b0);
    #1;
    check(group_count == 4'd0, "capture stops at its next boundary after the core reset");
    check(ready_violations == 0, "AXI ready stays low before core ready");
    end_section();

    // Reset the register file alone
    begin_section("cfg reset alone");
    axi_write(ADDR_CMD, EST_START, 4'b0001);
    axi_write(ADDR_IRQ_ENABLE, 32'h1F, 4'b0001);
    core_cycles(4);
    axi_rready = 1'b0;
    @(posedge cfg_clk);
    #1;
    axi_araddr  = ADDR_CTRL;
    axi_arvalid = 1'b1;
    wait (axi_rvalid);
    #2;
    axi_arvalid = 1'b0;
    cfg_rst_n   = 1'b0;
    #1;
    check(axi_rvalid == 1'b0 && axi_arready == 1'b0 && axi_awready == 1'b0, "transaction dropped by the cfg reset");
    check(cfg_domain_rst_n == 1'b0, "cfg domain reset asserts at once");
    axi_rready = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #1;
    check(coefficients[12 * (8 * 1 + 1) +: 12] == 12'h0 && coefficients[11:0] == 12'd1024, "coefficients return to reset values");
    check(!sched_en && !cp_extended && wake_level == 4'd8, "configuration returns to reset values");
    check(est_enable == 1'b1 && search_enable == 1'b1 && core_ready == 1'b1, "running state kept through the cfg reset");
    axi_araddr  = ADDR_CTRL;
    axi_arvalid = 1'b1;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    count     = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      count++;
    end while (!axi_arready && count < 10);
    $display("  arready high after cfg edge %0d following the cfg reset release", count);
    check(count == 3, $sformatf("first access accepted at the third cfg edge after release (%0d)", count));
    axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (!axi_rvalid);
    check(axi_rdata == 32'h80, "CTRL reads its reset value");
    #1;
    read_check(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE returns to reset");
    read_check(ADDR_COEF + 12'(32 * 1 + 4 * 1), 32'h0, '1, "COEF returns to reset");
    for (int i = 0; i < 6; i++) begin
      taken_before[i] = taken_count[i];
    end
    axi_write(ADDR_CMD, EST_STOP, 4'b0001);
    core_cycles(6);
    check(taken_count[5] == taken_before[5] + 1 && est_enable == 1'b0, "commands act once after the cfg reset");
    check(ready_violations == 0, "AXI ready never rises before core ready");
    check(double_takes == 0, "no command taken twice in the whole run");
    end_section();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    failed++;
    $display("  FAIL timeout in %s", section);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
