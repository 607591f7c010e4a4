`timescale 1ns / 1ps

module four_state_tb;

  localparam real RESET_NS = 140.0;

  real period_ns = 8.68;
  real vid_period_ns = 34.72;
  int  cycles = 2000;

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

  // samples of the control outputs from the end of the reset pulse on
  bit checking = 0;
  int samples = 0;
  int unknown [0:3] = '{0, 0, 0, 0};
  int data_unknown = 0;
  string names [0:3] = '{"rpt_clk", "rpt_valid", "spi_miso", "irq"};
  real first_unknown_ns [0:3] = '{-1.0, -1.0, -1.0, -1.0};

  task automatic sample();
    logic [3:0] outputs;
    outputs = {irq, spi_miso, rpt_valid, rpt_clk};
    samples++;
    for (int i = 0; i < 4; i++)
      if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
        if (unknown[i] == 0)
          first_unknown_ns[i] = $realtime;
        unknown[i]++;
      end
    if ($isunknown(rpt_d))
      data_unknown++;
  endtask

  always @(posedge clk or negedge clk)
    if (checking)
      sample();

  always @(rpt_clk or rpt_valid or spi_miso or irq)
    if (checking)
      #0 sample();

  initial begin
    logic [31:0] id;
    if ($value$plusargs("cycles=%d", cycles) == 0)
      cycles = 2000;
    #(RESET_NS);
    checking = 1;
    rst_n = 1'b1;
    repeat (cycles / 2) @(posedge clk);
    spi.read(7'h00, id);
    repeat (cycles / 2) @(posedge clk);
    checking = 0;
    for (int i = 0; i < 4; i++)
      $display("FOUR_STATE %s unknown %0d of %0d samples, first at %0.3f ns", names[i], unknown[i], samples,
               first_unknown_ns[i]);
    $display("FOUR_STATE rpt_d unknown in %0d samples (data, not judged)", data_unknown);
    $display("FOUR_STATE ID read %h", id);
    $finish;
  end

endmodule
