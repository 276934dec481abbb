// Sample capture

module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_ant0_i,
  input  logic [11:0] smp_ant0_q,
  input  logic [11:0] smp_ant1_i,
  input  logic [11:0] smp_ant1_q,
  input  logic        run,
  output logic        accepting,
  output logic        stop_ack,
  output logic        sample_valid,
  output logic [47:0] sample_data
);

  // Add with a carry in
  function automatic logic [23:0] add_carry(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    return a + b + 24'(carry_in);
  endfunction

  // Channels in word order: ant0 I, ant0 Q, ant1 I, ant1 Q
  logic [3:0][11:0] channel_input;

  assign channel_input = {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i};

  // Group counter
  logic       take;
  logic [3:0] group_count;
  logic [3:0] group_count_next;
  logic       group_end;

  assign take             = smp_valid && accepting;
  assign group_count_next = take ? group_count + 4'd1 : group_count;
  assign group_end        = take && (group_count == 4'd15);

  // Integrate on previous stage values
  logic [3:0][23:0] integrator1;
  logic [3:0][23:0] integrator2;
  logic [3:0][23:0] integrator3;
  logic [3:0][23:0] integrator3_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      integrator3_next[c] = add_carry(integrator3[c], integrator2[c], 1'b0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (take) begin
      for (int c = 0; c < 4; c++) begin
        integrator1[c] <= add_carry(integrator1[c], 24'($signed(channel_input[c])), 1'b0);
        integrator2[c] <= add_carry(integrator2[c], integrator1[c], 1'b0);
        integrator3[c] <= integrator3_next[c];
      end
    end
  end

  // Group end values, sent on one channel per cycle
  // The combs and the filter are shared by the four channels. Each keeps its
  // channel state in a four-entry register that rotates by one for every
  // channel it processes, so the entry at position 0 always belongs to the
  // channel at its input.
  logic [3:0][23:0] group_value;
  logic [2:0]       send_count;
  logic             send_valid;

  assign send_valid = send_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_value <= '0;
      send_count  <= '0;
    end else if (group_end) begin
      group_value <= integrator3_next;
      send_count  <= 3'd4;
    end else if (send_valid) begin
      group_value <= {24'd0, group_value[3:1]};
      send_count  <= send_count - 3'd1;
    end
  end

  // Comb stages
  logic [3:0][23:0] comb0_previous;
  logic [3:0][23:0] comb1_previous;
  logic [3:0][23:0] comb2_previous;
  logic [23:0]      comb1;
  logic [23:0]      comb2;
  logic [23:0]      comb3_full;
  logic [11:0]      decimated;
  logic             comb1_valid;
  logic             comb2_valid;
  logic             comb3_valid;

  // Keep the last comb scaled back to 12 bits
  assign comb3_full = add_carry(comb2, ~comb2_previous[0], 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_valid <= 1'b0;
      comb2_valid <= 1'b0;
      comb3_valid <= 1'b0;
      comb1       <= '0;
      comb2       <= '0;
      decimated   <= '0;
    end else begin
      comb1_valid <= send_valid;
      comb2_valid <= comb1_valid;
      comb3_valid <= comb2_valid;
      comb1       <= add_carry(group_value[0], ~comb0_previous[0], 1'b1);
      comb2       <= add_carry(comb1, ~comb1_previous[0], 1'b1);
      decimated   <= comb3_full[23:12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb0_previous <= '0;
      comb1_previous <= '0;
      comb2_previous <= '0;
    end else begin
      if (send_valid) begin
        comb0_previous <= {group_value[0], comb0_previous[3:1]};
      end
      if (comb1_valid) begin
        comb1_previous <= {comb1, comb1_previous[3:1]};
      end
      if (comb2_valid) begin
        comb2_previous <= {comb2, comb2_previous[3:1]};
      end
    end
  end

  // Compensation filter
  logic [3:0][11:0] history1;
  logic [3:0][11:0] history2;
  logic [3:0][11:0] history3;
  logic [3:0][11:0] history4;
  logic [17:0]      filter_sum;
  logic [13:0]      filter_scaled;
  logic [11:0]      filter_output;
  logic [3:0][11:0] output_word;
  logic [1:0]       output_count;

  // Weight the history of the channel
  assign filter_sum = {{2{history2[0][11]}}, history2[0], 4'd0}
                    + {{5{history2[0][11]}}, history2[0], 1'b0}
                    - {{6{decimated[11]}}, decimated}
                    - {{6{history4[0][11]}}, history4[0]};

  // Saturate to 12 bits
  assign filter_scaled = filter_sum[17:4];

  always_comb begin
    if (filter_scaled[13] && !(&filter_scaled[12:11])) begin
      filter_output = 12'h800;
    end else if (!filter_scaled[13] && (|filter_scaled[12:11])) begin
      filter_output = 12'h7ff;
    end else begin
      filter_output = filter_scaled[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1     <= '0;
      history2     <= '0;
      history3     <= '0;
      history4     <= '0;
      output_word  <= '0;
      output_count <= '0;
    end else if (comb3_valid) begin
      history1     <= {decimated, history1[3:1]};
      history2     <= {history1[0], history2[3:1]};
      history3     <= {history2[0], history3[3:1]};
      history4     <= {history3[0], history4[3:1]};
      output_word  <= {filter_output, output_word[3:1]};
      output_count <= output_count + 2'd1;
    end
  end

  // Offer the word once all four channels are filtered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= comb3_valid && (output_count == 2'd3);
    end
  end

  assign sample_data = output_word;

  // Run and stop at a group boundary
  logic pipeline_busy;

  assign pipeline_busy = group_end || send_valid || comb1_valid || comb2_valid || comb3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      accepting   <= 1'b0;
      stop_ack    <= 1'b1;
    end else begin
      group_count <= group_count_next;
      accepting   <= run || (group_count_next != 4'd0);
      stop_ack    <= !run && (group_count_next == 4'd0) && !pipeline_busy;
    end
  end

endmodule
