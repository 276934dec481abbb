// Sample capture bench

`timescale 1ns / 1ps

module tb_capture;

  localparam int INPUT_DEPTH  = 8192;
  localparam int OUTPUT_DEPTH = 1024;
  localparam real HALF_PERIOD = 16.276;

  logic [47:0] input_words [INPUT_DEPTH];
  logic [47:0] expected_words [OUTPUT_DEPTH];
  int          input_count;
  int          expected_count;

  logic        clk;
  logic        clock_running;
  logic        rst_n;
  logic        smp_valid;
  logic [47:0] smp_word;
  logic        run;
  logic        accepting;
  logic        stop_ack;
  logic        sample_valid;
  logic [47:0] sample_data;

  smp_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_ant0_i   (smp_word[11:0]),
    .smp_ant0_q   (smp_word[23:12]),
    .smp_ant1_i   (smp_word[35:24]),
    .smp_ant1_q   (smp_word[47:36]),
    .run          (run),
    .accepting    (accepting),
    .stop_ack     (stop_ack),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // Clock, stopped while clock_running is low
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      if (clock_running || clk) begin
        clk = !clk;
      end
    end
  end

  // Checks
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("tb_capture: pass %s", name);
    end else begin
      failed++;
      $display("tb_capture: FAIL %s", name);
    end
  endtask

  // Pseudo-random numbers
  logic [31:0] lfsr;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Output monitor
  int output_count;
  int output_errors;
  int accepted_count;
  int refused_while_accepting;
  int boundary_errors;
  int late_outputs;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sample_valid) begin
        if (output_count < expected_count && sample_data !== expected_words[output_count]) begin
          output_errors++;
          if (output_errors <= 5) begin
            $display("tb_capture: word %0d is %h, model gives %h", output_count, sample_data, expected_words[output_count]);
          end
        end
        if (stop_ack) begin
          late_outputs++;
        end
        output_count++;
      end
      if (smp_valid && accepting) begin
        accepted_count++;
      end
      if (!accepting && (accepted_count % 16 != 0)) begin
        boundary_errors++;
      end
      if (stop_ack && (accepted_count % 16 != 0)) begin
        boundary_errors++;
      end
    end
  end

  // Offer one sample until it is taken
  int offered;

  // The take is decided from the values before the edge.
  task automatic offer_samples(input int count, input int valid_percent);
    int stop_at;
    bit taken;
    stop_at = offered + count;
    while (offered < stop_at && offered < input_count) begin
      lfsr      = next_random(lfsr);
      smp_valid = (lfsr % 100) < valid_percent;
      smp_word  = input_words[offered];
      #1;
      taken = smp_valid && accepting;
      @(posedge clk);
      if (taken) begin
        offered++;
      end
      #1;
    end
    smp_valid = 1'b0;
  endtask

  initial begin
    int stops;
    int waited;
    int stop_errors;
    int held_errors;
    int count_before;

    passed        = 0;
    failed        = 0;
    output_count  = 0;
    output_errors = 0;
    accepted_count = 0;
    boundary_errors = 0;
    late_outputs  = 0;
    offered       = 0;
    stop_errors   = 0;
    held_errors   = 0;
    lfsr          = 32'h1badb002;
    clock_running = 1'b1;
    rst_n         = 1'b0;
    run           = 1'b0;
    smp_valid     = 1'b0;
    smp_word      = '0;

    // Read the vectors
    $readmemh("capture_input.hex", input_words);
    $readmemh("capture_expected.hex", expected_words);
    input_count = 0;
    while (input_count < INPUT_DEPTH && input_words[input_count] !== 48'hffffffffffff) begin
      input_count++;
    end
    expected_count = 0;
    while (expected_count < OUTPUT_DEPTH && expected_words[expected_count] !== 48'hffffffffffff) begin
      expected_count++;
    end
    $display("tb_capture: %0d input words, %0d expected words", input_count, expected_count);
    check(input_count > 0 && input_count < INPUT_DEPTH && expected_count > 0 && expected_count < OUTPUT_DEPTH,
          "vectors read with their sentinels");

    // Leave reset stopped at a boundary
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1 check(stop_ack && !accepting, "capture waits stopped after reset");
    #1 run = 1'b1;
    repeat (2) @(posedge clk);
    #1 check(accepting && !stop_ack, "capture accepts once run is high");

    // Stream with gaps and stop at random points
    $display("tb_capture: streaming with gaps and stops");
    stops = 0;
    while (offered < input_count) begin
      lfsr = next_random(lfsr);
      offer_samples(200 + (lfsr % 400), 60 + (lfsr % 41));
      if (offered >= input_count) begin
        break;
      end

      // Stop, wait for the acknowledge and check that it holds
      #1 run = 1'b0;
      waited = 0;
      while (!stop_ack && waited < 200) begin
        bit taken;
        lfsr      = next_random(lfsr);
        smp_valid = lfsr[0] && (offered < input_count);
        smp_word  = input_words[offered];
        #1;
        taken = smp_valid && accepting;
        @(posedge clk);
        if (taken) begin
          offered++;
        end
        waited++;
        #1;
      end
      smp_valid = 1'b0;
      if (!stop_ack) begin
        stop_errors++;
      end
      count_before = output_count;
      repeat (20) begin
        smp_valid = 1'b1;
        smp_word  = input_words[offered];
        #1;
        if (accepting || !stop_ack) begin
          held_errors++;
        end
        @(posedge clk);
        #1;
      end
      smp_valid = 1'b0;
      if (output_count != count_before) begin
        held_errors++;
      end
      #1 run = 1'b1;
      stops++;

      // Stop the clock in the middle of a group now and then
      if (stops % 3 == 0) begin
        offer_samples(7, 100);
        #1 clock_running = 1'b0;
        #500;
        clock_running = 1'b1;
        @(posedge clk);
        #1;
      end
    end
    repeat (40) @(posedge clk);
    $display("tb_capture: %0d stops, %0d samples taken, %0d words out", stops, accepted_count, output_count);

    check(output_errors == 0, "decimated words match the model");
    check(output_count == expected_count, "every complete group gives one word");
    check(stops >= 5, "capture was stopped several times");
    check(stop_errors == 0, "stop acknowledge follows run low");
    check(held_errors == 0, "stopped capture takes no sample and sends no word");
    check(boundary_errors == 0, "capture stops only at a group boundary");
    check(late_outputs == 0, "no word leaves while stop is acknowledged");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
