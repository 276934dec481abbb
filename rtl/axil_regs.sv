// AXI4-Lite register file

module axil_regs #(
  parameter int FREQ_TAPS = 9
) (
  input  logic         cfg_clk,
  input  logic         cfg_domain_rst_n,
  input  logic         core_free_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq,

  // configuration to the units
  output logic [13:0]  window_length,
  output logic         cp_extended,
  output logic [7:0]   mbsfn_id,
  output logic [767:0] coefficients,

  // results from the units
  input  logic [22:0]  pss_metric0,
  input  logic [22:0]  pss_metric1,
  input  logic [22:0]  pss_metric2,
  input  logic [13:0]  pss_index0,
  input  logic [13:0]  pss_index1,
  input  logic [13:0]  pss_index2,
  input  logic [1:0]   pss_best_root,
  input  logic         pss_result_valid,
  input  logic         sss_valid,
  input  logic [7:0]   sss_n_id1,
  input  logic [1:0]   sss_n_id2,
  input  logic         sss_half_frame,
  input  logic [13:0]  sss_index,
  input  logic [2:0]   est_class,
  input  logic         est_pending,
  input  logic [4:0]   fifo_level,

  // control, cfg domain registers
  output logic         cfg_toggle,
  output logic [5:0]   command,
  output logic         sched_en,
  output logic         fifo_wake_en,
  output logic [3:0]   wake_level,
  output logic [9:0]   schedule,
  output logic         subframe_load,
  output logic [3:0]   subframe_load_value,

  // control, core free domain registers
  input  logic         core_ready,
  input  logic [2:0]   domain_running,
  input  logic         smp_clk_valid_synced,
  input  logic [4:0]   core_events,
  input  logic [16:0]  subframe_cycle,
  input  logic [3:0]   subframe_number,
  input  logic [15:0]  refused_count,
  input  logic [15:0]  overflow_count,
  input  logic [15:0]  est_count
);

  localparam int CLASSES           = 8;
  localparam int TAPS_KEPT         = (FREQ_TAPS - 1) / 2 + 1;
  localparam int COEFFICIENT_WIDTH = 12;

  // Word addresses of the register map
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_CMD         = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_EVENTS      = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] WORD_WINDOW      = 10'h006;
  localparam logic [9:0] WORD_MBSFN_ID    = 10'h007;
  localparam logic [9:0] WORD_SCHEDULE    = 10'h008;
  localparam logic [9:0] WORD_SUBFRAME    = 10'h009;
  localparam logic [9:0] WORD_REFUSED     = 10'h00A;
  localparam logic [9:0] WORD_OVERFLOW    = 10'h00B;
  localparam logic [9:0] WORD_FIFO_MAX    = 10'h00C;
  localparam logic [9:0] WORD_PSS_METRIC0 = 10'h010;
  localparam logic [9:0] WORD_PSS_INDEX0  = 10'h011;
  localparam logic [9:0] WORD_PSS_METRIC1 = 10'h012;
  localparam logic [9:0] WORD_PSS_INDEX1  = 10'h013;
  localparam logic [9:0] WORD_PSS_METRIC2 = 10'h014;
  localparam logic [9:0] WORD_PSS_INDEX2  = 10'h015;
  localparam logic [9:0] WORD_PSS_BEST    = 10'h016;
  localparam logic [9:0] WORD_SSS_RESULT  = 10'h017;
  localparam logic [9:0] WORD_SSS_INDEX   = 10'h018;
  localparam logic [9:0] WORD_EST_COUNT   = 10'h019;

  localparam logic [31:0] BLOCK_ID = 32'h4353_4345;

  localparam logic [13:0] WINDOW_MIN = 14'd128;
  localparam logic [13:0] WINDOW_MAX = 14'd9600;

  // Toggle the cfg phase register
  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= !cfg_toggle;
    end
  end

  // Sample core ready on cfg_clk
  // The core's reset clears this copy at once, whereas the ready registers
  // below clear only at the next cfg edge. Both handshakes and the write
  // strobes are gated with it, so that none completes while the core is in
  // reset.
  logic core_ready_cfg;

  always_ff @(posedge cfg_clk or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      core_ready_cfg <= 1'b0;
    end else begin
      core_ready_cfg <= core_ready;
    end
  end

  // Accept a write and capture it
  // The capture does not wait for core ready, which keeps the core to cfg
  // path from core_ready down to the ready registers alone.
  logic        write_offered;
  logic        write_ready;
  logic        write_accept;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;

  assign write_offered = !write_ready && !axi_bvalid && axi_awvalid && axi_wvalid;
  assign write_accept  = write_ready && core_ready_cfg;

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      write_ready   <= 1'b0;
      axi_bvalid    <= 1'b0;
      write_word    <= '0;
      write_data    <= '0;
      write_strobes <= '0;
    end else begin
      write_ready <= write_offered && core_ready;
      if (write_offered) begin
        write_word    <= axi_awaddr[11:2];
        write_data    <= axi_wdata;
        write_strobes <= axi_wstrb;
      end
      if (write_accept) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_accept;
  assign axi_wready  = write_accept;
  assign axi_bresp   = 2'b00;

  // Decode the write at the end of the handshake
  logic write_ctrl;
  logic write_cmd;
  logic write_events;
  logic write_irq_enable;
  logic write_window;
  logic write_mbsfn_id;
  logic write_schedule;
  logic write_subframe;
  logic write_fifo_max;
  logic write_coefficient;

  assign write_ctrl        = write_accept && write_word == WORD_CTRL;
  assign write_cmd         = write_accept && write_word == WORD_CMD;
  assign write_events      = write_accept && write_word == WORD_EVENTS;
  assign write_irq_enable  = write_accept && write_word == WORD_IRQ_ENABLE;
  assign write_window      = write_accept && write_word == WORD_WINDOW;
  assign write_mbsfn_id    = write_accept && write_word == WORD_MBSFN_ID;
  assign write_schedule    = write_accept && write_word == WORD_SCHEDULE;
  assign write_subframe    = write_accept && write_word == WORD_SUBFRAME && write_strobes[3];
  assign write_fifo_max    = write_accept && write_word == WORD_FIFO_MAX && write_strobes[0];
  assign write_coefficient = write_accept && write_word[9:6] == 4'b0001;

  // Write the configuration registers byte by byte
  logic [13:0] window_value;
  logic [4:0]  irq_enable;

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      sched_en     <= 1'b0;
      fifo_wake_en <= 1'b0;
      cp_extended  <= 1'b0;
      wake_level   <= 4'd8;
      window_value <= WINDOW_MAX;
      mbsfn_id     <= '0;
      schedule     <= '0;
      irq_enable   <= '0;
    end else begin
      if (write_ctrl && write_strobes[0]) begin
        sched_en     <= write_data[0];
        fifo_wake_en <= write_data[1];
        cp_extended  <= write_data[2];
        wake_level   <= write_data[7:4];
      end
      if (write_window && write_strobes[0]) begin
        window_value[7:0] <= write_data[7:0];
      end
      if (write_window && write_strobes[1]) begin
        window_value[13:8] <= write_data[13:8];
      end
      if (write_mbsfn_id && write_strobes[0]) begin
        mbsfn_id <= write_data[7:0];
      end
      if (write_schedule && write_strobes[0]) begin
        schedule[7:0] <= write_data[7:0];
      end
      if (write_schedule && write_strobes[1]) begin
        schedule[9:8] <= write_data[9:8];
      end
      if (write_irq_enable && write_strobes[0]) begin
        irq_enable <= write_data[4:0];
      end
    end
  end

  // Clamp the search window
  // The clamped copy is a register so that the search sees no compare logic
  // on its cfg to core path, and WINDOW reads back as written.
  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      window_length <= WINDOW_MAX;
    end else if (window_value < WINDOW_MIN) begin
      window_length <= WINDOW_MIN;
    end else if (window_value > WINDOW_MAX) begin
      window_length <= WINDOW_MAX;
    end else begin
      window_length <= window_value;
    end
  end

  // Write the coefficients
  logic [11:0] coefficient_value [CLASSES][TAPS_KEPT];
  logic [2:0]  coefficient_class;
  logic [2:0]  coefficient_tap;

  assign coefficient_class = write_word[5:3];
  assign coefficient_tap   = write_word[2:0];

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int j = 0; j < TAPS_KEPT; j++) begin
          coefficient_value[c][j] <= (j == 0) ? 12'd1024 : 12'd0;
        end
      end
    end else if (write_coefficient) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int j = 0; j < TAPS_KEPT; j++) begin
          if (coefficient_class == 3'(c) && coefficient_tap == 3'(j)) begin
            if (write_strobes[0]) begin
              coefficient_value[c][j][7:0] <= write_data[7:0];
            end
            if (write_strobes[1]) begin
              coefficient_value[c][j][11:8] <= write_data[11:8];
            end
          end
        end
      end
    end
  end

  // Pack the coefficients for the interpolator
  always_comb begin
    coefficients = '0;
    for (int c = 0; c < CLASSES; c++) begin
      for (int j = 0; j < TAPS_KEPT; j++) begin
        coefficients[COEFFICIENT_WIDTH*(8*c + j) +: COEFFICIENT_WIDTH] = coefficient_value[c][j];
      end
    end
  end

  // Pass commands to control for one cfg cycle
  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      command             <= '0;
      subframe_load       <= 1'b0;
      subframe_load_value <= '0;
    end else begin
      command       <= (write_cmd && write_strobes[0]) ? write_data[5:0] : 6'b0;
      subframe_load <= write_subframe;
      if (write_subframe) begin
        subframe_load_value <= (write_data[31:28] >= 4'd10) ? write_data[31:28] - 4'd10 : write_data[31:28];
      end
    end
  end

  // Collect events and track the FIFO maximum
  logic [4:0] events;
  logic [4:0] events_cleared;
  logic [4:0] fifo_max;

  assign events_cleared = (write_events && write_strobes[0]) ? write_data[4:0] : 5'b0;

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      events   <= '0;
      fifo_max <= '0;
    end else begin
      events <= (events & ~events_cleared) | core_events;
      if (write_fifo_max) begin
        fifo_max <= '0;
      end else if (fifo_level > fifo_max) begin
        fifo_max <= fifo_level;
      end
    end
  end

  assign axi_irq = |(events & irq_enable);

  // Accept a read
  // A new read is not taken while the last one is between the group words
  // and axi_rdata, because its arready would overwrite the group words.
  // A read refused by core_ready_cfg still loads the group words, which the
  // next read loads again.
  logic       read_offered;
  logic       read_ready;
  logic       read_accept;
  logic       read_pending;
  logic [9:0] read_word;

  assign read_offered = !read_ready && !read_pending && !axi_rvalid && axi_arvalid;
  assign read_accept  = read_ready && core_ready_cfg;

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      read_ready   <= 1'b0;
      read_pending <= 1'b0;
      read_word    <= '0;
    end else begin
      read_ready   <= read_offered && core_ready;
      read_pending <= read_accept;
      if (read_offered) begin
        read_word <= axi_araddr[11:2];
      end
    end
  end

  assign axi_arready = read_accept;
  assign axi_rresp   = 2'b00;

  // Select one word per source group
  // Each group word is 0 unless the read addresses that group. It takes only
  // its own group's inputs and read_word, so that it can be placed beside
  // its source, and the long wires to axi_rdata are timed on cfg_clk.
  logic [8:0]  cell_identity;
  logic [31:0] pss_value;
  logic [31:0] sss_value;
  logic [31:0] control_value;
  logic [31:0] config_value;
  logic [11:0] coefficient_read;

  assign cell_identity = {sss_n_id1, 1'b0} + {1'b0, sss_n_id1} + {7'b0, sss_n_id2};

  always_comb begin
    case (read_word)
      WORD_PSS_METRIC0: pss_value = 32'(pss_metric0);
      WORD_PSS_INDEX0:  pss_value = 32'(pss_index0);
      WORD_PSS_METRIC1: pss_value = 32'(pss_metric1);
      WORD_PSS_INDEX1:  pss_value = 32'(pss_index1);
      WORD_PSS_METRIC2: pss_value = 32'(pss_metric2);
      WORD_PSS_INDEX2:  pss_value = 32'(pss_index2);
      WORD_PSS_BEST:    pss_value = {pss_result_valid, 29'b0, pss_best_root};
      default:          pss_value = '0;
    endcase
  end

  always_comb begin
    case (read_word)
      WORD_SSS_RESULT: sss_value = {sss_valid, 6'b0, cell_identity, 5'b0, sss_half_frame, sss_n_id2, sss_n_id1};
      WORD_SSS_INDEX:  sss_value = 32'(sss_index);
      default:         sss_value = '0;
    endcase
  end

  always_comb begin
    case (read_word)
      WORD_STATUS:    control_value = {11'b0, fifo_level, 5'b0, est_class, 2'b0, est_pending,
                                       smp_clk_valid_synced, core_ready, domain_running};
      WORD_SUBFRAME:  control_value = {subframe_number, 11'b0, subframe_cycle};
      WORD_REFUSED:   control_value = 32'(refused_count);
      WORD_OVERFLOW:  control_value = 32'(overflow_count);
      WORD_EST_COUNT: control_value = 32'(est_count);
      default:        control_value = '0;
    endcase
  end

  always_comb begin
    case (read_word)
      WORD_ID:         config_value = BLOCK_ID;
      WORD_CTRL:       config_value = {24'b0, wake_level, 1'b0, cp_extended, fifo_wake_en, sched_en};
      WORD_EVENTS:     config_value = 32'(events);
      WORD_IRQ_ENABLE: config_value = 32'(irq_enable);
      WORD_WINDOW:     config_value = 32'(window_value);
      WORD_MBSFN_ID:   config_value = 32'(mbsfn_id);
      WORD_SCHEDULE:   config_value = 32'(schedule);
      WORD_FIFO_MAX:   config_value = 32'(fifo_max);
      default:         config_value = '0;
    endcase
  end

  always_comb begin
    coefficient_read = '0;
    if (read_word[9:6] == 4'b0001) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int j = 0; j < TAPS_KEPT; j++) begin
          if (read_word[5:3] == 3'(c) && read_word[2:0] == 3'(j)) begin
            coefficient_read = coefficient_value[c][j];
          end
        end
      end
    end
  end

  // Capture the group words at the end of the arready cycle
  // A write accepted in the same cycle lands at this edge too, so the read
  // returns the value from before the write.
  logic [31:0] read_pss;
  logic [31:0] read_sss;
  logic [31:0] read_control;
  logic [31:0] read_config;
  logic [11:0] read_coefficient;

  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      read_pss         <= '0;
      read_sss         <= '0;
      read_control     <= '0;
      read_config      <= '0;
      read_coefficient <= '0;
    end else if (read_ready) begin
      read_pss         <= pss_value;
      read_sss         <= sss_value;
      read_control     <= control_value;
      read_config      <= config_value;
      read_coefficient <= coefficient_read;
    end
  end

  // Merge the group words
  logic [31:0] read_value;

  assign read_value = read_pss | read_sss | read_control | read_config | {20'b0, read_coefficient};

  // Return the read data
  always_ff @(posedge cfg_clk or negedge cfg_domain_rst_n) begin
    if (!cfg_domain_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
    end else if (read_pending) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= read_value;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
