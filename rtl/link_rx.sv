// FFT link buffer

module link_rx (
  input  logic        clk,
  input  logic        rst_n,

  // FFT link
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,
  input  logic        fft_first,
  input  logic        fft_ant,
  input  logic [3:0]  fft_sym,
  input  logic [3:0]  fft_subframe,

  // stop request from control
  input  logic        stop_req,

  // a word of an RS symbol is held
  output logic        rs_word_held,

  // words towards the extractor
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_first,
  output logic        word_antenna,
  output logic [3:0]  word_symbol,
  output logic [3:0]  word_subframe
);

  logic [41:0] incoming;
  logic [41:0] head;
  logic [41:0] skid;
  logic        skid_valid;
  logic        accept;
  logic        head_free;
  logic        skid_valid_next;

  assign incoming = {fft_subframe, fft_sym, fft_ant, fft_first, fft_data};
  assign accept   = fft_valid && fft_ready;
  assign head_free = !word_valid || word_ready;

  // Fill skid while head waits
  assign skid_valid_next = !head_free && (skid_valid || accept);

  // Move words through the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      head       <= '0;
      skid_valid <= 1'b0;
      skid       <= '0;
      fft_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        if (skid_valid) begin
          word_valid <= 1'b1;
          head       <= skid;
        end else begin
          word_valid <= accept;
          if (accept) begin
            head <= incoming;
          end
        end
      end
      if (accept && !head_free) begin
        skid <= incoming;
      end
      skid_valid <= skid_valid_next;
      fft_ready  <= !stop_req && !skid_valid_next;
    end
  end

  // Report RS words held, so that the schedule stop waits for a subframe from
  // the acceptance of its first RS word at the FFT port.
  function automatic logic rs_symbol(input logic [3:0] symbol);
    return symbol == 4'd2 || symbol == 4'd6 || symbol == 4'd10;
  endfunction

  assign rs_word_held = (word_valid && rs_symbol(head[37:34])) || (skid_valid && rs_symbol(skid[37:34]));

  assign word_data     = head[31:0];
  assign word_first    = head[32];
  assign word_antenna  = head[33];
  assign word_symbol   = head[37:34];
  assign word_subframe = head[41:38];

endmodule
