module clock_reset (
  input  logic       clk,
  input  logic       vid_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       soft_reset_start,
  input  logic       bist_busy,

  output logic       vid_clk_muxed,
  output logic       spi_clk_muxed,
  output logic       core_rst_n,
  output logic       vid_rst_n,
  output logic       pipe_rst_n,
  output logic       init_walk,
  output logic [8:0] init_addr,
  output logic       pipe_ready,
  output logic       soft_busy
);

  typedef enum logic [1:0] {
    START,
    SOFT,
    BIST,
    WALK
  } phase_t;

  logic       gated_clk;
  logic       active;
  logic       running;
  phase_t     phase;
  logic [3:0] soft_count;
  logic       pipe_rst_q;
  logic       soft_request;

  // test clocks
  clock_mux u_vid_clk_mux (
    .clk0    (vid_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (vid_clk_muxed)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk_muxed)
  );

  // chip reset synchronizers
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_vid_reset_sync (
    .clk        (vid_clk_muxed),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (vid_rst_n)
  );

  // pipeline reset sequencer
  assign soft_request = soft_reset_start & ~bist_busy;
  assign active       = ~running | soft_request | bist_busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase      <= START;
      running    <= 1'b0;
      pipe_rst_q <= 1'b0;
      init_walk  <= 1'b0;
      init_addr  <= '0;
      soft_count <= '0;
      soft_busy  <= 1'b0;
    end else if (bist_busy) begin
      phase      <= BIST;
      running    <= 1'b0;
      pipe_rst_q <= 1'b0;
      init_walk  <= 1'b0;
      init_addr  <= '0;
      soft_busy  <= 1'b0;
    end else if (soft_request) begin
      phase      <= SOFT;
      running    <= 1'b0;
      pipe_rst_q <= 1'b0;
      init_walk  <= 1'b0;
      init_addr  <= '0;
      soft_count <= '0;
      soft_busy  <= 1'b1;
    end else begin
      case (phase)
        START, BIST: begin
          phase      <= WALK;
          pipe_rst_q <= 1'b1;
          init_walk  <= 1'b1;
        end
        SOFT: begin
          soft_count <= soft_count + 4'd1;
          if (soft_count == 4'd15) begin
            phase      <= WALK;
            pipe_rst_q <= 1'b1;
            init_walk  <= 1'b1;
          end
        end
        WALK: begin
          if (init_walk) begin
            init_addr <= init_addr + 9'd1;
            if (init_addr == 9'd511) begin
              init_walk <= 1'b0;
              running   <= 1'b1;
              soft_busy <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // scan test drives the pipeline reset from the pin
  reset_mux u_pipe_bypass (
    .functional_rst_n (pipe_rst_q),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (pipe_rst_n)
  );

  assign pipe_ready = running;

endmodule
