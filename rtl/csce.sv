// BEAMISH-CSCE top

module csce #(
  parameter int FREQ_TAPS = 9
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

  // clocks after the test muxes
  logic core_clk_root;
  logic cfg_clk_root;
  logic smp_clk_root;

  // gated domain clocks
  logic search_clk;
  logic est_clk;
  logic smp_gated_clk;

  // domain resets
  logic core_free_rst_n;
  logic search_rst_n;
  logic est_rst_n;
  logic smp_free_rst_n;
  logic smp_domain_rst_n;
  logic cfg_domain_rst_n;

  // root-gate enables
  logic smp_enable;
  logic search_enable;
  logic est_enable;

  // sample path
  logic        capture_run;
  logic        capture_accepting;
  logic        capture_stop_ack;
  logic        sample_valid;
  logic [47:0] sample_data;
  logic        fifo_write_enable;
  logic        fifo_overflow_toggle;
  logic        fifo_flush;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [47:0] fifo_data;
  logic [4:0]  fifo_level;
  logic        fifo_flush_pending;

  // search results
  logic        search_new_window;
  logic        search_stop_req;
  logic        search_stop_ack;
  logic [13:0] window_length;
  logic        cp_extended;
  logic [22:0] pss_metric0;
  logic [22:0] pss_metric1;
  logic [22:0] pss_metric2;
  logic [13:0] pss_index0;
  logic [13:0] pss_index1;
  logic [13:0] pss_index2;
  logic [1:0]  pss_best_root;
  logic        pss_result_valid;
  logic        pss_window_toggle;
  logic        sss_valid;
  logic [7:0]  sss_n_id1;
  logic [1:0]  sss_n_id2;
  logic        sss_half_frame;
  logic [13:0] sss_index;
  logic        sss_toggle;

  // PSS to SSS
  logic        sample_strobe;
  logic [15:0] history_signs;
  logic        history_step;
  logic        history_first;
  logic        window_end;
  logic [13:0] window_index;
  logic [13:0] window_size;
  logic        search_restart;

  // estimator path
  logic [7:0]   mbsfn_id;
  logic [767:0] coefficients;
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
  logic [2:0]   spread_class;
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
  logic         est_pending;
  logic         est_rows_pending;
  logic         rs_word_held;
  logic         kept_word_held;
  logic         est_output_pending;
  logic         est_subframe_toggle;
  logic         est_stop_req;
  logic         est_stop_ack;

  // control and register file
  logic        cfg_toggle;
  logic [5:0]  command;
  logic        sched_en;
  logic        fifo_wake_en;
  logic [3:0]  wake_level;
  logic [9:0]  schedule;
  logic        subframe_load;
  logic [3:0]  subframe_load_value;
  logic        core_ready;
  logic [2:0]  domain_running;
  logic        smp_clk_valid_synced;
  logic [4:0]  core_events;
  logic [16:0] subframe_cycle;
  logic [3:0]  subframe_number;
  logic [15:0] refused_count;
  logic [15:0] overflow_count;
  logic [15:0] est_count;

  // test muxes at the clock ports
  clock_mux core_clk_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (core_clk_root)
  );

  clock_mux cfg_clk_mux (
    .functional_clk (cfg_clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (cfg_clk_root)
  );

  clock_mux smp_clk_mux (
    .functional_clk (smp_clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk            (smp_clk_root)
  );

  // root gates
  clock_gate smp_gate (
    .clk         (smp_clk_root),
    .enable      (smp_enable),
    .test_enable (scan_en),
    .gated_clk   (smp_gated_clk)
  );

  clock_gate search_gate (
    .clk         (core_clk_root),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate est_gate (
    .clk         (core_clk_root),
    .enable      (est_enable),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // control
  csce_ctrl u_ctrl (
    .core_clk             (core_clk_root),
    .smp_clk              (smp_clk_root),
    .cfg_clk              (cfg_clk_root),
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

  // register file
  axil_regs #(
    .FREQ_TAPS (FREQ_TAPS)
  ) u_regs (
    .cfg_clk              (cfg_clk_root),
    .cfg_domain_rst_n     (cfg_domain_rst_n),
    .core_free_rst_n      (core_free_rst_n),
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
    .est_class            (spread_class),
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

  // sample capture
  smp_capture u_capture (
    .clk          (smp_gated_clk),
    .rst_n        (smp_domain_rst_n),
    .smp_valid    (smp_valid),
    .smp_ant0_i   (smp_ant0_i),
    .smp_ant0_q   (smp_ant0_q),
    .smp_ant1_i   (smp_ant1_i),
    .smp_ant1_q   (smp_ant1_q),
    .run          (capture_run),
    .accepting    (capture_accepting),
    .stop_ack     (capture_stop_ack),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // sample FIFO
  smp_fifo u_fifo (
    .wr_clk          (smp_gated_clk),
    .wr_rst_n        (smp_domain_rst_n),
    .wr_valid        (sample_valid),
    .wr_data         (sample_data),
    .wr_enable       (fifo_write_enable),
    .overflow_toggle (fifo_overflow_toggle),
    .free_clk        (core_clk_root),
    .free_rst_n      (core_free_rst_n),
    .rd_enable       (search_enable),
    .rd_flush        (fifo_flush),
    .rd_ready        (fifo_ready),
    .rd_valid        (fifo_valid),
    .rd_data         (fifo_data),
    .level           (fifo_level),
    .flush_pending   (fifo_flush_pending)
  );

  // PSS matched-filter bank
  pss_search u_pss (
    .clk           (search_clk),
    .rst_n         (search_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_flush    (fifo_flush),
    .window_length (window_length),
    .new_window    (search_new_window),
    .stop_req      (search_stop_req),
    .stop_ack      (search_stop_ack),
    .best_metric0  (pss_metric0),
    .best_metric1  (pss_metric1),
    .best_metric2  (pss_metric2),
    .best_index0   (pss_index0),
    .best_index1   (pss_index1),
    .best_index2   (pss_index2),
    .best_root     (pss_best_root),
    .result_valid  (pss_result_valid),
    .window_toggle (pss_window_toggle),
    .sample_strobe (sample_strobe),
    .history_signs (history_signs),
    .history_step  (history_step),
    .history_first (history_first),
    .window_end    (window_end),
    .window_index  (window_index),
    .window_size   (window_size),
    .restart       (search_restart)
  );

  // SSS detector
  sss_detect u_sss (
    .clk           (search_clk),
    .rst_n         (search_rst_n),
    .cp_extended   (cp_extended),
    .sample_strobe (sample_strobe),
    .history_signs (history_signs),
    .history_step  (history_step),
    .history_first (history_first),
    .window_end    (window_end),
    .window_root   (pss_best_root),
    .window_index  (window_index),
    .window_size   (window_size),
    .restart       (search_restart),
    .sss_valid     (sss_valid),
    .n_id1         (sss_n_id1),
    .n_id2         (sss_n_id2),
    .half_frame    (sss_half_frame),
    .sss_index     (sss_index),
    .sss_toggle    (sss_toggle)
  );

  // FFT link buffer
  link_rx u_link_rx (
    .clk           (est_clk),
    .rst_n         (est_rst_n),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_first     (fft_first),
    .fft_ant       (fft_ant),
    .fft_sym       (fft_sym),
    .fft_subframe  (fft_subframe),
    .stop_req      (est_stop_req),
    .rs_word_held  (rs_word_held),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_antenna  (word_antenna),
    .word_symbol   (word_symbol),
    .word_subframe (word_subframe)
  );

  // RS extractor
  est_extract u_extract (
    .clk              (est_clk),
    .rst_n            (est_rst_n),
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
    .subframe_stored  (subframe_stored),
    .kept_word_held   (kept_word_held)
  );

  // delay-spread estimator
  est_spread u_spread (
    .clk           (est_clk),
    .rst_n         (est_rst_n),
    .write_valid   (write_valid),
    .write_antenna (write_antenna),
    .write_slot    (write_slot),
    .write_word    (write_word),
    .write_data    (write_data),
    .spread_class  (spread_class)
  );

  // estimate store
  est_store u_est_store (
    .clk             (est_clk),
    .rst_n           (est_rst_n),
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

  // interpolator
  est_interp #(
    .FREQ_TAPS (FREQ_TAPS)
  ) u_interp (
    .clk              (est_clk),
    .rst_n            (est_rst_n),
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
    .pending          (est_output_pending),
    .subframe_pending (est_rows_pending),
    .subframe_toggle  (est_subframe_toggle)
  );

  // estimate link buffer
  link_tx u_link_tx (
    .clk              (est_clk),
    .rst_n            (est_rst_n),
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
    .stop_req         (est_stop_req),
    .fft_ready        (fft_ready),
    .output_pending   (est_output_pending),
    .stop_ack         (est_stop_ack)
  );

  // A subframe is pending from the acceptance of its first RS word at the
  // FFT port until its last estimate is accepted.
  assign est_pending = est_rows_pending || rs_word_held || kept_word_held;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
