module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  // bits 10:9 of the command are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] bist_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bist_fail,
  output logic        active
);

  localparam int WIDTH = 32;

  logic              local_rst_n;
  logic              control_clk;
  logic              capture_clk;
  logic              control_active;
  logic              read_pending;
  logic              stage_enable;
  logic              stage_access;
  logic              stage_write;
  logic              stage_background;
  logic              stage_invert;
  logic [8:0]        stage_addr;
  logic              bist_access;
  logic              bist_read_pending;
  logic              bist_compare;
  logic              expected_pending;
  logic              expected;
  logic              mismatch;
  logic [WIDTH-1:0]  dout;
  logic [WIDTH-1:0]  bist_din;

  // the owner's reset is the pipeline reset, which is held low through BIST, so the
  // enable bit of the command keeps the wrapper out of reset while a march runs.
  assign local_rst_n = rst_n | bist_cmd[15];

  // bist local stage
  assign bist_access = stage_access;
  assign bist_din    = {WIDTH{stage_background}} ^ {{(WIDTH - 1){1'b0}}, stage_invert};

  // clock request apart from men, which the owner covers. The macro acts only on an edge
  // with men or stage_enable high, so it can share the branch clock.
  assign active         = read_pending | bist_cmd[15] | stage_enable | bist_read_pending | bist_compare | bist_fail;
  assign control_active = men | active;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      stage_enable      <= 1'b0;
      stage_access      <= 1'b0;
      stage_write       <= 1'b0;
      stage_background  <= 1'b0;
      stage_invert      <= 1'b0;
      stage_addr        <= '0;
      read_pending      <= 1'b0;
      bist_read_pending <= 1'b0;
      expected_pending  <= 1'b0;
      bist_compare      <= 1'b0;
      expected          <= 1'b0;
      bist_fail         <= 1'b0;
    end else begin
      stage_enable      <= bist_cmd[15];
      stage_access      <= bist_cmd[14];
      stage_write       <= bist_cmd[13];
      stage_background  <= bist_cmd[12];
      stage_invert      <= bist_cmd[11];
      stage_addr        <= bist_cmd[8:0];
      read_pending      <= men & ~wen;
      bist_read_pending <= bist_access & ~stage_write;
      expected_pending  <= stage_background;
      bist_compare      <= bist_read_pending;
      expected          <= expected_pending;
      bist_fail         <= bist_compare & mismatch;
    end
  end

  // macro, forced off while scan shifts
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~scan_en),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (stage_enable),
    .A_BIST_MEN  (bist_access & ~scan_en),
    .A_BIST_WEN  (stage_write),
    .A_BIST_REN  (bist_access & ~stage_write),
    .A_BIST_ADDR (stage_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // capture register at the macro pins
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending | bist_read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  assign mismatch = |(rdata ^ {WIDTH{expected}});

endmodule
