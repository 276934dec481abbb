// Block control

module csce_ctrl (
  // clocks after the test muxes and root gates
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        cfg_clk,
  input  logic        search_clk,
  input  logic        est_clk,
  input  logic        smp_gated_clk,

  // reset and mode ports
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        smp_clk_valid,

  // domain resets
  output logic        core_free_rst_n,
  output logic        search_rst_n,
  output logic        est_rst_n,
  output logic        smp_free_rst_n,
  output logic        smp_domain_rst_n,
  output logic        cfg_domain_rst_n,

  // root gate enables
  output logic        smp_enable,
  output logic        search_enable,
  output logic        est_enable,

  // sample capture and FIFO
  output logic        capture_run,
  input  logic        capture_accepting,
  input  logic        capture_stop_ack,
  input  logic        smp_valid,
  output logic        fifo_write_enable,
  input  logic        fifo_overflow_toggle,
  input  logic [4:0]  fifo_level,
  input  logic        fifo_flush_pending,

  // search
  output logic        search_new_window,
  output logic        search_stop_req,
  input  logic        search_stop_ack,
  input  logic        pss_window_toggle,
  input  logic        sss_toggle,

  // estimator
  output logic        est_stop_req,
  input  logic        est_stop_ack,
  input  logic        est_pending,
  input  logic        est_subframe_toggle,

  // register file, cfg domain registers
  input  logic        cfg_toggle,
  input  logic [5:0]  command,
  input  logic        sched_en,
  input  logic        fifo_wake_en,
  input  logic [3:0]  wake_level,
  input  logic [9:0]  schedule,
  input  logic        subframe_load,
  input  logic [3:0]  subframe_load_value,

  // register file, core free domain registers
  output logic        core_ready,
  output logic [2:0]  domain_running,
  output logic        smp_clk_valid_synced,
  output logic [4:0]  core_events,
  output logic [16:0] subframe_cycle,
  output logic [3:0]  subframe_number,
  output logic [15:0] refused_count,
  output logic [15:0] overflow_count,
  output logic [15:0] est_count
);

  localparam int SUBFRAME_CYCLES = 78750;

  // Name the command bits
  localparam int CMD_SMP_START    = 0;
  localparam int CMD_SMP_STOP     = 1;
  localparam int CMD_SEARCH_START = 2;
  localparam int CMD_SEARCH_STOP  = 3;
  localparam int CMD_EST_START    = 4;
  localparam int CMD_EST_STOP     = 5;

  // Synchronize each domain reset
  reset_sync core_free_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_free_rst_n)
  );

  reset_sync search_reset_sync (
    .clk       (search_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (search_rst_n)
  );

  reset_sync est_reset_sync (
    .clk       (est_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (est_rst_n)
  );

  reset_sync smp_free_reset_sync (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_free_rst_n)
  );

  reset_sync smp_domain_reset_sync (
    .clk       (smp_gated_clk),
    .rst_n     (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_domain_rst_n)
  );

  reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_domain_rst_n)
  );

  // Find the cfg phase
  logic cfg_toggle_sampled;
  logic phase_primed;
  logic before_cfg_edge;
  logic first_phase;
  logic cfg_edge;

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      cfg_toggle_sampled <= 1'b0;
      phase_primed       <= 1'b0;
      before_cfg_edge    <= 1'b0;
      core_ready         <= 1'b0;
    end else begin
      cfg_toggle_sampled <= cfg_toggle;
      phase_primed       <= 1'b1;
      before_cfg_edge    <= cfg_toggle != cfg_toggle_sampled;
      if (phase_primed && cfg_toggle != cfg_toggle_sampled) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Classify the core edges
  assign first_phase = core_ready && !before_cfg_edge;
  assign cfg_edge    = core_ready && before_cfg_edge;

  // Take each command once
  logic [5:0] command_taken;

  assign command_taken = first_phase ? command : 6'b0;

  // Count subframe cycles
  logic       subframe_last_cycle;
  logic       subframe_begin;
  logic [3:0] subframe_following;
  logic [3:0] subframe_next;
  logic       subframe_scheduled;

  assign subframe_last_cycle = subframe_cycle == 17'(SUBFRAME_CYCLES - 1);
  assign subframe_following  = (subframe_number >= 4'd9) ? 4'd0 : subframe_number + 4'd1;

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      subframe_cycle  <= '0;
      subframe_number <= '0;
    end else if (subframe_load && first_phase) begin
      subframe_cycle  <= '0;
      subframe_number <= subframe_load_value;
    end else if (subframe_last_cycle) begin
      subframe_cycle  <= '0;
      subframe_number <= subframe_following;
    end else begin
      subframe_cycle <= subframe_cycle + 17'd1;
    end
  end

  // Look up the schedule bit of the starting subframe
  assign subframe_begin = (subframe_load && first_phase) || subframe_last_cycle;
  assign subframe_next  = (subframe_load && first_phase) ? subframe_load_value : subframe_following;

  always_comb begin
    subframe_scheduled = 1'b0;
    if (subframe_next <= 4'd9) begin
      subframe_scheduled = schedule[subframe_next];
    end
  end

  // Keep the sample run state
  logic smp_run;

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      smp_run <= 1'b0;
    end else if (command_taken[CMD_SMP_START]) begin
      smp_run <= 1'b1;
    end else if (command_taken[CMD_SMP_STOP]) begin
      smp_run <= 1'b0;
    end
  end

  // Start, stop and wake the search
  logic search_start;
  logic search_restart;
  logic search_stop_done;
  logic search_enable_next;
  logic wake_reached;

  assign wake_reached     = (fifo_level >= {1'b0, wake_level}) && (fifo_level != 5'd0);
  assign search_start     = command_taken[CMD_SEARCH_START]
                         || (fifo_wake_en && !search_enable && !fifo_flush_pending && wake_reached);
  assign search_restart   = search_start && !search_enable;
  assign search_stop_done = search_stop_req && search_stop_ack;

  assign search_enable_next = search_start || (search_enable && !search_stop_done);

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      search_enable   <= 1'b0;
      search_stop_req <= 1'b0;
    end else begin
      search_enable <= search_enable_next;
      if (search_start || search_stop_done) begin
        search_stop_req <= 1'b0;
      end else if (command_taken[CMD_SEARCH_STOP] && search_enable) begin
        search_stop_req <= 1'b1;
      end
    end
  end

  // Track FIFO write permission
  logic fifo_write_allow;
  logic fifo_used;
  logic fifo_stale;
  logic fifo_stale_now;

  assign fifo_stale_now = fifo_stale || (fifo_used && !fifo_write_allow);

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      fifo_write_allow <= 1'b0;
      fifo_used        <= 1'b0;
      fifo_stale       <= 1'b0;
    end else begin
      fifo_write_allow <= search_enable_next || fifo_wake_en;
      fifo_used        <= fifo_used || fifo_write_allow;
      fifo_stale       <= fifo_stale_now && !search_restart;
    end
  end

  // Flag a new search window
  // The flag is held while the search domain is still in reset, since a
  // domain started for the first time after core reset would miss it.
  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      search_new_window <= 1'b0;
    end else begin
      search_new_window <= (search_restart && fifo_stale_now) || (search_new_window && !search_rst_n);
    end
  end

  // Start and stop the estimator
  // A schedule stop request is withdrawn, and waits again, when a subframe
  // turns out pending while it is up: the FFT link stays ready for two edges
  // after the request, and the words that it accepts then are the start of
  // a subframe. It takes effect only with no subframe pending.
  logic est_start;
  logic est_schedule_stop;
  logic est_schedule_stop_pending;
  logic est_stop_command;
  logic est_stop_done;
  logic est_stop_wanted;
  logic est_stop_withdraw;

  assign est_start         = command_taken[CMD_EST_START] || (sched_en && subframe_begin && subframe_scheduled);
  assign est_schedule_stop = sched_en && subframe_begin && !subframe_scheduled;
  assign est_stop_done     = est_stop_req && est_stop_ack && (est_stop_command || !est_pending);
  assign est_stop_wanted   = command_taken[CMD_EST_STOP] || (est_schedule_stop_pending && !est_pending);
  assign est_stop_withdraw = est_stop_req && !est_stop_command && est_pending;

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      est_enable                <= 1'b0;
      est_stop_req              <= 1'b0;
      est_stop_command          <= 1'b0;
      est_schedule_stop_pending <= 1'b0;
    end else if (est_start) begin
      est_enable                <= 1'b1;
      est_stop_req              <= 1'b0;
      est_stop_command          <= 1'b0;
      est_schedule_stop_pending <= 1'b0;
    end else if (est_stop_done) begin
      est_enable                <= 1'b0;
      est_stop_req              <= 1'b0;
      est_stop_command          <= 1'b0;
      est_schedule_stop_pending <= 1'b0;
    end else if (est_enable) begin
      if (command_taken[CMD_EST_STOP]) begin
        est_stop_req     <= 1'b1;
        est_stop_command <= 1'b1;
      end else if (est_stop_withdraw) begin
        est_stop_req <= 1'b0;
      end else if (est_stop_wanted) begin
        est_stop_req <= 1'b1;
      end
      if (est_schedule_stop || (est_stop_withdraw && !command_taken[CMD_EST_STOP])) begin
        est_schedule_stop_pending <= 1'b1;
      end else if (!est_pending) begin
        est_schedule_stop_pending <= 1'b0;
      end
    end
  end

  // Synchronize into the sample domain
  logic smp_clk_valid_sample;

  sync_2ff capture_run_sync (
    .clk   (smp_clk),
    .rst_n (smp_free_rst_n),
    .d     (smp_run),
    .q     (capture_run)
  );

  sync_2ff smp_clk_valid_sample_sync (
    .clk   (smp_clk),
    .rst_n (smp_free_rst_n),
    .d     (smp_clk_valid),
    .q     (smp_clk_valid_sample)
  );

  sync_2ff fifo_write_enable_sync (
    .clk   (smp_clk),
    .rst_n (smp_free_rst_n),
    .d     (fifo_write_allow),
    .q     (fifo_write_enable)
  );

  // Enable the sample gate
  // The enable stays high after run falls until capture acknowledges at its
  // group boundary, and an acknowledge left over from the last stop is
  // ignored while run is high.
  always_ff @(posedge smp_clk or negedge smp_free_rst_n) begin
    if (!smp_free_rst_n) begin
      smp_enable <= 1'b0;
    end else begin
      smp_enable <= (smp_clk_valid_sample || test_mode) && (capture_run || !capture_stop_ack);
    end
  end

  // Mark the sample free domain out of reset
  logic smp_reset_done;

  always_ff @(posedge smp_clk or negedge smp_free_rst_n) begin
    if (!smp_free_rst_n) begin
      smp_reset_done <= 1'b0;
    end else begin
      smp_reset_done <= 1'b1;
    end
  end

  // Count refused samples in Gray code
  logic        smp_refused;
  logic [15:0] refused_binary_sample;
  logic [15:0] refused_binary_sample_next;
  logic [15:0] refused_gray_sample;

  assign smp_refused                = smp_valid && !(smp_enable && capture_accepting);
  assign refused_binary_sample_next = refused_binary_sample + 16'd1;

  always_ff @(posedge smp_clk or negedge smp_free_rst_n) begin
    if (!smp_free_rst_n) begin
      refused_binary_sample <= '0;
      refused_gray_sample   <= '0;
    end else if (smp_refused) begin
      refused_binary_sample <= refused_binary_sample_next;
      refused_gray_sample   <= refused_binary_sample_next ^ (refused_binary_sample_next >> 1);
    end
  end

  // Synchronize into the core domain
  logic [15:0] refused_gray_core;
  logic        overflow_toggle_core;
  logic        smp_running;
  logic        smp_reset_released;

  sync_2ff #(.WIDTH(16)) refused_gray_sync (
    .clk   (core_clk),
    .rst_n (core_free_rst_n),
    .d     (refused_gray_sample),
    .q     (refused_gray_core)
  );

  sync_2ff overflow_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_free_rst_n),
    .d     (fifo_overflow_toggle),
    .q     (overflow_toggle_core)
  );

  sync_2ff smp_running_sync (
    .clk   (core_clk),
    .rst_n (core_free_rst_n),
    .d     (smp_enable),
    .q     (smp_running)
  );

  sync_2ff smp_clk_valid_core_sync (
    .clk   (core_clk),
    .rst_n (core_free_rst_n),
    .d     (smp_clk_valid),
    .q     (smp_clk_valid_synced)
  );

  sync_2ff smp_reset_core_sync (
    .clk   (core_clk),
    .rst_n (core_free_rst_n),
    .d     (smp_reset_done),
    .q     (smp_reset_released)
  );

  assign domain_running = {est_enable, search_enable, smp_running};

  // Convert the refused count to binary
  logic [15:0] refused_binary_core;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      refused_binary_core[i] = ^(refused_gray_core >> i);
    end
  end

  // Ignore sample counts around resets
  // Each synchronizer restarts from zero after core reset, and the sample
  // reset clears the refused count and the FIFO overflow toggle. None of these
  // changes may count as a refused sample or a dropped word. The refused count
  // passes one register and the overflow toggle two before they are compared,
  // so that the synchronized sample reset always masks them first.
  logic [4:0] settle;
  logic       sample_counts_valid;
  logic [1:0] overflow_toggle_delayed;

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      settle                  <= '0;
      overflow_toggle_delayed <= '0;
    end else begin
      settle                  <= {settle[3:0], 1'b1};
      overflow_toggle_delayed <= {overflow_toggle_delayed[0], overflow_toggle_core};
    end
  end

  assign sample_counts_valid = settle[4] && smp_reset_released;

  // Detect events
  logic        pss_window_seen;
  logic        sss_seen;
  logic        est_subframe_seen;
  logic        overflow_toggle_seen;
  logic [15:0] refused_previous;
  logic        window_done;
  logic        sss_done;
  logic        subframe_done;
  logic        overflow_event;
  logic        refused_event;

  assign window_done    = pss_window_toggle != pss_window_seen;
  assign sss_done       = sss_toggle != sss_seen;
  assign subframe_done  = est_subframe_toggle != est_subframe_seen;
  assign overflow_event = sample_counts_valid && (overflow_toggle_delayed[1] != overflow_toggle_seen);
  assign refused_event  = sample_counts_valid && (refused_count != refused_previous);

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      pss_window_seen      <= 1'b0;
      sss_seen             <= 1'b0;
      est_subframe_seen    <= 1'b0;
      overflow_toggle_seen <= 1'b0;
      refused_count        <= '0;
      refused_previous     <= '0;
    end else begin
      pss_window_seen      <= pss_window_toggle;
      sss_seen             <= sss_toggle;
      est_subframe_seen    <= est_subframe_toggle;
      overflow_toggle_seen <= overflow_toggle_delayed[1];
      refused_count        <= refused_binary_core;
      refused_previous     <= refused_count;
    end
  end

  // Count overflows and finished subframes
  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      overflow_count <= '0;
      est_count      <= '0;
    end else begin
      if (overflow_event) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (subframe_done) begin
        est_count <= est_count + 16'd1;
      end
    end
  end

  // Hold events for the cfg edge
  logic [4:0] events_new;

  assign events_new = {refused_event, overflow_event, subframe_done, sss_done, window_done};

  always_ff @(posedge core_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      core_events <= '0;
    end else if (cfg_edge) begin
      core_events <= events_new;
    end else begin
      core_events <= core_events | events_new;
    end
  end

endmodule
