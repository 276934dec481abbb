// Estimate store

module est_store (
  input  logic        clk,
  input  logic        rst_n,

  // writes from the extractor
  input  logic        write_valid,
  input  logic        write_antenna,
  input  logic [1:0]  write_slot,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,

  // reads, data five cycles later
  input  logic        read_valid,
  input  logic        read_antenna,
  input  logic [9:0]  read_word,
  input  logic        read_odd,
  output logic [31:0] read_early_data,
  output logic [31:0] read_late_data
);

  // Locate a word in pieces
  function automatic logic [1:0] piece_of(input logic [9:0] word);
    if (word >= 10'd450) begin
      return 2'd3;
    end else if (word >= 10'd300) begin
      return 2'd2;
    end else if (word >= 10'd150) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    return 9'd0;
      2'd1:    return 9'd150;
      default: return 9'd300;
    endcase
  endfunction

  function automatic logic [7:0] offset_of(input logic [9:0] word, input logic [1:0] piece);
    logic [9:0] offset;
    case (piece)
      2'd0:    offset = word;
      2'd1:    offset = word - 10'd150;
      2'd2:    offset = word - 10'd300;
      default: offset = word - 10'd450;
    endcase
    return offset[7:0];
  endfunction

  // Map the write
  logic [1:0] write_piece;
  logic [7:0] write_offset;
  logic [1:0] write_macro;

  assign write_piece  = piece_of(write_word);
  assign write_offset = offset_of(write_word, write_piece);
  assign write_macro  = write_slot + write_piece;

  // Register the write port.
  // Each macro has its own address and data registers, loaded only when that
  // macro is written, so that each register set sits beside its own macro's
  // pins and no shared bus runs across the SRAM field.
  logic [7:0]  macro_write_enable;
  logic [8:0]  macro_write_address [8];
  logic [31:0] macro_write_data    [8];
  logic [2:0]  write_target;

  assign write_target = {write_antenna, write_macro};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_write_enable <= '0;
      for (int m = 0; m < 8; m++) begin
        macro_write_address[m] <= '0;
        macro_write_data[m]    <= '0;
      end
    end else begin
      macro_write_enable <= '0;
      macro_write_enable[write_target] <= write_valid;
      for (int m = 0; m < 8; m++) begin
        if (write_valid && write_target == 3'(m)) begin
          macro_write_address[m] <= slot_base(write_slot) + 9'(write_offset);
          macro_write_data[m]    <= write_data;
        end
      end
    end
  end

  // Map the read
  logic [1:0] read_piece;
  logic [7:0] read_offset;
  logic [1:0] early_macro;
  logic [1:0] late_macro;
  logic [3:0] read_macros;

  assign read_piece  = piece_of(read_word);
  assign read_offset = offset_of(read_word, read_piece);
  assign early_macro = {1'b0, read_odd} + read_piece;
  assign late_macro  = 2'd2 + read_piece;

  always_comb begin
    read_macros = '0;
    read_macros[early_macro] = 1'b1;
    if (!read_odd) begin
      read_macros[late_macro] = 1'b1;
    end
  end

  // Stage the read.
  // The address is computed a cycle ahead of the macro address registers,
  // since the request comes from the south band and fans out to registers
  // up to 2 mm apart. Computed and spread in one cycle, it took 11.6 ns.
  logic [7:0]  read_targets;
  logic [7:0]  stage_targets;
  logic [8:0]  stage_address [4];

  assign read_targets = read_valid ? (read_antenna ? {read_macros, 4'b0} : {4'b0, read_macros}) : 8'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_targets <= '0;
      for (int b = 0; b < 4; b++) begin
        stage_address[b] <= '0;
      end
    end else begin
      stage_targets <= read_targets;
      for (int b = 0; b < 4; b++) begin
        if (read_valid) begin
          stage_address[b] <= slot_base(2'(b) - read_piece) + 9'(read_offset);
        end
      end
    end
  end

  // Register the read ports.
  // Each macro has its own address register, loaded only when that macro is
  // read, for the same reason as the write registers.
  logic [7:0]  macro_read_enable;
  logic [8:0]  macro_read_address [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_enable <= '0;
      for (int m = 0; m < 8; m++) begin
        macro_read_address[m] <= '0;
      end
    end else begin
      macro_read_enable <= stage_targets;
      for (int m = 0; m < 8; m++) begin
        if (stage_targets[m]) begin
          macro_read_address[m] <= stage_address[m % 4];
        end
      end
    end
  end

  // Delay the selection
  logic [4:0] selection [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        selection[s] <= '0;
      end
    end else begin
      selection[0] <= {read_antenna, late_macro, early_macro};
      selection[1] <= selection[0];
      selection[2] <= selection[1];
      selection[3] <= selection[2];
    end
  end

  // Instantiate the macros
  logic [31:0] macro_data [8];
  logic [31:0] capture    [8];

  sram_512x32 sram_a0_b0 (
    .clk           (clk),
    .write_enable  (macro_write_enable[0]),
    .write_address (macro_write_address[0]),
    .write_data    (macro_write_data[0]),
    .read_enable   (macro_read_enable[0]),
    .read_address  (macro_read_address[0]),
    .read_data     (macro_data[0])
  );

  sram_512x32 sram_a0_b1 (
    .clk           (clk),
    .write_enable  (macro_write_enable[1]),
    .write_address (macro_write_address[1]),
    .write_data    (macro_write_data[1]),
    .read_enable   (macro_read_enable[1]),
    .read_address  (macro_read_address[1]),
    .read_data     (macro_data[1])
  );

  sram_512x32 sram_a0_b2 (
    .clk           (clk),
    .write_enable  (macro_write_enable[2]),
    .write_address (macro_write_address[2]),
    .write_data    (macro_write_data[2]),
    .read_enable   (macro_read_enable[2]),
    .read_address  (macro_read_address[2]),
    .read_data     (macro_data[2])
  );

  sram_512x32 sram_a0_b3 (
    .clk           (clk),
    .write_enable  (macro_write_enable[3]),
    .write_address (macro_write_address[3]),
    .write_data    (macro_write_data[3]),
    .read_enable   (macro_read_enable[3]),
    .read_address  (macro_read_address[3]),
    .read_data     (macro_data[3])
  );

  sram_512x32 sram_a1_b0 (
    .clk           (clk),
    .write_enable  (macro_write_enable[4]),
    .write_address (macro_write_address[4]),
    .write_data    (macro_write_data[4]),
    .read_enable   (macro_read_enable[4]),
    .read_address  (macro_read_address[4]),
    .read_data     (macro_data[4])
  );

  sram_512x32 sram_a1_b1 (
    .clk           (clk),
    .write_enable  (macro_write_enable[5]),
    .write_address (macro_write_address[5]),
    .write_data    (macro_write_data[5]),
    .read_enable   (macro_read_enable[5]),
    .read_address  (macro_read_address[5]),
    .read_data     (macro_data[5])
  );

  sram_512x32 sram_a1_b2 (
    .clk           (clk),
    .write_enable  (macro_write_enable[6]),
    .write_address (macro_write_address[6]),
    .write_data    (macro_write_data[6]),
    .read_enable   (macro_read_enable[6]),
    .read_address  (macro_read_address[6]),
    .read_data     (macro_data[6])
  );

  sram_512x32 sram_a1_b3 (
    .clk           (clk),
    .write_enable  (macro_write_enable[7]),
    .write_address (macro_write_address[7]),
    .write_data    (macro_write_data[7]),
    .read_enable   (macro_read_enable[7]),
    .read_address  (macro_read_address[7]),
    .read_data     (macro_data[7])
  );

  // Capture macro outputs.
  // These registers take dout on the rising edge after the read, half a cycle after the macro
  // drives it, so they belong next to the macro pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        capture[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 8; m++) begin
        capture[m] <= macro_data[m];
      end
    end
  end

  // Select the early and late values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_early_data <= '0;
      read_late_data  <= '0;
    end else begin
      read_early_data <= capture[{selection[3][4], selection[3][1:0]}];
      read_late_data  <= capture[{selection[3][4], selection[3][3:2]}];
    end
  end

endmodule
