// RS extractor

module est_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  mbsfn_id,

  // words from link_rx
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_first,
  input  logic        word_antenna,
  input  logic [3:0]  word_symbol,
  input  logic [3:0]  word_subframe,

  // free words per antenna
  input  logic [9:0]  writable_words_0,
  input  logic [9:0]  writable_words_1,

  // LS values written
  output logic        write_valid,
  output logic        write_antenna,
  output logic [1:0]  write_slot,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,

  // six RS rows written
  output logic        subframe_stored,

  // a word of a kept RS row is in the pipeline
  output logic        kept_word_held
);

  localparam logic [2:0] NO_ROW = 3'd6;

  logic advance;

  // Classify the row
  logic       rs_symbol;
  logic [1:0] symbol_slot;
  logic [2:0] symbol_row;
  logic [7:0] symbol_factor;

  always_comb begin
    rs_symbol     = 1'b1;
    symbol_slot   = 2'd0;
    symbol_factor = 8'd10;
    case (word_symbol)
      4'd2: begin
        symbol_slot   = 2'd0;
        symbol_factor = 8'd10;
      end
      4'd6: begin
        symbol_slot   = 2'd1;
        symbol_factor = 8'd15;
      end
      4'd10: begin
        symbol_slot   = 2'd2;
        symbol_factor = 8'd19;
      end
      default: begin
        rs_symbol = 1'b0;
      end
    endcase
    symbol_row = {symbol_slot, word_antenna};
  end

  // Accept RS rows in order.
  // A row out of order is discarded, and the extractor then waits for symbol 2, antenna 0.
  logic [2:0]  expected_row;
  logic        row_keep;
  logic [1:0]  row_slot;
  logic        row_antenna;
  logic [10:0] row_subcarrier;

  logic        entry_keep;
  logic [1:0]  entry_slot;
  logic        entry_antenna;
  logic [10:0] entry_subcarrier;
  logic        entry_pilot;
  logic        entry_complete;
  logic [7:0]  entry_factor;

  always_comb begin
    if (word_first) begin
      entry_keep       = rs_symbol && (symbol_row == 3'd0 || symbol_row == expected_row);
      entry_slot       = symbol_slot;
      entry_antenna    = word_antenna;
      entry_subcarrier = '0;
    end else begin
      entry_keep       = row_keep;
      entry_slot       = row_slot;
      entry_antenna    = row_antenna;
      entry_subcarrier = row_subcarrier + 11'd1;
    end
  end

  // Find pilots and subframe end
  assign entry_pilot    = entry_keep && (entry_subcarrier[0] == (entry_slot == 2'd1));
  assign entry_complete = entry_pilot && entry_slot == 2'd2 && entry_antenna && entry_subcarrier[10:1] == 10'd599;

  // Compute the c_init factor.
  // With ns = 2 sf for symbol 2 and 2 sf + 1 for symbols 6 and 10, 7 (ns + 1) + l + 1 is 14 sf plus 10, 15 or 19.
  assign entry_factor = 8'(word_subframe) * 8'd14 + symbol_factor;

  // Keep the row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_row   <= NO_ROW;
      row_keep       <= 1'b0;
      row_slot       <= '0;
      row_antenna    <= 1'b0;
      row_subcarrier <= '0;
    end else if (advance && word_valid) begin
      row_keep       <= entry_keep;
      row_slot       <= entry_slot;
      row_antenna    <= entry_antenna;
      row_subcarrier <= entry_subcarrier;
      if (word_first && rs_symbol) begin
        expected_row <= entry_keep ? symbol_row + 3'd1 : NO_ROW;
      end
    end
  end

  // Register word and factor
  logic        stage1_valid;
  logic [31:0] stage1_data;
  logic        stage1_start;
  logic        stage1_keep;
  logic        stage1_pilot;
  logic        stage1_complete;
  logic [1:0]  stage1_slot;
  logic        stage1_antenna;
  logic [9:0]  stage1_word;
  logic [7:0]  stage1_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_data     <= '0;
      stage1_start    <= 1'b0;
      stage1_keep     <= 1'b0;
      stage1_pilot    <= 1'b0;
      stage1_complete <= 1'b0;
      stage1_slot     <= '0;
      stage1_antenna  <= 1'b0;
      stage1_word     <= '0;
      stage1_factor   <= '0;
    end else if (advance) begin
      stage1_valid    <= word_valid;
      stage1_data     <= word_data;
      stage1_start    <= word_first && entry_keep;
      stage1_keep     <= word_valid && entry_keep;
      stage1_pilot    <= entry_pilot;
      stage1_complete <= entry_complete;
      stage1_slot     <= entry_slot;
      stage1_antenna  <= entry_antenna;
      stage1_word     <= entry_subcarrier[10:1];
      stage1_factor   <= entry_factor;
    end
  end

  // Multiply for c_init
  logic        stage2_valid;
  logic [31:0] stage2_data;
  logic        stage2_start;
  logic        stage2_keep;
  logic        stage2_pilot;
  logic        stage2_complete;
  logic [1:0]  stage2_slot;
  logic        stage2_antenna;
  logic [9:0]  stage2_word;
  logic [16:0] stage2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid    <= 1'b0;
      stage2_data     <= '0;
      stage2_start    <= 1'b0;
      stage2_keep     <= 1'b0;
      stage2_pilot    <= 1'b0;
      stage2_complete <= 1'b0;
      stage2_slot     <= '0;
      stage2_antenna  <= 1'b0;
      stage2_word     <= '0;
      stage2_product  <= '0;
    end else if (advance) begin
      stage2_valid    <= stage1_valid;
      stage2_data     <= stage1_data;
      stage2_start    <= stage1_valid && stage1_start;
      stage2_keep     <= stage1_keep;
      stage2_pilot    <= stage1_valid && stage1_pilot;
      stage2_complete <= stage1_complete;
      stage2_slot     <= stage1_slot;
      stage2_antenna  <= stage1_antenna;
      stage2_word     <= stage1_word;
      stage2_product  <= 17'(stage1_factor) * 17'({mbsfn_id, 1'b1});
    end
  end

  // Form c_init = 2^9 factor (2 N + 1) + N
  logic [30:0] c_init;
  logic [30:0] x2_start;

  assign c_init = {5'b0, stage2_product, 1'b0, mbsfn_id};

  // Advance x2 by 1660 steps
  always_comb begin
    x2_start = '0;
    for (int j = 0; j < 31; j++) begin
      if (c_init[j]) begin
        x2_start = x2_start ^ gold_pkg::GOLD_X2_COLUMNS[31*j +: 31];
      end
    end
  end

  // Align word with Gold bits
  logic        stage3_valid;
  logic [31:0] stage3_data;
  logic        stage3_keep;
  logic        stage3_pilot;
  logic        stage3_complete;
  logic [1:0]  stage3_slot;
  logic        stage3_antenna;
  logic [9:0]  stage3_word;
  logic [30:0] x1;
  logic [30:0] x2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid    <= 1'b0;
      stage3_data     <= '0;
      stage3_keep     <= 1'b0;
      stage3_pilot    <= 1'b0;
      stage3_complete <= 1'b0;
      stage3_slot     <= '0;
      stage3_antenna  <= 1'b0;
      stage3_word     <= '0;
    end else if (advance) begin
      stage3_valid    <= stage2_valid;
      stage3_data     <= stage2_data;
      stage3_keep     <= stage2_keep;
      stage3_pilot    <= stage2_pilot;
      stage3_complete <= stage2_complete;
      stage3_slot     <= stage2_slot;
      stage3_antenna  <= stage2_antenna;
      stage3_word     <= stage2_word;
    end
  end

  // Load or step Gold registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else if (advance) begin
      if (stage2_start) begin
        x1 <= gold_pkg::GOLD_X1_STATE;
        x2 <= x2_start;
      end else if (stage3_valid && stage3_pilot) begin
        x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
        x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
      end
    end
  end

  // Report kept words on their way to the store
  assign kept_word_held = stage1_keep || stage2_keep || stage3_keep;

  // Apply the slot guard
  logic [9:0] writable_words;
  logic       blocked;

  assign writable_words = stage3_antenna ? writable_words_1 : writable_words_0;

  // The limits lag the stored pulse by one cycle, so a pilot waits during the pulse.
  assign blocked    = stage3_valid && stage3_pilot && (subframe_stored || stage3_word >= writable_words);
  assign advance    = !blocked;
  assign word_ready = advance;

  // Multiply by conjugate and halve
  logic               a_negative;
  logic               b_negative;
  logic signed [15:0] received_i;
  logic signed [15:0] received_q;
  logic signed [16:0] i_times_a;
  logic signed [16:0] q_times_a;
  logic signed [16:0] i_times_b;
  logic signed [16:0] q_times_b;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [16:0] half_i;
  logic signed [16:0] half_q;
  logic [15:0]        ls_i;
  logic [15:0]        ls_q;

  assign a_negative = x1[0] ^ x2[0];
  assign b_negative = x1[1] ^ x2[1];
  assign received_i = stage3_data[15:0];
  assign received_q = stage3_data[31:16];
  assign i_times_a  = a_negative ? -17'(received_i) : 17'(received_i);
  assign q_times_a  = a_negative ? -17'(received_q) : 17'(received_q);
  assign i_times_b  = b_negative ? -17'(received_i) : 17'(received_i);
  assign q_times_b  = b_negative ? -17'(received_q) : 17'(received_q);
  assign sum_i      = 18'(i_times_a) + 18'(q_times_b);
  assign sum_q      = 18'(q_times_a) - 18'(i_times_b);
  assign half_i     = sum_i[17:1];
  assign half_q     = sum_q[17:1];

  // Saturate to 16 bits.
  // Only the upper limit can be reached, since the halved sums lie in -32768 to 32768.
  assign ls_i = (half_i > 17'sd32767) ? 16'h7FFF : half_i[15:0];
  assign ls_q = (half_q > 17'sd32767) ? 16'h7FFF : half_q[15:0];

  // Write the LS value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_antenna   <= 1'b0;
      write_slot      <= '0;
      write_word      <= '0;
      write_data      <= '0;
      subframe_stored <= 1'b0;
    end else begin
      write_valid     <= stage3_valid && stage3_pilot && advance;
      write_antenna   <= stage3_antenna;
      write_slot      <= stage3_slot;
      write_word      <= stage3_word;
      write_data      <= {ls_q, ls_i};
      subframe_stored <= stage3_valid && stage3_complete && advance;
    end
  end

endmodule
