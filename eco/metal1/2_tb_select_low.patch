--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=reset_rst,reset_alone,reset_first",
       "+test=reset_soft,reset_traffic",
       "+test=reset_spi,reset_cycles",
-      "+test=reset_random,reset_combo +seed=1 +verilator+rand+reset+2 +verilator+seed+4",
+      "+test=reset_random,reset_select,reset_combo +seed=1 +verilator+rand+reset+2 +verilator+seed+4",
       "+test=spi_regs,reset_min",
       "+test=bist,test_mode",
       "+test=video_errors,reset_phase",
--- a/tb/grodno_tb.sv
+++ b/tb/grodno_tb.sv
@@ -2461,7 +2461,14 @@
     receiver.enabled = 1;
     checks_on = 1;
     clear_baseline();
+
+    // spi_cs_n has been low since time zero, so the first frame starts without a fall of it
+    #(period_ns / 2.0);
+    expect_reg(ID, expected("random_select", ID_VALUE), "first frame, spi_cs_n low from time zero");
     expect_bits(STATUS, 32'h3f, expected("random_walk", 32'h0), "STATUS in the walk from a random start");
+    spi.write(GATE, 32'h00c3_5a1e);
+    expect_reg(GATE, expected("random_select_write", 32'h00c3_5a1e), "GATE written after the first frame");
+    spi.write(GATE, GATE_RESET);
     wait_ready(2.0e5, "random start");
     expect_reset_values("random_regs", "after rst_n from a random start");
     for (int macro = 1; macro <= 7; macro++)
@@ -2474,6 +2481,86 @@
     play_case("quick", 0);
   endtask
 
+  // frames in a long rst_n, and spi_cs_n held low through rst_n
+  bit select_watch = 0;
+
+  always @(spi_miso or posedge spi_sclk)
+    if (select_watch && rst_n === 1'b0 && bad(spi_miso !== 1'b0, "select_rst_miso"))
+      error($sformatf("spi_miso is %b in rst_n, after spi_sclk edge %0d of a frame", spi_miso, spi.edges));
+
+  // the workaround of a board with the first revision: spi_cs_n high for 40 ns before the first frame
+  task automatic raise_select(input string what);
+    logic [31:0] want;
+    #(period_ns / 2.0);
+    spi.drive_select(1'b1);
+    #40.0;
+    expect_reg(ID, expected("select_raised", ID_VALUE), {"ID, ", what});
+    want = 32'h0055_0000 | (random32() & 32'hffff);
+    spi.write(GATE, want);
+    expect_reg(GATE, expected("select_raised_write", want), {"GATE written, ", what});
+    spi.write(GATE, GATE_RESET);
+  endtask
+
+  task automatic test_reset_select();
+    logic [31:0] value;
+
+    // a write and a read wholly in rst_n, spi_cs_n rising before rst_n does
+    receiver.allow_short = 1;
+    rst_n = 1'b0;
+    select_watch = 1;
+    #(RESET_NS / 2.0);
+    spi.write(GATE, 32'h00a5_a5a5);
+    spi.read(GATE, value);
+    if (bad(value != 32'h0, "select_rst_read"))
+      error($sformatf("read of GATE in rst_n gives %08h", value));
+    #(RESET_NS / 2.0);
+    rst_n = 1'b1;
+    select_watch = 0;
+    clear_baseline();
+    #(period_ns / 2.0);
+    expect_reg(GATE, expected("select_rst_write", GATE_RESET), "GATE after a write in rst_n");
+    expect_reg(ID, expected("select_rst_next", ID_VALUE), "ID after frames in rst_n");
+
+    // spi_cs_n low through rst_n after no frame, a whole frame, and one or two edges in rst_n
+    for (int history = 0; history < 4; history++) begin
+      string what;
+      select_watch = 1;
+      case (history)
+        0: begin
+          what = "after spi_cs_n fell before rst_n";
+          spi.drive_select(1'b0);
+          #40.0;
+          rst_n = 1'b0;
+        end
+        1: begin
+          what = "after a whole frame with spi_cs_n left low";
+          spi.keep_select = 1;
+          spi.read(ID, value);
+          spi.keep_select = 0;
+          if (bad(value != ID_VALUE, "select_kept"))
+            error($sformatf("read of ID that leaves spi_cs_n low gives %08h", value));
+          rst_n = 1'b0;
+        end
+        default: begin
+          what = $sformatf("after %0d spi_sclk edges in rst_n", history - 1);
+          rst_n = 1'b0;
+          #(RESET_NS / 2.0);
+          spi.keep_select = 1;
+          spi.read_cut(ID, history - 1, value);
+          spi.keep_select = 0;
+        end
+      endcase
+      #(RESET_NS);
+      rst_n = 1'b1;
+      select_watch = 0;
+      clear_baseline();
+      raise_select(what);
+    end
+    wait_ready(2.0e5, "reset_select");
+    receiver.allow_short = 0;
+    receiver.expect_nothing();
+  endtask
+
   // These runs start from processes of their own. The sign-off's simulator inlines every task
   // into the process that calls it, and the sequencer's process would take many minutes to compile.
   int apart = 0;
@@ -2540,6 +2627,13 @@
     apart = 0;
   end
 
+  initial begin
+    while (apart != 9)
+      #100;
+    test_reset_select();
+    apart = 0;
+  end
+
   // a run that follows another in the same simulation starts from quiet pins
   task automatic settle();
     poll_stop();
@@ -2639,6 +2733,7 @@
         "reset_random":  run_apart(6);
         "reset_phase":   run_apart(7);
         "test_mode":     run_apart(8);
+        "reset_select":  run_apart(9);
         default:         error({"unknown test ", test});
       endcase
       if (assoc_watch && assoc_checks_run == 0)
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -18,11 +18,14 @@
   int    hold_edge  = 0;
   bit    in_frame   = 0;
   bit    holding    = 0;
+  bit    keep_select = 0;
   event  rising;
 
+  // The random start run holds spi_cs_n low from time zero, as a board may through power-up.
+  // The choice is made in the process that drives the pin, since a second one would race it.
   initial begin
     spi_sclk = 1'b0;
-    spi_cs_n = 1'b1;
+    spi_cs_n = $test$plusargs("test=reset_random") ? 1'b0 : 1'b1;
     spi_mosi = 1'b0;
   end
 
@@ -73,13 +76,14 @@
       spi_sclk = 1'b0;
     end
     #(half_ns);
-    spi_cs_n = 1'b1;
+    if (!keep_select)
+      spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
     in_frame = 0;
     frames++;
     #(cs_high_ns / 2);
     if (check_miso && spi_miso !== 1'b0)
-      error($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
+      error($sformatf("spi_miso is %b after the frame", spi_miso));
     #(cs_high_ns / 2);
   endtask
 
@@ -88,6 +92,11 @@
     spi_mosi = value;
   endtask
 
+  // spi_cs_n alone, between frames
+  task automatic drive_select(input logic value);
+    spi_cs_n = value;
+  endtask
+
   // register frames
   task automatic read(input logic [6:0] address, output logic [31:0] data);
     logic [63:0] in;
