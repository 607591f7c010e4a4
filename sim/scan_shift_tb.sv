`timescale 1ns / 1ps

module scan_shift_tb;

  real   period_ns = 40.0;
  string pattern_file = "";
  string response_file = "";
  int    cycles = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] vid_d = 12'h0;
  wire         rpt_clk;
  wire         rpt_valid;
  wire  [11:0] rpt_d;
  wire         spi_miso;
  wire         irq;

  grodno dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vid_clk   (1'b0),
    .vid_valid (1'b0),
    .vid_sweep (1'b0),
    .vid_d     (vid_d),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_d     (rpt_d),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b1),
    .scan_en   (1'b1)
  );

  logic [3:0] pattern [0:65535];

  always #(period_ns / 2.0) clk = ~clk;

  // one word a cycle: the response is sampled on the falling edge, then the next scan-in bits are driven
  initial begin
    int file;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL missing +patterns, +responses or +cycles");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    file = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(file, "%b", rpt_d[3:0]);
      vid_d[3:0] = pattern[cycle];
    end
    $fclose(file);
    $display("SCAN done after %0d cycles", cycles);
    $finish;
  end

endmodule
