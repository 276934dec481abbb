// Delay-spread estimator

module est_spread (
  input  logic        clk,
  input  logic        rst_n,

  // LS values written
  input  logic        write_valid,
  input  logic        write_antenna,
  input  logic [1:0]  write_slot,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,

  // class of last finished subframe
  output logic [2:0]  spread_class
);

  // Take h = LS >>> 8
  logic              take;
  logic              sample_pair;
  logic              sample_clear;
  logic              sample_final;
  logic signed [7:0] current_i;
  logic signed [7:0] current_q;
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;

  assign take = write_valid && !write_slot[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pair  <= 1'b0;
      sample_clear <= 1'b0;
      sample_final <= 1'b0;
      current_i    <= '0;
      current_q    <= '0;
      previous_i   <= '0;
      previous_q   <= '0;
    end else if (take) begin
      sample_pair  <= write_word != 10'd0;
      sample_clear <= write_slot == 2'd0 && !write_antenna && write_word == 10'd0;
      sample_final <= write_slot == 2'd1 && write_antenna && write_word == 10'd599;
      current_i    <= write_data[15:8];
      current_q    <= write_data[31:24];
      previous_i   <= current_i;
      previous_q   <= current_q;
    end
  end

  // Multiply in two phases
  logic               phase_in;
  logic               phase_quadrature;
  logic signed [7:0]  factor_i;
  logic signed [7:0]  factor_q;
  logic signed [7:0]  square_base;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [15:0] square;

  // Pilots of one row are two words apart, so the second phase normally ends before the next sample.
  // A sample that comes sooner drops the second phase of the one before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_in         <= 1'b0;
      phase_quadrature <= 1'b0;
    end else begin
      phase_in         <= take;
      phase_quadrature <= phase_in && !take;
    end
  end

  assign factor_i    = phase_quadrature ? previous_q : previous_i;
  assign factor_q    = phase_quadrature ? previous_i : previous_q;
  assign square_base = phase_quadrature ? current_q : current_i;
  assign product_i   = factor_i * current_i;
  assign product_q   = factor_q * current_q;
  assign square      = square_base * square_base;

  // Form correlation and power terms
  logic               term_valid;
  logic               term_quadrature;
  logic               term_pair;
  logic               term_clear;
  logic               term_final;
  logic signed [16:0] term_correlation;
  logic [14:0]        term_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid       <= 1'b0;
      term_quadrature  <= 1'b0;
      term_pair        <= 1'b0;
      term_clear       <= 1'b0;
      term_final       <= 1'b0;
      term_correlation <= '0;
      term_power       <= '0;
    end else begin
      term_valid       <= phase_in || phase_quadrature;
      term_quadrature  <= phase_quadrature;
      term_pair        <= sample_pair;
      term_clear       <= phase_in && sample_clear;
      term_final       <= phase_quadrature && sample_final;
      term_correlation <= phase_quadrature ? 17'(product_i) - 17'(product_q) : 17'(product_i) + 17'(product_q);
      term_power       <= square[14:0];
    end
  end

  // Accumulate, then search class
  logic [29:0] correlation_i;
  logic [29:0] correlation_q;
  logic [26:0] power;
  logic [2:0]  count;
  logic [3:0]  step;
  logic [29:0] correlation_sum;
  logic [29:0] absolute_i;
  logic [29:0] absolute_q;
  logic [26:0] magnitude;
  logic        i_not_below_q;

  // The sums stay below 2^27 in size, so 27 bits hold the magnitude and 30 bits hold 8 mag and 7 P.
  // The class search reuses the two correlation registers, first for the magnitudes, then for 8 mag
  // and the falling bound (8 - i) P, and one comparator serves both the magnitude and the search.
  assign correlation_sum = (term_quadrature ? correlation_q : correlation_i) + 30'(term_correlation);
  assign absolute_i      = correlation_i[29] ? -correlation_i : correlation_i;
  assign absolute_q      = correlation_q[29] ? -correlation_q : correlation_q;
  assign i_not_below_q   = correlation_i >= correlation_q;
  assign magnitude       = i_not_below_q
                         ? correlation_i[26:0] + 27'(correlation_q[26:1])
                         : correlation_q[26:0] + 27'(correlation_i[26:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_i <= '0;
      correlation_q <= '0;
      power         <= '0;
      count         <= '0;
      step          <= '0;
      spread_class  <= '0;
    end else if (step == 4'd0) begin
      if (term_valid) begin
        if (term_clear) begin
          correlation_i <= '0;
          correlation_q <= '0;
          power         <= 27'(term_power);
        end else begin
          power <= power + 27'(term_power);
          if (term_pair && term_quadrature) begin
            correlation_q <= correlation_sum;
          end else if (term_pair) begin
            correlation_i <= correlation_sum;
          end
        end
        if (term_final) begin
          step <= 4'd1;
        end
      end
    end else begin
      step <= step + 4'd1;
      case (step)
        4'd1: begin
          correlation_i <= absolute_i;
          correlation_q <= absolute_q;
        end
        4'd2: begin
          correlation_i <= {magnitude, 3'b0};
          correlation_q <= {power, 3'b0} - 30'(power);
          count         <= '0;
        end
        4'd10: begin
          spread_class <= count;
          step         <= 4'd0;
        end
        default: begin

          // Count the bounds 7 P down to P that lie above 8 mag
          if (!i_not_below_q) begin
            count <= count + 3'd1;
          end
          correlation_q <= correlation_q - 30'(power);
        end
      endcase
    end
  end

endmodule
