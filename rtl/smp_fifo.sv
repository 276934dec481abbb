// Sample FIFO

module smp_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [47:0] wr_data,
  input  logic        wr_enable,
  output logic        overflow_toggle,
  input  logic        free_clk,
  input  logic        free_rst_n,
  input  logic        rd_enable,
  input  logic        rd_flush,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [47:0] rd_data,
  output logic [4:0]  level,
  output logic        flush_pending
);

  // Storage
  logic [15:0][47:0] storage;

  // Write side state
  logic       write_request;
  logic       write_acknowledge;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_gray;

  // Read side state, on the free clock
  logic       read_request;
  logic       read_again;
  logic       read_acknowledge;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_gray;

  // Synchronized views
  logic       read_request_at_write;
  logic       read_acknowledge_at_write;
  logic [4:0] read_pointer_gray_at_write;
  logic [4:0] read_pointer_at_write;
  logic       write_request_at_read;
  logic       write_acknowledge_at_read;
  logic [4:0] write_pointer_gray_at_read;
  logic [4:0] write_pointer_at_read;

  // Convert Gray to binary
  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Pass read side state into the sample domain
  sync_2ff #(.WIDTH(2)) read_handshake_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({read_acknowledge, read_request}),
    .q     ({read_acknowledge_at_write, read_request_at_write})
  );

  sync_2ff #(.WIDTH(5)) read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_at_write)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_pointer_at_write <= '0;
    end else begin
      read_pointer_at_write <= gray_to_binary(read_pointer_gray_at_write);
    end
  end

  // Write side
  logic write_blocked;
  logic write_full;
  logic write_taken;
  logic [4:0] write_pointer_next;

  assign write_blocked      = write_request || write_acknowledge || read_request_at_write;
  assign write_full         = (write_pointer[4] != read_pointer_at_write[4])
                           && (write_pointer[3:0] == read_pointer_at_write[3:0]);
  assign write_taken        = wr_valid && wr_enable && !write_blocked && !write_full;
  assign write_pointer_next = write_pointer + 5'd1;

  // Answer a read side flush by clearing the write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_request      <= 1'b1;
      write_acknowledge  <= 1'b0;
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      overflow_toggle    <= 1'b0;
    end else begin
      write_acknowledge <= read_request_at_write;
      if (read_acknowledge_at_write) begin
        write_request <= 1'b0;
      end
      if (read_request_at_write) begin
        write_pointer      <= '0;
        write_pointer_gray <= '0;
      end else if (write_taken) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (wr_valid && !write_taken) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Store without a reset
  // The read side may be reading a word when the write side resets, so a
  // reset must never change the words.
  always_ff @(posedge wr_clk) begin
    if (write_taken) begin
      storage[write_pointer[3:0]] <= wr_data;
    end
  end

  // Pass write side state into the core free domain
  sync_2ff #(.WIDTH(2)) write_handshake_sync (
    .clk   (free_clk),
    .rst_n (free_rst_n),
    .d     ({write_acknowledge, write_request}),
    .q     ({write_acknowledge_at_read, write_request_at_read})
  );

  sync_2ff #(.WIDTH(5)) write_pointer_sync (
    .clk   (free_clk),
    .rst_n (free_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_at_read)
  );

  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      write_pointer_at_read <= '0;
    end else begin
      write_pointer_at_read <= gray_to_binary(write_pointer_gray_at_read);
    end
  end

  // Read side handshake
  // A flush asked while the acknowledge of the last one is still high waits
  // in read_again, so that a second request is only raised once the write side
  // has finished the first.
  logic read_blocked;
  logic read_request_next;
  logic read_again_next;

  assign read_blocked = read_request || read_again || read_acknowledge || write_request_at_read;

  always_comb begin
    if (read_request) begin
      read_request_next = !write_acknowledge_at_read;
    end else begin
      read_request_next = (rd_flush || read_again) && !write_acknowledge_at_read;
    end
    read_again_next = !read_request && write_acknowledge_at_read && (rd_flush || read_again);
  end

  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      read_request     <= 1'b1;
      read_again       <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      read_request     <= read_request_next;
      read_again       <= read_again_next;
      read_acknowledge <= write_request_at_read && (read_acknowledge || (read_pointer == 5'd0));
    end
  end

  // Read pointer, held at zero during a flush
  // The pointer runs on the free clock, so that it answers a write side flush
  // while the search is stopped. It advances only in cycles in which
  // rd_enable lets the search clock through.
  logic read_taken;
  logic [4:0] read_pointer_next;

  assign rd_valid          = !read_blocked && (write_pointer_at_read != read_pointer);
  assign read_taken        = rd_enable && rd_valid && rd_ready;
  assign read_pointer_next = read_pointer + 5'd1;
  assign rd_data           = storage[read_pointer[3:0]];

  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (rd_flush || read_blocked) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_taken) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Report level and pending flush to control
  assign level         = read_blocked ? 5'd0 : write_pointer_at_read - read_pointer;
  assign flush_pending = write_request_at_read && !read_acknowledge;

endmodule
