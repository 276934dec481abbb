// Delay-spread estimator bench
`timescale 1ns / 1ps

module tb_spread #(
  parameter int MAX_CASES = 64
);

  localparam int ROW_WORDS = 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic        write_antenna = 1'b0;
  logic [1:0]  write_slot = '0;
  logic [9:0]  write_word = '0;
  logic [31:0] write_data = '0;
  logic [2:0]  spread_class;

  always #5 clk = !clk;

  est_spread spread (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_antenna (write_antenna),
    .write_slot    (write_slot),
    .write_word    (write_word),
    .write_data    (write_data),
    .spread_class  (spread_class)
  );

  // Case files
  string       directory;
  logic [31:0] staging  [4 * ROW_WORDS * MAX_CASES];
  logic [31:0] ls_words [4 * ROW_WORDS * MAX_CASES];
  logic [2:0]  expected [MAX_CASES];
  int          word_count;
  int          case_count;
  int          failures = 0;
  int          random_state = 11;

  function automatic int read_case_file(input string name, input int digits, input int limit);
    string       path;
    string       line;
    int          handle;
    int          count;
    logic [63:0] value;
    logic [63:0] sentinel;

    path     = {directory, "/", name};
    sentinel = (64'd1 << (4 * digits)) - 64'd1;
    handle   = $fopen(path, "r");
    if (handle == 0) begin
      $display("tb_spread: FAIL, cannot open %s", path);
      $finish;
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1 || value > sentinel) begin
        $display("tb_spread: FAIL, %s line %0d does not parse: %s", path, count + 2, line);
        $finish;
      end
      if (value == sentinel) begin
        $fclose(handle);
        return count;
      end
      if (count >= limit) begin
        $display("tb_spread: FAIL, %s holds more than %0d words", path, limit);
        $finish;
      end
      staging[count] = value[31:0];
      count++;
    end
    $display("tb_spread: FAIL, %s ends without its sentinel", path);
    $finish;
    return -1;
  endfunction

  function automatic int random_below(input int limit);
    int value;
    value = $random(random_state);
    if (value < 0) value = -(value + 1);
    return value % limit;
  endfunction

  // Write one row with pilots two cycles apart, as the extractor does
  task automatic write_row(input int slot, input int antenna, input int first_word, input logic random_data);
    for (int m = 0; m < ROW_WORDS; m++) begin
      @(posedge clk);
      write_valid   <= 1'b1;
      write_slot    <= 2'(slot);
      write_antenna <= antenna[0];
      write_word    <= 10'(m);
      write_data    <= random_data ? 32'($random(random_state)) : ls_words[first_word + m];
      @(posedge clk);
      write_valid   <= 1'b0;
      repeat (random_below(4) == 0 ? random_below(3) : 0) @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      $display("tb_spread: FAIL, no +cases given");
      $finish;
    end
    word_count = read_case_file("spread_ls.hex", 8, 4 * ROW_WORDS * MAX_CASES);
    for (int i = 0; i < word_count; i++) begin
      ls_words[i] = staging[i];
    end
    case_count = read_case_file("spread_exp.hex", 2, MAX_CASES);
    for (int i = 0; i < case_count; i++) begin
      expected[i] = staging[i][2:0];
    end
    if (case_count == 0 || word_count != 4 * ROW_WORDS * case_count) begin
      $display("tb_spread: FAIL, %0d LS words for %0d cases", word_count, case_count);
      $finish;
    end
    $display("tb_spread: %0d cases", case_count);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Run each case as the rows of symbols 2, 6 and 10 of one subframe
    for (int c = 0; c < case_count; c++) begin
      write_row(0, 0, 4 * ROW_WORDS * c, 1'b0);
      write_row(0, 1, 4 * ROW_WORDS * c + ROW_WORDS, 1'b0);
      write_row(1, 0, 4 * ROW_WORDS * c + 2 * ROW_WORDS, 1'b0);
      write_row(1, 1, 4 * ROW_WORDS * c + 3 * ROW_WORDS, 1'b0);
      repeat (20) @(posedge clk);
      if (spread_class !== expected[c]) begin
        failures++;
        $display("tb_spread: FAIL case %0d: class %0d, expected %0d", c, spread_class, expected[c]);
      end
      write_row(2, 0, 0, 1'b1);
      write_row(2, 1, 0, 1'b1);
      if (spread_class !== expected[c]) begin
        failures++;
        $display("tb_spread: FAIL case %0d: class changed by rows of symbol 10", c);
      end
      if (c % 8 == 7) begin
        $display("tb_spread: %0d cases checked", c + 1);
      end
    end

    if (failures == 0) begin
      $display("tb_spread: PASS");
    end else begin
      $display("tb_spread: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
