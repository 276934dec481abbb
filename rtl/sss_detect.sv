// SSS detector

module sss_detect
  import sss_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cp_extended,
  input  logic        sample_strobe,
  input  logic [15:0] history_signs,
  input  logic        history_step,
  input  logic        history_first,
  input  logic        window_end,
  input  logic [1:0]  window_root,
  input  logic [13:0] window_index,
  input  logic [13:0] window_size,
  input  logic        restart,
  output logic        sss_valid,
  output logic [7:0]  n_id1,
  output logic [1:0]  n_id2,
  output logic        half_frame,
  output logic [13:0] sss_index,
  output logic        sss_toggle
);

  // Add with a carry in
  function automatic logic [15:0] add_carry(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    return a + b + 16'(carry_in);
  endfunction

  // Build C(m) + S(m) or C(m) - S(m) for m = 0 to 127
  function automatic logic [1151:0] trig_table(input logic subtract);
    logic signed [8:0] cosine;
    logic signed [8:0] sine;
    logic [1151:0]     entries;
    for (int m = 0; m < 128; m++) begin
      cosine              = 9'($signed(SSS_COS[8 * m +: 8]));
      sine                = 9'($signed(SSS_SIN[8 * m +: 8]));
      entries[9 * m +: 9] = subtract ? cosine - sine : cosine + sine;
    end
    return entries;
  endfunction

  localparam logic [1151:0] SUM_TABLE        = trig_table(1'b0);
  localparam logic [1151:0] DIFFERENCE_TABLE = trig_table(1'b1);

  // Subcarrier k of element list position p, modulo 128
  // The list holds the even elements 0, 2 to 60 and then the odd elements
  // 1, 3 to 61, so that the even search can start halfway through the DFT.
  function automatic logic [6:0] subcarrier_step(input logic [5:0] position);
    if (position < 6'd16) begin
      return 7'(2 * position - 31);
    end else if (position < 6'd31) begin
      return 7'(2 * position - 30);
    end else if (position < 6'd46) begin
      return 7'(2 * position - 92);
    end else begin
      return 7'(2 * position - 91);
    end
  endfunction

  // Sum nine signed terms and a correction as a balanced tree
  function automatic logic [12:0] tree_sum(input logic [8:0][8:0] term, input logic [4:0] correction);
    logic [9:0][12:0] level;
    for (int p = 0; p < 9; p++) begin
      level[p] = 13'($signed(term[p]));
    end
    level[9] = 13'(correction);
    for (int width = 10; width > 1; width = (width + 1) / 2) begin
      for (int p = 0; p < width / 2; p++) begin
        level[p] = level[2 * p] + level[2 * p + 1];
      end
      if (width % 2 == 1) begin
        level[width / 2] = level[width - 1];
      end
    end
    return level[0];
  endfunction

  // Recorder states
  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_START,
    RECORD_LOAD,
    RECORD_WAIT,
    RECORD_ARM,
    RECORD_COPY
  } record_state_t;

  record_state_t record_state;
  logic [14:0]   countdown;
  logic          record_skip;
  logic [1:0]    record_root;
  logic [13:0]   record_index;
  logic          record_copy;
  logic          record_done;
  logic          countdown_past;
  logic [14:0]   countdown_start;

  assign countdown_past = countdown[14] || (countdown[13:0] < 14'd126);
  assign record_copy    = ((record_state == RECORD_ARM) && history_first && !record_skip)
                       || ((record_state == RECORD_COPY) && history_step);
  assign record_done    = (record_state == RECORD_COPY) && !history_step;

  // Count from the window end to sample g + 125, with g = n* - 127 - D + W
  // The count i* - 1 - D is the distance from the last sample of the window
  // to g + 125. While it is below 126, g is past and a window length is added.
  // The count starts from the recorded index, a cycle after the window end,
  // so that no path runs from the PSS bank's result registers through the
  // adder: the next sample strobe comes at least 32 cycles after the window
  // end, and the start and load cycles take at most four.
  assign countdown_start = 15'(add_carry(16'(record_index), cp_extended ? 16'(-(1 + 160)) : 16'(-(1 + 137)), 1'b0));

  // Copy the record from the PSS history during the steps of sample g + 127
  // The strobe of a sample comes 48 cycles after the bank takes it, so the
  // next sample may already be stepping. At the strobe of g + 125 a stepping
  // bank therefore holds g + 126, and the copy waits for the first step of
  // the sample after it. This needs a strobe latency of 33 to 65 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= RECORD_IDLE;
      countdown    <= '0;
      record_skip  <= 1'b0;
      record_root  <= '0;
      record_index <= '0;
    end else if (restart) begin
      record_state <= RECORD_IDLE;
    end else if (window_end && (record_state == RECORD_IDLE)) begin
      record_state <= RECORD_START;
      record_root  <= window_root;
      record_index <= window_index;
    end else begin
      case (record_state)
        RECORD_START: begin
          countdown    <= countdown_start;
          record_state <= RECORD_LOAD;
        end
        RECORD_LOAD: begin
          if (countdown_past) begin
            countdown <= 15'(add_carry(16'(countdown), 16'(window_size), 1'b0));
          end else begin
            record_state <= RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (sample_strobe) begin
            countdown <= countdown - 15'd1;
            if (countdown == 15'd1) begin
              record_state <= RECORD_ARM;
              record_skip  <= !history_step;
            end
          end
        end
        RECORD_ARM: begin
          if (history_first) begin
            record_skip <= 1'b0;
            if (!record_skip) begin
              record_state <= RECORD_COPY;
            end
          end
        end
        RECORD_COPY: begin
          if (record_done) begin
            record_state <= RECORD_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Sign bits of the 128 recorded samples
  // Quarter s is filled from segment s of the PSS history, which shows sample
  // g + 32 s + p in step p, so the four quarters load in parallel. The record
  // then rotates once per DFT round, so position 0 holds sample g + t at step
  // t of every round.
  logic [127:0][3:0] record_ring;
  logic              decode_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ring <= '0;
    end else if (record_copy) begin
      for (int s = 0; s < 4; s++) begin
        record_ring[32 * s +: 32] <= {history_signs[4 * s +: 4], record_ring[32 * s + 1 +: 31]};
      end
    end else if (decode_issue) begin
      record_ring <= {record_ring[0], record_ring[127:1]};
    end
  end

  // Decode job
  logic [1:0]  decode_root;
  logic [13:0] decode_index;
  logic [4:0]  decode_round;
  logic [6:0]  decode_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_issue <= 1'b0;
      decode_root  <= '0;
      decode_index <= '0;
      decode_round <= '0;
      decode_step  <= '0;
    end else if (restart) begin
      decode_issue <= 1'b0;
    end else if (record_done) begin
      decode_issue <= 1'b1;
      decode_root  <= record_root;
      decode_index <= record_index;
      decode_round <= '0;
      decode_step  <= '0;
    end else if (decode_issue) begin
      decode_step <= decode_step + 7'd1;
      if (decode_step == 7'd127) begin
        decode_round <= decode_round + 5'd1;
        if (decode_round == 5'd30) begin
          decode_issue <= 1'b0;
        end
      end
    end
  end

  // DFT step
  logic [6:0] angle0;
  logic [6:0] angle1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle0 <= '0;
      angle1 <= '0;
    end else if (restart) begin
      angle0 <= '0;
      angle1 <= '0;
    end else if (decode_issue) begin
      if (decode_step == 7'd127) begin
        angle0 <= '0;
        angle1 <= '0;
      end else begin
        angle0 <= angle0 + subcarrier_step({decode_round, 1'b0});
        angle1 <= angle1 + subcarrier_step({decode_round, 1'b1});
      end
    end
  end

  // Look up C + S and C - S of both bins
  logic             lookup_valid;
  logic             lookup_first;
  logic             lookup_last;
  logic [4:0]       lookup_round;
  logic [3:0]       lookup_signs;
  logic [1:0][8:0]  lookup_sum;
  logic [1:0][8:0]  lookup_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid      <= 1'b0;
      lookup_first      <= 1'b0;
      lookup_last       <= 1'b0;
      lookup_round      <= '0;
      lookup_signs      <= '0;
      lookup_sum        <= '0;
      lookup_difference <= '0;
    end else begin
      lookup_valid <= decode_issue && !restart;
      if (decode_issue) begin
        lookup_first         <= decode_step == 7'd0;
        lookup_last          <= decode_step == 7'd127;
        lookup_round         <= decode_round;
        lookup_signs         <= record_ring[0];
        lookup_sum[0]        <= SUM_TABLE[9 * angle0 +: 9];
        lookup_sum[1]        <= SUM_TABLE[9 * angle1 +: 9];
        lookup_difference[0] <= DIFFERENCE_TABLE[9 * angle0 +: 9];
        lookup_difference[1] <= DIFFERENCE_TABLE[9 * angle1 +: 9];
      end
    end
  end

  // Accumulate two bins of both antennas
  // A clear sign bit stands for +1. With U = C + S and V = C - S the term
  // (qI, qQ)(C, -S) is (+-U or +-V, +-V or +-U), chosen by the two sign bits.
  logic [1:0][1:0][15:0] bin_i;
  logic [1:0][1:0][15:0] bin_q;
  logic [1:0][1:0][15:0] bin_i_next;
  logic [1:0][1:0][15:0] bin_q_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 2; a++) begin
        logic        negative_i;
        logic        negative_q;
        logic [8:0]  operand_i;
        logic [8:0]  operand_q;
        logic [15:0] base_i;
        logic [15:0] base_q;

        // Pick U or V for each part
        negative_i = lookup_signs[2 * a];
        negative_q = lookup_signs[2 * a + 1];
        operand_i  = (negative_i ^ negative_q) ? lookup_difference[b] : lookup_sum[b];
        operand_q  = (negative_i ^ negative_q) ? lookup_sum[b] : lookup_difference[b];
        base_i     = lookup_first ? 16'd0 : bin_i[b][a];
        base_q     = lookup_first ? 16'd0 : bin_q[b][a];

        // Add or subtract it
        bin_i_next[b][a] = add_carry(base_i, 16'($signed(operand_i)) ^ {16{negative_i}}, negative_i);
        bin_q_next[b][a] = add_carry(base_q, 16'($signed(operand_q)) ^ {16{negative_q}}, negative_q);
      end
    end
  end

  logic       store_pending;
  logic [4:0] store_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_i         <= '0;
      bin_q         <= '0;
      store_pending <= 1'b0;
      store_round   <= '0;
    end else begin
      store_pending <= lookup_valid && lookup_last && !restart;
      store_round   <= lookup_round;
      if (lookup_valid) begin
        bin_i <= bin_i_next;
        bin_q <= bin_q_next;
      end
    end
  end

  // Store bins as sums and differences of element pairs
  // Slot 15 of round 15 holds odd element 0 alone, and even element 30 goes
  // to the single store. After round 15 the slots hold the even pairs, and
  // after round 30 they hold odd element 0 and the odd pairs.
  logic [15:0][1:0][1:0][8:0] pair_sum;
  logic [15:0][1:0][1:0][8:0] pair_difference;
  logic [1:0][1:0][7:0]       single;
  logic [1:0][1:0][8:0]       new_sum;
  logic [1:0][1:0][8:0]       new_difference;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int part = 0; part < 2; part++) begin
        logic [7:0] first;
        logic [7:0] second;

        // Scale the two bins by 1/256
        first  = (part == 0) ? bin_i[0][a][15:8] : bin_q[0][a][15:8];
        second = (part == 0) ? bin_i[1][a][15:8] : bin_q[1][a][15:8];

        // Pair them
        if (store_round == 5'd15) begin
          new_sum[a][part]        = 9'($signed(second));
          new_difference[a][part] = 9'($signed(second));
        end else begin
          new_sum[a][part]        = 9'(add_carry(16'($signed(first)), 16'($signed(second)), 1'b0));
          new_difference[a][part] = 9'(add_carry(16'($signed(first)), ~16'($signed(second)), 1'b1));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum        <= '0;
      pair_difference <= '0;
      single          <= '0;
    end else if (store_pending) begin
      pair_sum        <= {new_sum, pair_sum[15:1]};
      pair_difference <= {new_difference, pair_difference[15:1]};
      if (store_round == 5'd15) begin
        single[0][0] <= bin_i[0][0][15:8];
        single[0][1] <= bin_q[0][0][15:8];
        single[1][0] <= bin_i[0][1][15:8];
        single[1][1] <= bin_q[0][1][15:8];
      end
    end
  end

  // Start the searches once their elements are stored
  logic       search_start;
  logic       search_start_odd;
  logic       search_active;
  logic       search_odd;
  logic [4:0] search_shift;
  logic [4:0] first_shift;
  logic [30:0] shift_negative;
  logic [30:0] weight_negative;
  logic [30:0] odd_weight;
  logic [30:0] even_weight;

  // Weight the elements by c0, or by c1 and z
  // A right shift of the doubled sequence by r gives entry (m + r) mod 31 at m.
  logic [61:0] c_doubled;
  logic [61:0] z_doubled;

  assign c_doubled   = {SSS_C_NEG, SSS_C_NEG};
  assign z_doubled   = {SSS_Z_NEG, SSS_Z_NEG};
  assign even_weight = 31'(c_doubled >> decode_root);
  assign odd_weight  = 31'(c_doubled >> (decode_root + 3'd3)) ^ 31'(z_doubled >> first_shift[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start     <= 1'b0;
      search_start_odd <= 1'b0;
      search_active    <= 1'b0;
      search_odd       <= 1'b0;
      search_shift    <= '0;
      shift_negative  <= '0;
      weight_negative <= '0;
    end else if (restart) begin
      search_start  <= 1'b0;
      search_active <= 1'b0;
    end else begin
      search_start     <= store_pending && ((store_round == 5'd15) || (store_round == 5'd30));
      search_start_odd <= store_round == 5'd30;
      if (search_start) begin
        search_active   <= 1'b1;
        search_odd      <= search_start_odd;
        search_shift    <= '0;
        shift_negative  <= SSS_S_NEG;
        weight_negative <= search_start_odd ? odd_weight : even_weight;
      end else if (search_active) begin
        search_shift   <= search_shift + 5'd1;
        shift_negative <= {shift_negative[0], shift_negative[30:1]};
        if (search_shift == 5'd30) begin
          search_active <= 1'b0;
        end
      end
    end
  end

  // Form the signs of one shift
  // The signs are registered ahead of the terms, because the mode select and
  // the 17-term sum together do not fit one cycle. The slots are reloaded only
  // between rounds, long after the last shift of a search has left this stage.
  logic [30:0] element_negative;
  logic [15:0] slot_present_next;
  logic [15:0] slot_first_negative_next;
  logic [15:0] slot_second_negative_next;
  logic [16:0] term_carry;
  logic [4:0]  carry_count_next;

  assign element_negative = weight_negative ^ shift_negative;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      if (!search_odd) begin
        slot_present_next[p]         = p < 15;
        slot_first_negative_next[p]  = element_negative[(2 * p) % 31];
        slot_second_negative_next[p] = element_negative[(2 * p + 1) % 31];
      end else if (p == 0) begin
        slot_present_next[p]         = 1'b1;
        slot_first_negative_next[p]  = element_negative[0];
        slot_second_negative_next[p] = element_negative[0];
      end else begin
        slot_present_next[p]         = 1'b1;
        slot_first_negative_next[p]  = element_negative[2 * p - 1];
        slot_second_negative_next[p] = element_negative[2 * p];
      end
      term_carry[p] = slot_present_next[p] && slot_first_negative_next[p];
    end
    term_carry[16] = !search_odd && element_negative[30];
  end

  always_comb begin
    carry_count_next = '0;
    for (int p = 0; p < 17; p++) begin
      carry_count_next = carry_count_next + 5'(term_carry[p]);
    end
  end

  logic        sign_valid;
  logic [4:0]  sign_shift;
  logic [15:0] slot_present;
  logic [15:0] slot_first_negative;
  logic [15:0] slot_second_negative;
  logic        single_present;
  logic        single_negative;
  logic [4:0]  carry_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid           <= 1'b0;
      sign_shift           <= '0;
      slot_present         <= '0;
      slot_first_negative  <= '0;
      slot_second_negative <= '0;
      single_present       <= 1'b0;
      single_negative      <= 1'b0;
      carry_count          <= '0;
    end else begin
      sign_valid           <= search_active && !restart;
      sign_shift           <= search_shift;
      slot_present         <= slot_present_next;
      slot_first_negative  <= slot_first_negative_next;
      slot_second_negative <= slot_second_negative_next;
      single_present       <= !search_odd;
      single_negative      <= element_negative[30];
      carry_count          <= carry_count_next;
    end
  end

  // Correlate each antenna and part
  // The terms are summed in four groups of four or five, which are
  // registered before the last add. A sum in two halves of nine and eight
  // terms needed about 11.8 ns from the sign registers at the slow corner
  // (u_sss.slot_first_negative to u_sss.half_sum, -2.811 ns before repair
  // at global route in run R1, -1.368 ns after it in run Q3), so two of its
  // adder levels move to the stage of the last add. The latency is
  // unchanged, and every sum is taken modulo 2^13 as before.
  logic [1:0][1:0][3:0][12:0] quarter_sum;
  logic [1:0][1:0][3:0][12:0] quarter_sum_next;
  logic [1:0][1:0][12:0]      correlation;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int part = 0; part < 2; part++) begin
        logic [16:0][8:0] term;

        // Take the pair sum or difference, negated by its first sign
        for (int p = 0; p < 16; p++) begin
          logic [8:0] pair_value;
          pair_value = (slot_first_negative[p] ^ slot_second_negative[p]) ? pair_difference[p][a][part]
                                                                           : pair_sum[p][a][part];
          term[p] = slot_present[p] ? (pair_value ^ {9{slot_first_negative[p]}}) : 9'd0;
        end
        term[16] = single_present ? (9'($signed(single[a][part])) ^ {9{single_negative}}) : 9'd0;

        // Add the terms in four groups
        quarter_sum_next[a][part][0] = tree_sum({36'd0, term[4:0]}, 5'd0);
        quarter_sum_next[a][part][1] = tree_sum({45'd0, term[8:5]}, 5'd0);
        quarter_sum_next[a][part][2] = tree_sum({45'd0, term[12:9]}, 5'd0);
        quarter_sum_next[a][part][3] = tree_sum({45'd0, term[16:13]}, carry_count);
      end
    end
  end

  // Score each shift as the sum of the antenna magnitudes
  logic                  quarter_valid;
  logic [4:0]            quarter_shift;
  logic                  correlation_valid;
  logic [4:0]            correlation_shift;
  logic                  absolute_valid;
  logic [4:0]            absolute_shift;
  logic [1:0][1:0][11:0] absolute;
  logic                  ordered_valid;
  logic [4:0]            ordered_shift;
  logic [1:0][11:0]      larger;
  logic [1:0][11:0]      smaller;
  logic                  score_valid;
  logic [4:0]            score_shift;
  logic [13:0]           score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid     <= 1'b0;
      quarter_shift     <= '0;
      quarter_sum       <= '0;
      correlation_valid <= 1'b0;
      correlation_shift <= '0;
      correlation       <= '0;
      absolute_valid    <= 1'b0;
      absolute_shift    <= '0;
      absolute          <= '0;
      ordered_valid     <= 1'b0;
      ordered_shift     <= '0;
      larger            <= '0;
      smaller           <= '0;
      score_valid       <= 1'b0;
      score_shift       <= '0;
      score             <= '0;
    end else begin
      quarter_valid     <= sign_valid && !restart;
      quarter_shift     <= sign_shift;
      quarter_sum       <= quarter_sum_next;
      correlation_valid <= quarter_valid && !restart;
      correlation_shift <= quarter_shift;
      absolute_valid    <= correlation_valid && !restart;
      absolute_shift    <= correlation_shift;
      ordered_valid     <= absolute_valid && !restart;
      ordered_shift     <= absolute_shift;
      score_valid       <= ordered_valid && !restart;
      score_shift       <= ordered_shift;
      for (int a = 0; a < 2; a++) begin
        for (int part = 0; part < 2; part++) begin
          correlation[a][part] <= quarter_sum[a][part][0] + quarter_sum[a][part][1]
                                  + quarter_sum[a][part][2] + quarter_sum[a][part][3];
        end

        // Drop the signs
        for (int part = 0; part < 2; part++) begin
          absolute[a][part] <= 12'(add_carry(16'(correlation[a][part][11:0] ^ {12{correlation[a][part][12]}}), 16'd0,
                                              correlation[a][part][12]));
        end

        // Order the pair
        if (absolute[a][0] >= absolute[a][1]) begin
          larger[a]  <= absolute[a][0];
          smaller[a] <= absolute[a][1];
        end else begin
          larger[a]  <= absolute[a][1];
          smaller[a] <= absolute[a][0];
        end
      end

      // Add the two magnitudes
      score <= 14'(add_carry(add_carry(16'(larger[0]), 16'(smaller[0][11:1]), 1'b0),
                              add_carry(16'(larger[1]), 16'(smaller[1][11:1]), 1'b0), 1'b0));
    end
  end

  // Keep the first shift with the largest score
  logic [13:0] best_score;
  logic [4:0]  best_shift;
  logic [4:0]  second_shift;
  logic        second_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score   <= '0;
      best_shift   <= '0;
      first_shift  <= '0;
      second_shift <= '0;
      second_ready <= 1'b0;
    end else begin
      second_ready <= 1'b0;
      if (score_valid && !restart) begin
        if ((score_shift == 5'd0) || (score > best_score)) begin
          best_score <= score;
          best_shift <= score_shift;
        end
      end
      if (score_valid && !restart && (score_shift == 5'd30)) begin
        if (search_odd) begin
          second_shift <= ((score_shift == 5'd0) || (score > best_score)) ? score_shift : best_shift;
          second_ready <= 1'b1;
        end else begin
          first_shift <= ((score_shift == 5'd0) || (score > best_score)) ? score_shift : best_shift;
        end
      end
    end
  end

  // Group the table of 3GPP TS 36.211 section 6.11.2.1 by m1 - m0
  // The table lists N_ID1 in runs of equal m1 - m0 with m0 counting up from 0,
  // so each run needs only its first N_ID1 and its length. A distance of 0,
  // from equal shifts, has length 0 and matches nothing.
  function automatic logic [63:0] group_table(input logic lengths);
    logic [63:0] entries;
    int          distance;
    entries = '0;
    for (int n = 167; n >= 0; n--) begin
      distance = int'(SSS_M1[5 * n +: 5]) - int'(SSS_M0[5 * n +: 5]);
      if (distance > 0 && distance < 8) begin
        if (lengths) begin
          entries[8 * distance +: 8] = entries[8 * distance +: 8] + 8'd1;
        end else begin
          entries[8 * distance +: 8] = 8'(n);
        end
      end
    end
    return entries;
  endfunction

  localparam logic [63:0] GROUP_FIRST  = group_table(1'b0);
  localparam logic [63:0] GROUP_LENGTH = group_table(1'b1);

  // Resolve the half frame and N_ID1
  logic       subframe_five;
  logic [4:0] m0;
  logic [4:0] m1;
  logic [4:0] distance;
  logic       pair_known;
  logic [7:0] group_first;
  logic [7:0] group_length;

  assign subframe_five = !(first_shift < second_shift);
  assign m0            = subframe_five ? second_shift : first_shift;
  assign m1            = subframe_five ? first_shift : second_shift;
  assign distance      = m1 - m0;
  assign group_first   = GROUP_FIRST[8 * distance[2:0] +: 8];
  assign group_length  = GROUP_LENGTH[8 * distance[2:0] +: 8];
  assign pair_known    = (distance < 5'd8) && ({3'd0, m0} < group_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_valid  <= 1'b0;
      n_id1      <= '0;
      n_id2      <= '0;
      half_frame <= 1'b0;
      sss_index  <= '0;
      sss_toggle <= 1'b0;
    end else if (second_ready && !restart) begin
      sss_valid  <= pair_known;
      n_id1      <= pair_known ? group_first + {3'd0, m0} : 8'd0;
      n_id2      <= decode_root;
      half_frame <= subframe_five;
      sss_index  <= decode_index;
      sss_toggle <= !sss_toggle;
    end
  end

endmodule
