--- a/tb/grodno_tb.sv
+++ b/tb/grodno_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [6:0] TRACKS_LIVE = 7'h1f;
 
   localparam logic [31:0] ID_VALUE   = 32'h4752_4f31;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1100;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1101;
   localparam logic [31:0] GATE_RESET = 32'h0000_1000;
   localparam logic [31:0] MEM_ADDR_MASK = 32'h0f00_01ff;
   localparam logic [35:0] EMPTY      = 36'hf_0000_0000;
@@ -1120,7 +1120,9 @@
 
     // rst_n rises after each of the first seven edges of a read frame, which runs whole or ends
     // in the data bytes that the rest of it seems to have. The bits after that edge form a read
-    // of GATE, which must not be served, and the next frames must read ID and GATE as they are.
+    // of GATE, which is served from the first edge after the rise. The whole frame ends before
+    // the last bits of GATE, the cut ones before its data. The next frames must read ID and GATE
+    // as they are.
     for (int edge_number = 1; edge_number <= 7; edge_number++)
       for (int cut = 0; cut < 3; cut++) begin
         logic [47:0] bits;
@@ -1128,6 +1130,7 @@
         bits = 48'h8000_0000_0000;
         bits[47 - edge_number -: 8] = {1'b1, GATE};
         stop = (cut == 0) ? 48 : edge_number + 12 + 4 * cut;
+        want = (cut == 0) ? GATE_RESET >> edge_number : 32'h0;
         rst_n = 1'b0;
         #(RESET_NS / 2.0);
         fork
@@ -1136,11 +1139,12 @@
         hold_frame_at(edge_number + 1);
         #(RESET_NS);
         rst_n = 1'b1;
+        #(period_ns / 2.0);
         spi.hold_edge = 0;
         wait_spi_idle();
-        if (fork_value != 32'h0)
-          error($sformatf("read with rst_n rising after edge %0d, cut at %0d, gives %08h", edge_number, stop,
-                          fork_value));
+        if (fork_value != expected("spi_rise_frame", want))
+          error($sformatf("read with rst_n rising after edge %0d, cut at %0d, gives %08h, expected %08h", edge_number,
+                          stop, fork_value, want));
         expect_reg(ID, ID_VALUE, $sformatf("ID after rst_n rose at edge %0d of a frame", edge_number));
         expect_reg(GATE, GATE_RESET, $sformatf("GATE after rst_n rose at edge %0d of a frame", edge_number));
       end
@@ -2383,7 +2387,10 @@
     restart_case("quick", "after rst_n in records");
     finish_case("quick after rst_n in records");
 
-    // write frames, with rst_n after each edge and in the clk cycles after the last
+    // write frames, with rst_n after each edge and in the clk cycles after the last. The bits
+    // after the rise of rst_n are a frame of their own, a read of ID at some points, so spi_miso
+    // is not checked in these frames.
+    spi.check_miso = 0;
     for (int point = 0; point < 40 + 16; point++) begin
       fork_data = 32'h0003_0000 | 32'(point);
       fork
@@ -2408,6 +2415,7 @@
       wait_spi_idle();
       expect_reg(GATE, expected("cycles_write", GATE_RESET), $sformatf("GATE after rst_n at point %0d of a write", point));
     end
+    spi.check_miso = 1;
 
     // read frames, with rst_n after each edge and in the clk cycles after the command byte
     for (int point = 0; point < 48 + 16; point++) begin
@@ -2483,6 +2491,8 @@
 
   // frames in a long rst_n, and spi_cs_n held low through rst_n
   bit select_watch = 0;
+  int late_edges = 0;
+  logic [63:0] late_bits = 64'h0;
 
   always @(spi_miso or posedge spi_sclk)
     if (select_watch && rst_n === 1'b0 && bad(spi_miso !== 1'b0, "select_rst_miso"))
@@ -2554,8 +2564,57 @@
       rst_n = 1'b1;
       select_watch = 0;
       clear_baseline();
+
+      // the first frame needs no rise of spi_cs_n on this revision
+      #(period_ns / 2.0);
+      expect_reg(ID, expected("select_low_first", ID_VALUE), {"ID with spi_cs_n still low, ", what});
       raise_select(what);
     end
+
+    // frames across the rise of rst_n: edges in rst_n are not counted, and the edges after the
+    // rise are a frame from its first bit
+    for (int late = 1; late <= 16; late += 5) begin
+      logic [31:0] want;
+      want = 32'h0066_0000 | 32'(late);
+      late_edges = late;
+      late_bits = {random32(), random32()};
+      fork_data = want;
+      rst_n = 1'b0;
+      select_watch = 1;
+      #(RESET_NS / 2.0);
+      fork
+        spi.write_late(late_edges, late_bits, GATE, fork_data);
+      join_none
+      hold_frame_until(late + 1);
+      #(RESET_NS);
+      rst_n = 1'b1;
+      select_watch = 0;
+      clear_baseline();
+      #(period_ns / 2.0);
+      spi.hold_edge = 0;
+      wait_spi_idle();
+      expect_reg(GATE, expected("select_late_write", want), $sformatf("GATE written after %0d edges in rst_n", late));
+
+      late_bits = {random32(), random32()};
+      rst_n = 1'b0;
+      select_watch = 1;
+      #(RESET_NS / 2.0);
+      fork
+        spi.read_late(late_edges, late_bits, ID, fork_value);
+      join_none
+      hold_frame_until(late + 1);
+      #(RESET_NS);
+      rst_n = 1'b1;
+      select_watch = 0;
+      clear_baseline();
+      #(period_ns / 2.0);
+      spi.hold_edge = 0;
+      wait_spi_idle();
+      if (bad(fork_value != ID_VALUE, "select_late_read"))
+        error($sformatf("read of ID after %0d edges in rst_n gives %08h", late, fork_value));
+    end
+    expect_reg(GATE, expected("select_late_after", GATE_RESET), "GATE after the frames across rst_n");
+
     wait_ready(2.0e5, "reset_select");
     receiver.allow_short = 0;
     receiver.expect_nothing();
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -139,6 +139,31 @@
     release_bus();
   endtask
 
+  // frames after free bits, for a slave that counts from a later edge of the frame
+  task automatic write_late(input int late, input logic [63:0] early, input logic [6:0] address,
+                            input logic [31:0] data);
+    logic [63:0] out;
+    logic [63:0] in;
+    out = early;
+    out[63 - late -: 40] = {1'b0, address, data};
+    acquire();
+    shift(out, late + 40, late + 40, 64, 64, in);
+    release_bus();
+  endtask
+
+  task automatic read_late(input int late, input logic [63:0] early, input logic [6:0] address,
+                           output logic [31:0] data);
+    logic [63:0] out;
+    logic [63:0] in;
+    out = early;
+    out[63 - late -: 48] = {1'b1, address, 40'h0};
+    acquire();
+    shift(out, late + 48, late + 48, late + 16, late + 47, in);
+    in = in << late;
+    data = in[47:16];
+    release_bus();
+  endtask
+
   // frames cut short by spi_cs_n after a given number of rising edges
   task automatic write_cut(input logic [6:0] address, input logic [31:0] data, input int stop);
     logic [63:0] in;
