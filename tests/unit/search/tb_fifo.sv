// Sample FIFO bench

`timescale 1ns / 1ps

module tb_fifo;

  localparam int  WORDS            = 8192;
  localparam real WRITE_HALF       = 16.276;
  localparam real CORE_HALF        = 6.349;

  logic        wr_clk;
  logic        wr_rst_n;
  logic        wr_valid;
  logic [47:0] wr_data;
  logic        wr_enable;
  logic        overflow_toggle;
  logic        free_clk;
  logic        rd_clk;
  logic        read_clock_on;
  logic        read_gate;
  logic        free_rst_n;
  logic        rd_flush;
  logic        rd_ready;
  logic        rd_valid;
  logic [47:0] rd_data;
  logic [4:0]  level;
  logic        flush_pending;

  smp_fifo dut (
    .wr_clk          (wr_clk),
    .wr_rst_n        (wr_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_enable       (wr_enable),
    .overflow_toggle (overflow_toggle),
    .free_clk        (free_clk),
    .free_rst_n      (free_rst_n),
    .rd_enable       (read_gate),
    .rd_flush        (rd_flush),
    .rd_ready        (rd_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .level           (level),
    .flush_pending   (flush_pending)
  );

  // Sample clock at a phase unrelated to the core clock
  initial begin
    wr_clk = 1'b0;
    #3.7;
    forever begin
      #(WRITE_HALF) wr_clk = !wr_clk;
    end
  end

  // Free core clock, and the reader's clock behind a gate
  initial begin
    free_clk = 1'b0;
    forever begin
      #(CORE_HALF) free_clk = !free_clk;
    end
  end

  always @(negedge free_clk) begin
    read_gate <= read_clock_on;
  end

  assign rd_clk = free_clk && read_gate;

  // Checks
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("tb_fifo: pass %s", name);
    end else begin
      failed++;
      $display("tb_fifo: FAIL %s", name);
    end
  endtask

  // Pseudo-random numbers
  logic [31:0] lfsr;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Scoreboard by sequence number
  bit  stored [WORDS];
  real stored_time [WORDS];
  real flush_time;
  real keep_time;
  int  next_sequence;
  int  stored_count;
  int  dropped_count;
  int  read_count;
  int  last_read;
  int  order_errors;
  int  data_errors;
  int  stale_errors;
  int  lost_errors;

  // Writer: offer one word every write_gap sample cycles
  int   write_gap;
  bit   writing;
  logic toggle_seen;

  initial begin
    int  gap_count;
    int  offered_sequence;
    bit  offered;
    wr_valid    = 1'b0;
    wr_data     = '0;
    gap_count   = 0;
    toggle_seen = 1'b0;
    forever begin
      @(posedge wr_clk);
      offered = wr_valid;
      #1;

      // Classify the word offered at this edge
      if (!wr_rst_n) begin
        toggle_seen = 1'b0;
      end else if (offered) begin
        if (overflow_toggle != toggle_seen) begin
          dropped_count++;
        end else begin
          stored[offered_sequence]      = 1'b1;
          stored_time[offered_sequence] = $realtime;
          stored_count++;
        end
        toggle_seen = overflow_toggle;
      end

      // Offer the next word
      wr_valid = 1'b0;
      if (writing && wr_rst_n && next_sequence < WORDS) begin
        gap_count++;
        if (gap_count >= write_gap) begin
          gap_count        = 0;
          offered_sequence = next_sequence;
          wr_data          = {next_sequence[23:0], ~next_sequence[23:0]};
          wr_valid         = 1'b1;
          next_sequence++;
        end
      end
    end
  end

  // Reader: take words with a random ready
  int ready_percent;

  initial begin
    rd_ready = 1'b0;
    forever begin
      @(posedge free_clk);
      #1;
      lfsr     = next_random(lfsr);
      rd_ready = (lfsr % 100) < ready_percent;
    end
  end

  always @(posedge rd_clk) begin
    if (free_rst_n && rd_valid && rd_ready) begin
      int number;
      number = int'(rd_data[47:24]);
      if (rd_data[47:24] !== ~rd_data[23:0]) begin
        data_errors++;
      end else begin
        if (number <= last_read) begin
          order_errors++;
        end
        if (!stored[number]) begin
          data_errors++;
        end
        if (stored_time[number] < flush_time) begin
          stale_errors++;
        end
        for (int s = last_read + 1; s < number; s++) begin
          if (stored[s] && stored_time[s] > keep_time) begin
            lost_errors++;
          end
        end
        last_read = number;
      end
      read_count++;
    end
  end

  // Count unread words that are still valid
  function automatic int unread_words();
    int count;
    count = 0;
    for (int s = last_read + 1; s < next_sequence; s++) begin
      if (stored[s] && stored_time[s] > keep_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // Mark a flush at the current time
  // Words stored before it are stale. The write side clears its pointer a
  // few sample cycles later, so words stored up to then may be lost.
  task automatic mark_flush(input real at);
    flush_time = at;
    keep_time  = at + 6 * 2 * WRITE_HALF;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge free_clk);
    #1;
  endtask

  initial begin
    int  level_errors;
    int  latency;
    int  latency_errors;
    int  read_before;
    int  dropped_before;

    passed         = 0;
    failed         = 0;
    lfsr           = 32'hace1f1f0;
    next_sequence  = 0;
    stored_count   = 0;
    dropped_count  = 0;
    read_count     = 0;
    last_read      = -1;
    order_errors   = 0;
    data_errors    = 0;
    stale_errors   = 0;
    lost_errors    = 0;
    level_errors   = 0;
    latency_errors = 0;
    flush_time     = 0.0;
    keep_time      = 0.0;
    write_gap      = 16;
    writing        = 1'b0;
    ready_percent  = 0;
    read_clock_on  = 1'b1;
    read_gate      = 1'b1;
    wr_enable      = 1'b1;
    rd_flush       = 1'b0;
    wr_rst_n       = 1'b0;
    free_rst_n     = 1'b0;
    for (int s = 0; s < WORDS; s++) begin
      stored[s]      = 1'b0;
      stored_time[s] = 0.0;
    end

    // Release both resets and let the flushes finish
    core_cycles(10);
    free_rst_n = 1'b1;
    @(posedge wr_clk);
    #1 wr_rst_n = 1'b1;
    core_cycles(40);
    check(!rd_valid && level == 5'd0 && !flush_pending, "both resets leave the FIFO empty");

    // Time a word written into the empty FIFO
    writing = 1'b1;
    wait (wr_valid === 1'b1);
    @(posedge wr_clk);
    writing = 1'b0;
    latency = 0;
    while (!rd_valid && latency < 10) begin
      @(posedge free_clk);
      #1;
      latency++;
    end
    $display("tb_fifo: first word seen after %0d core edges", latency);
    check(latency >= 3 && latency <= 4, "a word in the empty FIFO is seen after 3 or 4 core cycles");

    // Stream at the decimated rate with a random reader
    $display("tb_fifo: streaming at one word per 16 sample cycles");
    ready_percent = 60;
    writing       = 1'b1;
    core_cycles(6000);
    writing = 1'b0;
    core_cycles(200);
    check(read_count == stored_count && dropped_count == 0, "every word is read at the decimated rate");

    // Stream at one word per sample cycle, which overflows
    $display("tb_fifo: streaming at one word per sample cycle");
    write_gap     = 1;
    ready_percent = 40;
    writing       = 1'b1;
    core_cycles(3000);
    writing = 1'b0;
    core_cycles(200);
    check(dropped_count > 0, "a fast writer overflows the FIFO");
    check(read_count == stored_count, "every stored word is read after an overflow");

    // Fill the FIFO with the reader stopped
    $display("tb_fifo: filling with the reader stopped");
    ready_percent  = 0;
    dropped_before = dropped_count;
    writing        = 1'b1;
    core_cycles(400);
    writing = 1'b0;
    core_cycles(20);
    check(level == 5'd16 && unread_words() == 16, "the FIFO holds 16 words");
    check(dropped_count - dropped_before > 0, "writes to a full FIFO are dropped");

    // Stop the read clock, and see the level count on the free clock
    ready_percent = 70;
    core_cycles(100);
    $display("tb_fifo: stopping the read clock");
    write_gap     = 16;
    read_clock_on = 1'b0;
    core_cycles(4);
    read_before = read_count;
    writing     = 1'b1;
    core_cycles(300);
    writing = 1'b0;
    core_cycles(20);
    check(read_count == read_before && level == 5'(unread_words()) && level > 5'd4,
          "the level counts while the read clock is stopped");

    // Reset the write side while the read clock is stopped
    @(posedge wr_clk);
    #1 wr_rst_n = 1'b0;
    mark_flush($realtime);
    repeat (4) @(posedge wr_clk);
    #1 wr_rst_n = 1'b1;
    core_cycles(30);
    check(!flush_pending && level == 5'd0 && !rd_valid, "a write reset completes while the read clock is stopped");
    dropped_before = dropped_count;
    writing        = 1'b1;
    core_cycles(300);
    writing = 1'b0;
    core_cycles(20);
    check(level == 5'(unread_words()) && level > 5'd4 && dropped_count == dropped_before,
          "words written after the write reset wait while the read clock is stopped");
    read_clock_on = 1'b1;
    writing       = 1'b1;
    core_cycles(2000);
    writing = 1'b0;
    core_cycles(200);
    check(unread_words() == 0 && read_count > read_before, "words written after the write reset are read");

    // Flush from the read side while words are in the FIFO
    $display("tb_fifo: flushing from the read side");
    writing       = 1'b1;
    ready_percent = 10;
    for (int n = 0; n < 6; n++) begin
      core_cycles(300 + 37 * n);
      @(posedge rd_clk);
      #1 rd_flush = 1'b1;
      ready_percent = 0;
      @(posedge rd_clk);
      #1 rd_flush = 1'b0;
      mark_flush($realtime - 1.0);
      ready_percent = 10 + 15 * n;
      if (n == 2) begin
        core_cycles(5);
        @(posedge rd_clk);
        #1 rd_flush = 1'b1;
        @(posedge rd_clk);
        #1 rd_flush = 1'b0;
        mark_flush($realtime - 1.0);
      end
    end
    core_cycles(500);
    writing = 1'b0;
    ready_percent = 80;
    core_cycles(300);
    check(unread_words() == 0, "words written after each flush are read");

    // Reset the read side while words are in the FIFO
    $display("tb_fifo: resetting the read side");
    writing       = 1'b1;
    ready_percent = 5;
    core_cycles(400);
    free_rst_n = 1'b0;
    mark_flush($realtime);
    core_cycles(6);
    free_rst_n = 1'b1;
    ready_percent = 60;
    core_cycles(1500);
    writing = 1'b0;
    core_cycles(300);
    check(unread_words() == 0, "words written after a read side reset are read");

    // Disable writes
    dropped_before = dropped_count;
    read_before    = stored_count;
    wr_enable      = 1'b0;
    writing        = 1'b1;
    core_cycles(500);
    writing   = 1'b0;
    wr_enable = 1'b1;
    core_cycles(20);
    check(stored_count == read_before && dropped_count > dropped_before, "disabled writes are dropped and counted");

    $display("tb_fifo: %0d words offered, %0d stored, %0d dropped, %0d read", next_sequence, stored_count,
             dropped_count, read_count);
    check(data_errors == 0, "every word read is a stored word, intact");
    check(order_errors == 0, "words are read in order");
    check(stale_errors == 0, "no word stored before a flush is read after it");
    check(lost_errors == 0, "no word stored after a flush is lost");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
