// Interpolator

module est_interp #(
  parameter int FREQ_TAPS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [767:0] coefficients,
  input  logic [2:0]   spread_class,
  input  logic         subframe_stored,
  input  logic         row_written,

  // free words per antenna
  output logic [9:0]   writable_words_0,
  output logic [9:0]   writable_words_1,

  // reads, data five cycles later
  output logic         read_valid,
  output logic         read_antenna,
  output logic [9:0]   read_word,
  output logic         read_odd,
  input  logic [31:0]  read_early_data,
  input  logic [31:0]  read_late_data,

  // estimates towards link_tx
  output logic         estimate_valid,
  input  logic         estimate_ready,
  output logic [31:0]  estimate_data,
  output logic         estimate_first,
  output logic         estimate_last,
  output logic         estimate_antenna,
  output logic [3:0]   estimate_symbol,
  input  logic         last_sent,

  output logic         pending,
  output logic         subframe_pending,
  output logic         subframe_toggle
);

  localparam int SIDE_TAPS     = (FREQ_TAPS - 1) / 2;
  localparam int LINE_LENGTH   = 2 * SIDE_TAPS + 1;
  localparam int STORE_LATENCY = 5;

  // A read reaches the buffer eleven cycles after it is issued, and its credit returns two cycles later.
  localparam int BUFFER_DEPTH  = STORE_LATENCY + 8;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Check the filter length
  initial begin
    assert (FREQ_TAPS % 2 == 1 && FREQ_TAPS >= 9 && FREQ_TAPS <= 13);
  end

  logic [1:0]  phase;
  logic        queued;
  logic [4:0]  row;
  logic [10:0] subcarrier;
  logic [2:0]  flush_count;
  logic [3:0]  credits;
  logic        pipeline_busy;
  logic        start;
  logic        needs_credit;
  logic        issue;
  logic        pop;

  logic signed [11:0] coefficient [SIDE_TAPS + 1];

  // Limit to 16 bits
  function automatic logic [15:0] limit_16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end else if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Issue reads against credits.
  // Every step that yields an estimate takes a credit. The first reads of a subframe only fill the
  // filter window and take none.
  assign start        = phase == IDLE && queued;
  assign needs_credit = phase == FLUSH || row != 5'd0 || subcarrier >= 11'(SIDE_TAPS);
  assign issue        = (phase == READ || phase == FLUSH) && (!needs_credit || credits != 4'd0);
  assign pop          = estimate_valid && estimate_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      queued      <= 1'b0;
      row         <= '0;
      subcarrier  <= '0;
      flush_count <= '0;
      credits     <= 4'(BUFFER_DEPTH);
      for (int j = 0; j <= SIDE_TAPS; j++) begin
        coefficient[j] <= '0;
      end
    end else begin
      queued  <= subframe_stored || (queued && !start);
      credits <= credits - 4'(issue && needs_credit) + 4'(pop);
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;

            // Latch the class coefficients
            for (int j = 0; j <= SIDE_TAPS; j++) begin
              coefficient[j] <= coefficients[12 * (8 * int'(spread_class) + j) +: 12];
            end
          end
        end
        READ: begin
          if (issue) begin
            if (subcarrier == 11'd1199) begin
              subcarrier <= '0;
              if (row == 5'd19) begin
                row   <= '0;
                phase <= FLUSH;
              end else begin
                row <= row + 5'd1;
              end
            end else begin
              subcarrier <= subcarrier + 11'd1;
            end
          end
        end
        FLUSH: begin
          if (issue) begin
            if (flush_count == 3'(SIDE_TAPS - 1)) begin
              flush_count <= '0;
              phase       <= DRAIN;
            end else begin
              flush_count <= flush_count + 3'd1;
            end
          end
        end
        default: begin

          // Drain before the next class
          if (!pipeline_busy) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Free words behind the reads.
  // Word m of an antenna is free once subcarrier 2 m + 2 of its row of symbol 11 has been read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writable_words_0 <= 10'd600;
      writable_words_1 <= 10'd600;
    end else if (subframe_stored) begin
      writable_words_0 <= '0;
      writable_words_1 <= '0;
    end else if (phase == READ && issue && row[4:1] == 4'd9) begin
      if (row[0]) begin
        writable_words_1 <= (subcarrier == 11'd1199) ? 10'd600 : subcarrier[10:1];
      end else begin
        writable_words_0 <= (subcarrier == 11'd1199) ? 10'd600 : subcarrier[10:1];
      end
    end
  end

  // Register read and tags
  logic              tag_valid  [STORE_LATENCY + 1];
  logic              tag_data   [STORE_LATENCY + 1];
  logic              tag_first  [STORE_LATENCY + 1];
  logic              tag_last   [STORE_LATENCY + 1];
  logic              tag_odd    [STORE_LATENCY + 1];
  logic signed [4:0] tag_weight [STORE_LATENCY + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_antenna <= 1'b0;
      read_word    <= '0;
      read_odd     <= 1'b0;
      for (int s = 0; s <= STORE_LATENCY; s++) begin
        tag_valid[s]  <= 1'b0;
        tag_data[s]   <= 1'b0;
        tag_first[s]  <= 1'b0;
        tag_last[s]   <= 1'b0;
        tag_odd[s]    <= 1'b0;
        tag_weight[s] <= '0;
      end
    end else begin
      read_valid   <= issue && phase == READ;
      read_antenna <= row[0];
      read_word    <= subcarrier[10:1];
      read_odd     <= subcarrier[0];

      // Weight w = 10 - l
      tag_valid[0]  <= issue;
      tag_data[0]   <= phase == READ;
      tag_first[0]  <= phase == READ && subcarrier == 11'd0;
      tag_last[0]   <= phase == READ && subcarrier == 11'd1199;
      tag_odd[0]    <= subcarrier[0];
      tag_weight[0] <= 5'sd8 - 5'(row[4:1]);
      for (int s = 1; s <= STORE_LATENCY; s++) begin
        tag_valid[s]  <= tag_valid[s - 1];
        tag_data[s]   <= tag_data[s - 1];
        tag_first[s]  <= tag_first[s - 1];
        tag_last[s]   <= tag_last[s - 1];
        tag_odd[s]    <= tag_odd[s - 1];
        tag_weight[s] <= tag_weight[s - 1];
      end
    end
  end

  // Take the difference
  // The stored values arrive from the capture registers in the SRAM field,
  // so the subtract and the multiply get a cycle each.
  logic signed [15:0] early [2];
  logic signed [15:0] late  [2];

  assign early[0] = read_early_data[15:0];
  assign early[1] = read_early_data[31:16];
  assign late[0]  = read_late_data[15:0];
  assign late[1]  = read_late_data[31:16];

  logic               split_valid;
  logic               split_data;
  logic               split_first;
  logic               split_last;
  logic               split_odd;
  logic signed [4:0]  split_weight;
  logic signed [15:0] split_base       [2];
  logic signed [16:0] split_difference [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid  <= 1'b0;
      split_data   <= 1'b0;
      split_first  <= 1'b0;
      split_last   <= 1'b0;
      split_odd    <= 1'b0;
      split_weight <= '0;
      for (int c = 0; c < 2; c++) begin
        split_base[c]       <= '0;
        split_difference[c] <= '0;
      end
    end else begin
      split_valid  <= tag_valid[STORE_LATENCY];
      split_data   <= tag_data[STORE_LATENCY];
      split_first  <= tag_first[STORE_LATENCY];
      split_last   <= tag_last[STORE_LATENCY];
      split_odd    <= tag_odd[STORE_LATENCY];
      split_weight <= tag_weight[STORE_LATENCY];

      // Pass H6 unchanged
      for (int c = 0; c < 2; c++) begin
        split_base[c]       <= tag_odd[STORE_LATENCY] ? early[c] : late[c];
        split_difference[c] <= 17'(early[c]) - 17'(late[c]);
      end
    end
  end

  // Weight the difference.
  // H10 + (w (H2 - H10) >>> 3) equals (H2 w + H10 (8 - w)) >>> 3 and needs one multiplier.
  logic signed [20:0] product [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product[c] = split_difference[c] * split_weight;
    end
  end

  logic               weighted_valid;
  logic               weighted_data;
  logic               weighted_first;
  logic               weighted_last;
  logic signed [15:0] weighted_base    [2];
  logic signed [20:0] weighted_product [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_data  <= 1'b0;
      weighted_first <= 1'b0;
      weighted_last  <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        weighted_base[c]    <= '0;
        weighted_product[c] <= '0;
      end
    end else begin
      weighted_valid <= split_valid;
      weighted_data  <= split_data;
      weighted_first <= split_first;
      weighted_last  <= split_last;
      for (int c = 0; c < 2; c++) begin
        weighted_base[c]    <= split_base[c];
        weighted_product[c] <= split_odd ? 21'sd0 : product[c];
      end
    end
  end

  // Finish time interpolation
  logic signed [18:0] time_sum [2];
  logic [31:0]        time_value;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      time_sum[c] = 19'(weighted_base[c]) + 19'(weighted_product[c] >>> 3);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : time_limit
    assign time_value[16 * c +: 16] = limit_16(32'(time_sum[c]));
  end

  // Shift the filter window
  logic [31:0] line       [LINE_LENGTH];
  logic        line_data  [LINE_LENGTH];
  logic        line_first [LINE_LENGTH];
  logic        line_last  [LINE_LENGTH];
  logic [31:0] first_value;
  logic [31:0] last_value;
  logic        line_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < LINE_LENGTH; p++) begin
        line[p]       <= '0;
        line_data[p]  <= 1'b0;
        line_first[p] <= 1'b0;
        line_last[p]  <= 1'b0;
      end
      first_value <= '0;
      last_value  <= '0;
      line_moved  <= 1'b0;
    end else begin
      line_moved <= weighted_valid;
      if (weighted_valid) begin
        line[0]       <= time_value;
        line_data[0]  <= weighted_data;
        line_first[0] <= weighted_first;
        line_last[0]  <= weighted_last;
        for (int p = 1; p < LINE_LENGTH; p++) begin
          line[p]       <= line[p - 1];
          line_data[p]  <= line_data[p - 1];
          line_first[p] <= line_first[p - 1];
          line_last[p]  <= line_last[p - 1];
        end
      end

      // Keep row edge values
      if (weighted_valid && weighted_first) begin
        first_value <= time_value;
      end
      if (weighted_valid && weighted_last) begin
        last_value <= time_value;
      end
    end
  end

  // Clamp taps at row edges
  logic        clamp_left  [SIDE_TAPS + 1];
  logic        clamp_right [SIDE_TAPS + 1];
  logic [31:0] left_tap    [SIDE_TAPS + 1];
  logic [31:0] right_tap   [SIDE_TAPS + 1];

  always_comb begin
    clamp_left[0]  = 1'b0;
    clamp_right[0] = 1'b0;
    left_tap[0]    = line[SIDE_TAPS];
    right_tap[0]   = line[SIDE_TAPS];
    for (int d = 1; d <= SIDE_TAPS; d++) begin
      clamp_left[d]  = clamp_left[d - 1] || line_first[SIDE_TAPS + d - 1];
      clamp_right[d] = clamp_right[d - 1] || line_last[SIDE_TAPS - d + 1];
      left_tap[d]    = clamp_left[d] ? first_value : line[SIDE_TAPS + d];
      right_tap[d]   = clamp_right[d] ? last_value : line[SIDE_TAPS - d];
    end
  end

  // Add taps of equal distance
  logic               folded_valid;
  logic signed [16:0] folded [SIDE_TAPS + 1][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      folded_valid <= 1'b0;
      for (int d = 0; d <= SIDE_TAPS; d++) begin
        for (int c = 0; c < 2; c++) begin
          folded[d][c] <= '0;
        end
      end
    end else begin
      folded_valid <= line_moved && line_data[SIDE_TAPS];
      for (int c = 0; c < 2; c++) begin
        folded[0][c] <= 17'(signed'(line[SIDE_TAPS][16 * c +: 16]));
        for (int d = 1; d <= SIDE_TAPS; d++) begin
          folded[d][c] <= 17'(signed'(left_tap[d][16 * c +: 16])) + 17'(signed'(right_tap[d][16 * c +: 16]));
        end
      end
    end
  end

  // Multiply by the coefficients
  logic               product_valid;
  logic signed [28:0] tap_product [SIDE_TAPS + 1][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int d = 0; d <= SIDE_TAPS; d++) begin
        for (int c = 0; c < 2; c++) begin
          tap_product[d][c] <= '0;
        end
      end
    end else begin
      product_valid <= folded_valid;
      for (int d = 0; d <= SIDE_TAPS; d++) begin
        for (int c = 0; c < 2; c++) begin
          tap_product[d][c] <= folded[d][c] * coefficient[d];
        end
      end
    end
  end

  // Sum, scale and limit
  logic signed [31:0] total [2];
  logic [31:0]        filtered;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = '0;
      for (int d = 0; d <= SIDE_TAPS; d++) begin
        total[c] = total[c] + 32'(tap_product[d][c]);
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : filter_limit
    assign filtered[16 * c +: 16] = limit_16(total[c] >>> 10);
  end

  // Buffer estimates for the link
  logic [31:0] buffer [BUFFER_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  buffer_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        buffer[e] <= '0;
      end
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (product_valid) begin
        buffer[write_pointer] <= filtered;
        write_pointer <= (write_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + 4'(product_valid) - 4'(pop);
    end
  end

  // Find steps in flight
  always_comb begin
    pipeline_busy = split_valid || weighted_valid || line_moved || folded_valid || product_valid;
    for (int s = 0; s <= STORE_LATENCY; s++) begin
      pipeline_busy = pipeline_busy || tag_valid[s];
    end
  end

  // Count output position
  logic [4:0]  output_row;
  logic [10:0] output_subcarrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_row        <= '0;
      output_subcarrier <= '0;
    end else if (pop) begin
      if (output_subcarrier == 11'd1199) begin
        output_subcarrier <= '0;
        output_row        <= (output_row == 5'd19) ? 5'd0 : output_row + 5'd1;
      end else begin
        output_subcarrier <= output_subcarrier + 11'd1;
      end
    end
  end

  assign estimate_valid   = buffer_count != 4'd0;
  assign estimate_data    = buffer[read_pointer];
  assign estimate_first   = output_subcarrier == 11'd0;
  assign estimate_last    = output_row == 5'd19 && output_subcarrier == 11'd1199;
  assign estimate_antenna = output_row[0];
  assign estimate_symbol  = 4'd2 + 4'(output_row[4:1]);

  // Track open subframes
  // pending is high from the storing of a subframe's last RS row until its
  // last estimate is accepted; link_tx's stop waits on it. subframe_pending
  // is also high from the write of a subframe's first RS value until its
  // last row is stored. The top joins it with the RS words held in the link
  // buffer and the extractor for the schedule stop and STATUS[5].
  logic [1:0] open_subframes;
  logic       rows_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_subframes  <= '0;
      rows_open       <= 1'b0;
      subframe_toggle <= 1'b0;
    end else begin
      open_subframes  <= open_subframes + 2'(subframe_stored) - 2'(last_sent);
      rows_open       <= (rows_open || row_written) && !subframe_stored;
      subframe_toggle <= subframe_toggle ^ last_sent;
    end
  end

  assign pending          = open_subframes != 2'd0;
  assign subframe_pending = pending || rows_open || row_written;

endmodule
