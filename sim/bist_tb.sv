`timescale 1ns / 1ps

module bist_tb;

  localparam logic [6:0] CONTROL     = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] BIST_RESULT = 7'h06;

  real period_ns = 8.68;
  real vid_period_ns = 34.72;

  logic        clk = 1'b0;
  logic        vid_clk = 1'b0;
  logic        rst_n = 1'b0;
  wire         rpt_clk;
  wire         rpt_valid;
  wire  [11:0] rpt_d;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  grodno dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vid_clk   (vid_clk),
    .vid_valid (1'b0),
    .vid_sweep (1'b0),
    .vid_d     (12'h0),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_d     (rpt_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

  spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clk period from +period_ns, vid_clk at a quarter of its rate. The first half period may still take the
  // default, which ends long before rst_n rises.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      vid_period_ns = 4.0 * period_ns;
    $display("bench clk %0.4f ns, vid_clk %0.4f ns", period_ns, vid_period_ns);
  end

  always #(period_ns / 2.0) clk = ~clk;
  always #(vid_period_ns / 2.0) vid_clk = ~vid_clk;

  task automatic wait_status(input int bit_number, input real timeout_ns, output logic [31:0] status);
    real limit;
    limit = $realtime + timeout_ns;
    spi.read(STATUS, status);
    while (status[bit_number] !== 1'b1 && $realtime < limit)
      spi.read(STATUS, status);
  endtask

  // one run for each macro number: 0 is the clean run, 1 to 9 invert bit 0 of that macro's writes
  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    int last;
    if ($value$plusargs("last=%d", last) == 0)
      last = 9;
    #150.0;
    rst_n = 1'b1;
    wait_status(0, 2.0e5, status);
    $display("BIST ready at %0.3f ns, STATUS %h", $realtime, status);
    for (int macro = 0; macro <= last; macro++) begin
      spi.write(CONTROL, 32'h2 | (32'(macro) << 4));
      wait_status(2, 5.0e5, status);
      spi.read(BIST_RESULT, result);
      expected = (macro == 0) ? 32'h0 : 32'h1 << (macro - 1);
      $display("BIST run %0d: BIST_RESULT %h, STATUS %h, expected %h, ended at %0.3f ns", macro, result, status,
               expected, $realtime);
      wait_status(0, 2.0e5, status);
    end
    $finish;
  end

endmodule
