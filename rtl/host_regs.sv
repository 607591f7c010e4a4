module host_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        soft_reset_start,
  output logic        bist_start,
  output logic [3:0]  bist_inject,
  input  logic        soft_busy,
  input  logic        pipe_ready,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_result,
  output logic [31:0] gate,
  output logic        irq,

  input  logic        ev_sweep,
  input  logic        ev_cell_early,
  input  logic        ev_cell_late,
  input  logic        ev_video_overflow,
  input  logic        ev_malformed,
  input  logic        ev_label_exhausted,
  input  logic        ev_merge_refused,
  input  logic        ev_forced_close,
  input  logic        ev_plot,
  input  logic        ev_init_refused,
  input  logic        ev_move_blocked,
  input  logic        ev_track_lost,
  input  logic        ev_report_dropped,
  input  logic        ev_round_done,
  input  logic [15:0] assoc_cycles,
  input  logic [8:0]  tracks_live,

  output logic        host_rd_req,
  output logic [3:0]  host_rd_macro,
  output logic [8:0]  host_rd_addr,
  input  logic        host_rd_done,
  input  logic [63:0] host_rd_data,

  input  logic [3:0]  metal_revision,

  output logic        clock_request
);

  localparam logic [31:0] CHIP_ID    = 32'h4752_4F31;
  localparam logic [7:0]  BASE_REVISION = 8'h12;
  localparam logic [31:0] GATE_RESET = 32'h0000_1000;
  localparam int          COUNTERS   = 13;

  // register addresses
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_GATE        = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE  = 7'h05;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h06;
  localparam logic [6:0] ADDR_REVISION    = 7'h07;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h08;
  localparam logic [6:0] ADDR_MEM_DATA_LO = 7'h09;
  localparam logic [6:0] ADDR_MEM_DATA_HI = 7'h0A;
  localparam logic [6:0] ADDR_COUNTER     = 7'h10;
  localparam logic [6:0] ADDR_ASSOC_LAST  = 7'h1D;
  localparam logic [6:0] ADDR_ASSOC_MAX   = 7'h1E;
  localparam logic [6:0] ADDR_TRACKS_LIVE = 7'h1F;

  // counters at 0x10 to 0x1C, one bit each, with the error counters marked
  localparam logic [COUNTERS-1:0] ERROR_COUNTERS = 13'b1_1110_1111_1110;

  logic                config_clk;
  logic                pulse_clk;
  logic                irq_clk;
  logic                memory_clk;
  logic                data_clk;
  logic                bist_clk;
  logic                assoc_clk;
  logic                read_clk;

  logic                write_control;
  logic                write_gate;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                write_mem_addr;
  logic                bist_allowed;
  logic                post_read;
  logic                post_valid;
  logic                read_zero;

  logic [2:0]          irq_status;
  logic [2:0]          irq_enable;
  logic [2:0]          irq_set;
  logic                irq_level;
  logic                irq_change;
  logic                error_rise;
  logic                bist_finished;
  logic                bist_running;
  logic                memory_pending;
  logic                memory_issued;
  logic                memory_ready;
  logic [63:0]         memory_data;
  logic [15:0]         assoc_last;
  logic [15:0]         assoc_max;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_rise;
  logic [15:0]         counter [COUNTERS];
  logic [31:0]         read_value;
  logic [31:0]         status;
  logic [31:0]         control;
  logic                memory_active;

  // write decode
  assign write_control    = reg_write & (reg_addr == ADDR_CONTROL);
  assign write_gate       = reg_write & (reg_addr == ADDR_GATE);
  assign write_irq_status = reg_write & (reg_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = reg_write & (reg_addr == ADDR_IRQ_ENABLE);
  assign write_mem_addr   = reg_write & (reg_addr == ADDR_MEM_ADDR);

  // configuration
  // the clock also runs in reset, so that GATE takes its nonzero reset value in a
  // simulator that sees no reset edge at time zero.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reg_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_inject   <= '0;
      gate          <= GATE_RESET;
      irq_enable    <= '0;
      host_rd_macro <= '0;
      host_rd_addr  <= '0;
    end else begin
      if (write_control) begin
        bist_inject <= reg_wdata[7:4];
      end
      if (write_gate) begin
        gate <= reg_wdata;
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[2:0];
      end
      if (write_mem_addr & ~memory_pending) begin
        host_rd_macro <= reg_wdata[27:24];
        host_rd_addr  <= reg_wdata[8:0];
      end
    end
  end

  // soft reset and bist start
  assign bist_allowed = ~bist_busy & ~soft_busy & ~bist_start & ~soft_reset_start;

  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (reg_write | soft_reset_start | bist_start),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_start <= 1'b0;
      bist_start       <= 1'b0;
    end else begin
      soft_reset_start <= write_control & reg_wdata[0] & ~reg_wdata[1];
      bist_start       <= write_control & reg_wdata[1] & bist_allowed;
    end
  end

  // bist status
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_done | bist_start),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_finished <= 1'b0;
    end else begin
      bist_finished <= bist_done;
    end
  end

  // event counters
  assign counter_event = {
    ev_report_dropped,
    ev_track_lost,
    ev_move_blocked,
    ev_init_refused,
    ev_plot,
    ev_forced_close,
    ev_merge_refused,
    ev_label_exhausted,
    ev_malformed,
    ev_video_overflow,
    ev_cell_late,
    ev_cell_early,
    ev_sweep
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    assign counter_rise[i] = counter_event[i] & (count != 16'hFFFF);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_rise[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[i] = count;
  end

  // association time
  clock_gate u_assoc_gate (
    .clk         (clk),
    .enable      (ev_round_done),
    .test_enable (scan_en),
    .gated_clk   (assoc_clk)
  );

  always_ff @(posedge assoc_clk or negedge rst_n) begin
    if (!rst_n) begin
      assoc_last <= '0;
      assoc_max  <= '0;
    end else begin
      assoc_last <= assoc_cycles;
      if (assoc_cycles > assoc_max) begin
        assoc_max <= assoc_cycles;
      end
    end
  end

  // interrupt
  // a bit set by an event in the cycle of its clearing write stays set
  assign error_rise = |(counter_rise & ERROR_COUNTERS);
  assign irq_set    = {ev_round_done, error_rise, bist_done};

  clock_gate u_irq_gate (
    .clk         (clk),
    .enable      (write_irq_status | (|irq_set)),
    .test_enable (scan_en),
    .gated_clk   (irq_clk)
  );

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~reg_wdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
    end
  end

  // the pin register runs on the branch clock itself, which irq_change keeps open
  assign irq_level  = |(irq_status & irq_enable);
  assign irq_change = irq ^ irq_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  // posted memory reads
  // a read waits while the pipeline is in reset or in its walk, and is issued again if a
  // reset takes the request away before the owner answers.
  assign post_read     = write_mem_addr & reg_wdata[31] & ~memory_pending;
  assign post_valid    = (reg_wdata[27:24] >= 4'd1) & (reg_wdata[27:24] <= 4'd9);
  assign read_zero     = post_read & ~post_valid;
  assign memory_active = post_read | memory_pending | host_rd_req;

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_active),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
      memory_issued  <= 1'b0;
      memory_ready   <= 1'b0;
      host_rd_req    <= 1'b0;
    end else begin
      host_rd_req <= 1'b0;
      if (post_read) begin
        memory_pending <= post_valid;
        memory_issued  <= 1'b0;
        memory_ready   <= ~post_valid;
      end else if (memory_pending) begin
        if (host_rd_done & memory_issued) begin
          memory_pending <= 1'b0;
          memory_issued  <= 1'b0;
          memory_ready   <= 1'b1;
        end else if (!pipe_ready) begin
          memory_issued <= 1'b0;
        end else if (!memory_issued) begin
          memory_issued <= 1'b1;
          host_rd_req   <= 1'b1;
        end
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_zero | (memory_pending & memory_issued & host_rd_done)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data <= '0;
    end else begin
      memory_data <= read_zero ? 64'd0 : host_rd_data;
    end
  end

  // register read, sampled during the dummy byte
  // bist busy holds over the done pulse, so that it falls on the edge that sets the done and pass bits
  assign bist_running = bist_busy | bist_done;
  assign control = {24'd0, bist_inject, 2'd0, bist_running, soft_busy};
  assign status  = {26'd0, memory_pending, memory_ready, bist_finished & (bist_result == 9'd0), bist_finished,
                    bist_running, pipe_ready};

  always_comb begin
    read_value = '0;
    if ((reg_addr >= ADDR_COUNTER) && (reg_addr < ADDR_ASSOC_LAST)) begin
      read_value = {16'd0, counter[4'(reg_addr - ADDR_COUNTER)]};
    end
    case (reg_addr)
      ADDR_ID:          read_value = CHIP_ID;
      ADDR_CONTROL:     read_value = control;
      ADDR_STATUS:      read_value = status;
      ADDR_GATE:        read_value = gate;
      ADDR_IRQ_STATUS:  read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
      ADDR_BIST_RESULT: read_value = {23'd0, bist_result};
      ADDR_REVISION:    read_value = {16'd0, BASE_REVISION, 4'd0, metal_revision};
      ADDR_MEM_ADDR:    read_value = {4'd0, host_rd_macro, 15'd0, host_rd_addr};
      ADDR_MEM_DATA_LO: read_value = memory_data[31:0];
      ADDR_MEM_DATA_HI: read_value = memory_data[63:32];
      ADDR_ASSOC_LAST:  read_value = {16'd0, assoc_last};
      ADDR_ASSOC_MAX:   read_value = {16'd0, assoc_max};
      ADDR_TRACKS_LIVE: read_value = {23'd0, tracks_live};
      default:          ;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // branch clock request. reg_write covers the decoded writes, and the counters and the
  // interrupt need one of their events.
  assign clock_request = reg_write | reg_read | ~rst_n | soft_reset_start | bist_start | bist_done | ev_round_done
                       | (|counter_event) | irq_change | memory_pending | host_rd_req;

endmodule
