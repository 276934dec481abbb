// PSS matched-filter bank

module pss_search
  import pss_taps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [47:0] fifo_data,
  output logic        fifo_ready,
  output logic        fifo_flush,
  input  logic [13:0] window_length,
  input  logic        new_window,
  input  logic        stop_req,
  output logic        stop_ack,
  output logic [22:0] best_metric0,
  output logic [22:0] best_metric1,
  output logic [22:0] best_metric2,
  output logic [13:0] best_index0,
  output logic [13:0] best_index1,
  output logic [13:0] best_index2,
  output logic [1:0]  best_root,
  output logic        result_valid,
  output logic        window_toggle,
  output logic        sample_strobe,
  output logic [15:0] history_signs,
  output logic        history_step,
  output logic        history_first,
  output logic        window_end,
  output logic [13:0] window_index,
  output logic [13:0] window_size,
  output logic        restart
);

  // Segment k is segment k mod 4 of antenna k / 4
  localparam int SEGMENTS = 8;

  // Add with a carry in
  function automatic logic [22:0] add_carry(input logic [22:0] a, input logic [22:0] b, input logic carry_in);
    return a + b + 23'(carry_in);
  endfunction

  // Clamp the window length
  logic [13:0] window_clamped;
  logic [13:0] window_last;

  always_comb begin
    if (window_length < 14'd128) begin
      window_clamped = 14'd128;
    end else if (window_length > 14'd9600) begin
      window_clamped = 14'd9600;
    end else begin
      window_clamped = window_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_size <= 14'd9600;
      window_last <= 14'd9599;
    end else begin
      window_size <= window_clamped;
      window_last <= window_clamped - 14'd1;
    end
  end

  // Sample intake
  // The history rotates in every cycle, so a sample is taken only at phase 0,
  // where each segment holds its oldest sample at position 0.
  logic [4:0]  phase;
  logic        stepping;
  logic [5:0]  clear_count;
  logic        clearing;
  logic        take;
  logic [13:0] sample_count;
  logic        sample_last;

  // The FIFO's read side runs on the free core clock and takes a word in
  // every search clock cycle in which fifo_ready is high. The search clock
  // runs for two edges while the domain's reset synchronizer still holds
  // this unit in reset, so fifo_ready stays low until the first edge after
  // the reset is released, and no word is taken that the search does not see.
  logic        out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign clearing    = clear_count != 6'd0;
  assign fifo_ready  = out_of_reset && (phase == 5'd0) && !stepping && !clearing && !fifo_flush && !new_window
                    && !stop_req;
  assign take        = fifo_ready && fifo_valid;
  assign sample_last = sample_count >= window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      stepping     <= 1'b0;
      clear_count  <= '0;
      fifo_flush   <= 1'b0;
      restart      <= 1'b0;
      sample_count <= '0;
    end else begin
      if (!take) begin
        phase <= phase + 5'd1;
      end
      fifo_flush <= new_window;
      restart    <= new_window;
      if (new_window) begin
        stepping     <= 1'b0;
        clear_count  <= 6'd32;
        sample_count <= '0;
      end else begin
        if (take) begin
          stepping     <= 1'b1;
          sample_count <= sample_last ? 14'd0 : sample_count + 14'd1;
        end else if (phase == 5'd31) begin
          stepping <= 1'b0;
        end
        if (clearing) begin
          clear_count <= clear_count - 6'd1;
        end
      end
    end
  end

  // Sample details, kept until the metric is done
  logic [13:0] step_index;
  logic        step_last;
  logic [13:0] metric_index;
  logic        metric_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index   <= '0;
      step_last    <= 1'b0;
      metric_index <= '0;
      metric_last  <= 1'b0;
    end else begin
      if (take) begin
        step_index <= sample_count;
        step_last  <= sample_last;
      end
      if (stepping && (phase == 5'd31)) begin
        metric_index <= step_index;
        metric_last  <= step_last;
      end
    end
  end

  // History of 128 samples per antenna in rotating segments
  logic [SEGMENTS-1:0][31:0][23:0] history;
  logic [SEGMENTS-1:0][31:0][23:0] history_next;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int j = 0; j < 31; j++) begin
        history_next[k][j] = history[k][j + 1];
      end
      if (clearing) begin
        history_next[k][31] = '0;
      end else if (take && (k % 4 == 3)) begin
        history_next[k][31] = fifo_data[24 * (k / 4) +: 24];
      end else if (take) begin
        history_next[k][31] = history[k + 1][0];
      end else begin
        history_next[k][31] = history[k][0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  // Show the signs at position 0 of each segment to the SSS detector
  // In step p of sample n, segment s of either antenna holds sample
  // n - 127 + 32 s + p there.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      history_signs[4 * s +: 4] = {history[4 + s][0][23], history[4 + s][0][11], history[s][0][23], history[s][0][11]};
    end
  end

  assign history_step  = stepping;
  assign history_first = stepping && (phase == 5'd0);

  // Form sum and difference of I and Q, and look up the taps
  logic [SEGMENTS-1:0][12:0] pair_sum;
  logic [SEGMENTS-1:0][12:0] pair_difference;
  logic [2:0][3:0]           tap_negative_i;
  logic [2:0][3:0]           tap_negative_q;
  logic                      step_valid;
  logic                      step_first;
  logic                      step_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum        <= '0;
      pair_difference <= '0;
      tap_negative_i  <= '0;
      tap_negative_q  <= '0;
      step_valid      <= 1'b0;
      step_first      <= 1'b0;
      step_final      <= 1'b0;
    end else begin
      for (int k = 0; k < SEGMENTS; k++) begin
        pair_sum[k]        <= 13'(add_carry(23'($signed(history[k][0][11:0])), 23'($signed(history[k][0][23:12])), 1'b0));
        pair_difference[k] <= 13'(add_carry(23'($signed(history[k][0][11:0])), ~23'($signed(history[k][0][23:12])), 1'b1));
      end
      for (int u = 0; u < 3; u++) begin
        for (int s = 0; s < 4; s++) begin
          tap_negative_i[u][s] <= PSS_NEG_I[128 * u + 32 * s + int'(phase)];
          tap_negative_q[u][s] <= PSS_NEG_Q[128 * u + 32 * s + int'(phase)];
        end
      end
      step_valid <= stepping && !new_window;
      step_first <= phase == 5'd0;
      step_final <= phase == 5'd31;
    end
  end

  // Accumulate 24 segment correlations
  // The accumulators run in every cycle and restart at the first tap of a
  // sample, since their value is needed only in the cycle after the last tap.
  logic [SEGMENTS-1:0][2:0][18:0] accumulator_i;
  logic [SEGMENTS-1:0][2:0][18:0] accumulator_q;
  logic [SEGMENTS-1:0][2:0][18:0] accumulator_i_next;
  logic [SEGMENTS-1:0][2:0][18:0] accumulator_q_next;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int u = 0; u < 3; u++) begin
        logic        select;
        logic        negate_i;
        logic        negate_q;
        logic [12:0] operand_i;
        logic [12:0] operand_q;
        logic [18:0] base_i;
        logic [18:0] base_q;

        // Pick the term of the tap pair
        select    = tap_negative_i[u][k % 4] ^ tap_negative_q[u][k % 4];
        negate_i  = tap_negative_i[u][k % 4];
        negate_q  = !tap_negative_q[u][k % 4];
        operand_i = select ? pair_difference[k] : pair_sum[k];
        operand_q = select ? pair_sum[k] : pair_difference[k];
        base_i    = step_first ? 19'd0 : accumulator_i[k][u];
        base_q    = step_first ? 19'd0 : accumulator_q[k][u];

        // Add or subtract it
        accumulator_i_next[k][u] = 19'(add_carry(23'(base_i), 23'($signed(operand_i)) ^ {23{negate_i}}, negate_i));
        accumulator_q_next[k][u] = 19'(add_carry(23'(base_q), 23'($signed(operand_q)) ^ {23{negate_q}}, negate_q));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= accumulator_i_next;
      accumulator_q <= accumulator_q_next;
    end
  end

  // Copy the accumulators into the snapshot, then shift one segment out per cycle
  logic                           snapshot_load;
  logic [3:0]                     snapshot_count;
  logic [SEGMENTS-1:0][2:0][18:0] snapshot_i;
  logic [SEGMENTS-1:0][2:0][18:0] snapshot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_load  <= 1'b0;
      snapshot_count <= '0;
      snapshot_i     <= '0;
      snapshot_q     <= '0;
    end else begin
      snapshot_load <= step_valid && step_final && !new_window;
      if (new_window) begin
        snapshot_count <= '0;
      end else if (snapshot_load) begin
        snapshot_count <= 4'd8;
      end else if (snapshot_count != 4'd0) begin
        snapshot_count <= snapshot_count - 4'd1;
      end
      if (snapshot_load) begin
        snapshot_i <= accumulator_i;
        snapshot_q <= accumulator_q;
      end else begin
        snapshot_i <= {57'd0, snapshot_i[SEGMENTS-1:1]};
        snapshot_q <= {57'd0, snapshot_q[SEGMENTS-1:1]};
      end
    end
  end

  // Take magnitudes of the three roots
  logic             absolute_valid;
  logic             absolute_first;
  logic             absolute_final;
  logic [2:0][17:0] absolute_i;
  logic [2:0][17:0] absolute_q;
  logic             ordered_valid;
  logic             ordered_first;
  logic             ordered_final;
  logic [2:0][17:0] larger;
  logic [2:0][17:0] smaller;
  logic             magnitude_valid;
  logic             magnitude_first;
  logic             magnitude_final;
  logic [2:0][17:0] magnitude;
  logic [2:0][17:0] absolute_i_next;
  logic [2:0][17:0] absolute_q_next;

  // Drop the signs
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      absolute_i_next[u] = 18'(add_carry(23'(snapshot_i[0][u][17:0] ^ {18{snapshot_i[0][u][18]}}), 23'd0, snapshot_i[0][u][18]));
      absolute_q_next[u] = 18'(add_carry(23'(snapshot_q[0][u][17:0] ^ {18{snapshot_q[0][u][18]}}), 23'd0, snapshot_q[0][u][18]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid  <= 1'b0;
      absolute_first  <= 1'b0;
      absolute_final  <= 1'b0;
      absolute_i      <= '0;
      absolute_q      <= '0;
      ordered_valid   <= 1'b0;
      ordered_first   <= 1'b0;
      ordered_final   <= 1'b0;
      larger          <= '0;
      smaller         <= '0;
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_final <= 1'b0;
      magnitude       <= '0;
    end else begin
      absolute_valid  <= (snapshot_count != 4'd0) && !new_window;
      absolute_first  <= snapshot_count == 4'd8;
      absolute_final  <= snapshot_count == 4'd1;
      absolute_i      <= absolute_i_next;
      absolute_q      <= absolute_q_next;
      ordered_valid   <= absolute_valid && !new_window;
      ordered_first   <= absolute_first;
      ordered_final   <= absolute_final;
      magnitude_valid <= ordered_valid && !new_window;
      magnitude_first <= ordered_first;
      magnitude_final <= ordered_final;
      for (int u = 0; u < 3; u++) begin
        // Order the pair
        if (absolute_i[u] >= absolute_q[u]) begin
          larger[u]  <= absolute_i[u];
          smaller[u] <= absolute_q[u];
        end else begin
          larger[u]  <= absolute_q[u];
          smaller[u] <= absolute_i[u];
        end

        // Add half the smaller part
        magnitude[u] <= 18'(add_carry(23'(larger[u]), 23'(smaller[u][17:1]), 1'b0));
      end
    end
  end

  // Sum the eight segment magnitudes of each root
  logic             metric_done;
  logic [2:0][22:0] metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_done <= 1'b0;
      metric      <= '0;
    end else begin
      metric_done <= magnitude_valid && magnitude_final && !new_window;
      if (magnitude_valid) begin
        for (int u = 0; u < 3; u++) begin
          metric[u] <= add_carry(magnitude_first ? 23'd0 : metric[u], 23'(magnitude[u]), 1'b0);
        end
      end
    end
  end

  // Keep the first largest metric of each root in the window
  logic             compared;
  logic             closing;
  logic [2:0][22:0] candidate_metric;
  logic [2:0][13:0] candidate_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared         <= 1'b0;
      closing          <= 1'b0;
      candidate_metric <= '0;
      candidate_index  <= '0;
    end else if (new_window || (compared && closing)) begin
      compared         <= 1'b0;
      closing          <= 1'b0;
      candidate_metric <= '0;
      candidate_index  <= '0;
    end else begin
      compared <= metric_done;
      closing  <= metric_done && metric_last;
      if (metric_done) begin
        for (int u = 0; u < 3; u++) begin
          if (metric[u] > candidate_metric[u]) begin
            candidate_metric[u] <= metric[u];
            candidate_index[u]  <= metric_index;
          end
        end
      end
    end
  end

  // Choose the best root, the smallest on a tie
  logic [1:0] root_choice;

  always_comb begin
    if ((candidate_metric[2] > candidate_metric[0]) && (candidate_metric[2] > candidate_metric[1])) begin
      root_choice = 2'd2;
    end else if (candidate_metric[1] > candidate_metric[0]) begin
      root_choice = 2'd1;
    end else begin
      root_choice = 2'd0;
    end
  end

  // Publish results at the window end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric0  <= '0;
      best_metric1  <= '0;
      best_metric2  <= '0;
      best_index0   <= '0;
      best_index1   <= '0;
      best_index2   <= '0;
      best_root     <= '0;
      result_valid  <= 1'b0;
      window_toggle <= 1'b0;
      window_end    <= 1'b0;
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= compared && !new_window;
      window_end    <= compared && closing && !new_window;
      if (compared && closing && !new_window) begin
        best_metric0  <= candidate_metric[0];
        best_metric1  <= candidate_metric[1];
        best_metric2  <= candidate_metric[2];
        best_index0   <= candidate_index[0];
        best_index1   <= candidate_index[1];
        best_index2   <= candidate_index[2];
        best_root     <= root_choice;
        result_valid  <= 1'b1;
        window_toggle <= !window_toggle;
      end
    end
  end

  // Index of the best root for the SSS detector
  always_comb begin
    case (best_root)
      2'd1:    window_index = best_index1;
      2'd2:    window_index = best_index2;
      default: window_index = best_index0;
    endcase
  end

  // Acknowledge a stop once no sample is in flight
  logic busy;

  assign busy = stepping || step_valid || snapshot_load || (snapshot_count != 4'd0) || absolute_valid
             || ordered_valid || magnitude_valid || metric_done || compared || clearing || fifo_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_ack <= 1'b0;
    end else begin
      stop_ack <= stop_req && !busy && !new_window;
    end
  end

endmodule
