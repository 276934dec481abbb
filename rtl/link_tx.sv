// Estimate link buffer

module link_tx (
  input  logic        clk,
  input  logic        rst_n,

  // estimates from the interpolator
  input  logic        estimate_valid,
  output logic        estimate_ready,
  input  logic [31:0] estimate_data,
  input  logic        estimate_first,
  input  logic        estimate_last,
  input  logic        estimate_antenna,
  input  logic [3:0]  estimate_symbol,
  output logic        last_sent,

  // estimate link
  output logic        est_valid,
  input  logic        est_ready,
  output logic [31:0] est_data,
  output logic        est_first,
  output logic        est_last,
  output logic        est_ant,
  output logic [3:0]  est_sym,

  // stop handshake with control
  input  logic        stop_req,
  input  logic        fft_ready,
  input  logic        output_pending,
  output logic        stop_ack
);

  logic [38:0] incoming;
  logic [38:0] head;
  logic        head_valid;
  logic [38:0] skid;
  logic        skid_valid;
  logic        accept;
  logic        transfer;
  logic        head_free;
  logic        head_valid_next;
  logic        skid_valid_next;

  assign incoming  = {estimate_symbol, estimate_antenna, estimate_last, estimate_first, estimate_data};
  assign accept    = estimate_valid && estimate_ready;
  assign transfer  = est_valid && est_ready;
  assign head_free = !head_valid || transfer;

  // Fill skid while head waits
  assign head_valid_next = head_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  // Move estimates through the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      head_valid     <= 1'b0;
      skid           <= '0;
      skid_valid     <= 1'b0;
      estimate_ready <= 1'b0;
      est_valid      <= 1'b0;
    end else begin
      if (head_free) begin
        if (skid_valid) begin
          head <= skid;
        end else if (accept) begin
          head <= incoming;
        end
      end
      if (accept && !head_free) begin
        skid <= incoming;
      end
      head_valid     <= head_valid_next;
      skid_valid     <= skid_valid_next;
      estimate_ready <= !skid_valid_next;

      // Offer nothing new during stops
      est_valid <= head_valid_next && (!stop_req || (est_valid && !est_ready));
    end
  end

  assign est_data  = head[31:0];
  assign est_first = head[32];
  assign est_last  = head[33];
  assign est_ant   = head[34];
  assign est_sym   = head[38:35];

  // Report subframe end and stop
  // With output pending, the stop waits until an estimate is held in the
  // head, because a fill frozen by the stop would delay the restart by the
  // rest of the fill.
  assign last_sent = transfer && est_last;
  assign stop_ack  = stop_req && !fft_ready && !est_valid && (head_valid || !output_pending);

endmodule
