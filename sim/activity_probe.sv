`timescale 1ns / 1ps

module activity_probe;

  grodno_tb bench ();

  // the posted-read flag of the host registers, whose path differs between RTL and netlists
  wire memory_pending = `MEMORY_PENDING;

  string saif_file = "";
  real   settle_ns = 100000.0;
  real   window_ns = 100000.0;
  real   window_start_ns = 0.0;
  bit    window = 0;
  int    quiet_cycles = 500;
  int    quiet = 0;
  bit    idle = 0;
  bit    idle_test = 0;

  // activity window: it opens settle_ns after the video starts, and the run ends when it closes. The
  // SAIF counts the time before the window as low, which the power script takes off again.
  initial begin
    idle_test = $test$plusargs("test=idle");
    if ($value$plusargs("saif=%s", saif_file)) begin
      if ($value$plusargs("settle_ns=%f", settle_ns) == 0)
        settle_ns = 100000.0;
      if ($value$plusargs("window_ns=%f", window_ns) == 0)
        window_ns = 100000.0;
      wait (bench.video.playing);
      #(settle_ns);
      if (!bench.video.playing)
        $display("PROBE FAIL the video ended before the window");
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      window_start_ns = $realtime;
      window = 1;
      #(window_ns);
      $display("PROBE window %0.3f ns to %0.3f ns, video playing %0d, %0d bench errors, %0d records",
               window_start_ns, $realtime, bench.video.playing, bench.error_count(), bench.receiver.received);
      $finish;
    end
  end

  initial begin
    real start_ns;
    wait (bench.video.playing);
    start_ns = $realtime;
    wait (!bench.video.playing);
    $display("PROBE video from %0.3f ns to %0.3f ns", start_ns, $realtime);
  end

  // idle cycles: in the idle run once the video source plays, in other runs once the video has ended and
  // every record is in; either way only after 500 cycles with rpt_valid low
  always @(posedge bench.clk) begin
    if (bench.rpt_valid)
      quiet <= 0;
    else if (quiet < 1000000)
      quiet <= quiet + 1;
    idle <= bench.checks_on && bench.rst_n && quiet >= quiet_cycles &&
            ((idle_test && bench.video.playing) ||
             (!bench.video.playing && bench.receiver.expected_records > 0 &&
              bench.receiver.received >= bench.receiver.expected_records));
  end

  int unsigned idle_cycles = 0;

  always @(posedge bench.clk)
    if (idle)
      idle_cycles++;

  final
    $display("PROBE idle_cycles %0d", idle_cycles);

endmodule

// accesses of each macro over the run and over the window, and its selects in idle cycles
module macro_probe #(
  parameter string MASTER = ""
) (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN
);

  // clock edges by the state of A_MEN, A_WEN and A_REN, over the run and over the window
  longint unsigned edges [0:1][0:7];
  longint unsigned idle_selects = 0;
  longint unsigned unknown = 0;

  initial
    for (int span = 0; span < 2; span++)
      for (int state = 0; state < 8; state++)
        edges[span][state] = 0;

  always @(posedge A_CLK)
    for (int span = 0; span < 2; span++)
      if (span == 0 || activity_probe.window)
        edges[span][{A_MEN === 1'b1, A_WEN === 1'b1, A_REN === 1'b1}]++;

  always @(posedge A_CLK)
    if (activity_probe.idle && activity_probe.memory_pending !== 1'b1) begin
      if (A_MEN === 1'b1 || A_BIST_MEN === 1'b1)
        idle_selects++;
      if ($isunknown({A_MEN, A_BIST_MEN}))
        unknown++;
    end

  final begin
    $display("MACRO %m run %0d %0d %0d %0d %0d %0d %0d %0d", edges[0][0], edges[0][1], edges[0][2], edges[0][3],
             edges[0][4], edges[0][5], edges[0][6], edges[0][7]);
    $display("MACRO %m %s window %0d %0d %0d %0d %0d %0d %0d %0d", MASTER, edges[1][0], edges[1][1], edges[1][2],
             edges[1][3], edges[1][4], edges[1][5], edges[1][6], edges[1][7]);
    $display("MACRO %m idle_selects %0d unknown %0d", idle_selects, unknown);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_probe #(.MASTER("RM_IHPSG13_1P_512x64_c2_bm_bist")) probe (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist macro_probe #(.MASTER("RM_IHPSG13_1P_512x16_c2_bm_bist")) probe (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_probe #(.MASTER("RM_IHPSG13_1P_256x48_c2_bm_bist")) probe (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_probe #(.MASTER("RM_IHPSG13_1P_512x32_c2_bm_bist")) probe (.*);
