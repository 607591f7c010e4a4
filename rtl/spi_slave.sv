module spi_slave (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        miso,

  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  output logic        clock_request
);

  logic        frame_rst_n;
  logic        select_rst_n;
  logic        shift_clk;
  logic        command_clk;
  logic        held_clk;
  logic        core_clk;

  logic [5:0]  count;
  logic [5:0]  position;
  logic        spi_miso;
  logic [30:0] shift;
  logic        command_read;
  logic [6:0]  command_addr;
  logic        started;
  logic        armed;
  logic        ignored;
  logic        ignore_now;
  logic        read_request;
  logic        write_request;
  logic        request;
  logic [4:0]  read_bit;
  logic        read_phase;

  logic        frame_select_n;
  logic        toggle;
  logic        held_write;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        event_seen;

  // frame resets
  // the frame logic, its start flags included, is reset by rst_n low or spi_cs_n high and released
  // by the later of the rise of rst_n and the fall of spi_cs_n. with spi_cs_n held low through
  // rst_n the flags would otherwise keep their power-up values. spi_sclk runs only inside a frame,
  // so it gets no reset synchronizer.
  assign frame_select_n = spi_rst_n & ~spi_cs_n;

  reset_mux u_frame_bypass (
    .functional_rst_n (frame_select_n),
    .test_rst_n       (spi_rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (frame_rst_n)
  );

  reset_mux u_select_bypass (
    .functional_rst_n (frame_select_n),
    .test_rst_n       (spi_rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (select_rst_n)
  );

  // frame start and reset release
  // spi_sclk edges while rst_n is low are not counted, so a frame that rst_n releases in its middle
  // is taken from its first edge after the rise. started and armed are cleared together, so ignored
  // stays low once rst_n has been low.
  always_ff @(posedge spi_clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      started <= 1'b0;
      ignored <= 1'b0;
    end else begin
      started <= 1'b1;
      ignored <= ignore_now;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  assign ignore_now = ignored | (started & ~armed);

  // bit count and miso
  // the frame reset is already low at time zero while spi_cs_n is high, so a simulator that
  // starts from random values sees no reset edge before the first frame. the count reads 0
  // and miso is held at 0 until the first spi_sclk edge after rst_n, as rst_n leaves them.
  assign position   = armed ? count : 6'd0;
  assign read_bit   = 5'(6'd46 - position);
  assign read_phase = (position >= 6'd15) & (position <= 6'd46);
  assign miso       = spi_miso & armed;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count    <= '0;
      spi_miso <= 1'b0;
    end else begin
      if (position != 6'd48) begin
        count <= position + 6'd1;
      end
      spi_miso <= read_phase & command_read & ~ignore_now & reg_rdata[read_bit];
    end
  end

  // shift register and command
  clock_gate u_shift_gate (
    .clk         (spi_clk),
    .enable      (position < 6'd40),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
    end
  end

  clock_gate u_command_gate (
    .clk         (spi_clk),
    .enable      (position == 6'd7),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_read <= 1'b0;
      command_addr <= '0;
    end else begin
      command_read <= shift[6];
      command_addr <= {shift[5:0], spi_mosi};
    end
  end

  // requests to the core, held until the next request
  assign read_request  = (position == 6'd7) & shift[6] & ~ignore_now;
  assign write_request = (position == 6'd39) & ~command_read & ~ignore_now;
  assign request       = read_request | write_request;

  clock_gate u_held_gate (
    .clk         (spi_clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      toggle     <= 1'b0;
      held_write <= 1'b0;
      reg_addr   <= '0;
      reg_wdata  <= '0;
    end else begin
      toggle     <= ~toggle;
      held_write <= write_request;
      if (read_request) begin
        reg_addr <= {shift[5:0], spi_mosi};
      end else begin
        reg_addr  <= command_addr;
        reg_wdata <= {shift[30:0], spi_mosi};
      end
    end
  end

  // core side
  sync_2ff u_toggle_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  assign event_seen    = toggle_sync ^ toggle_seen;
  assign clock_request = event_seen | reg_write | reg_read;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      reg_write   <= 1'b0;
      reg_read    <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      reg_write   <= event_seen & held_write;
      reg_read    <= event_seen & ~held_write;
    end
  end

endmodule
