--- a/rtl/grodno.sv
+++ b/rtl/grodno.sv
@@ -56,8 +56,8 @@
   );
 
   // metal revision: a tie pair for each bit, the bit joined to one cell of its pair by metal alone
-  (* keep *) sg13g2_tielo u_rev_bit0_lo (.L_LO (metal_revision[0]));
-  (* keep *) sg13g2_tiehi u_rev_bit0_hi (.L_HI ());
+  (* keep *) sg13g2_tielo u_rev_bit0_lo (.L_LO ());
+  (* keep *) sg13g2_tiehi u_rev_bit0_hi (.L_HI (metal_revision[0]));
   (* keep *) sg13g2_tielo u_rev_bit1_lo (.L_LO (metal_revision[1]));
   (* keep *) sg13g2_tiehi u_rev_bit1_hi (.L_HI ());
   (* keep *) sg13g2_tielo u_rev_bit2_lo (.L_LO (metal_revision[2]));
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -44,7 +44,6 @@
   logic        read_phase;
 
   logic        frame_select_n;
-  logic        select_n;
   logic        toggle;
   logic        held_write;
   logic        toggle_sync;
@@ -52,10 +51,11 @@
   logic        event_seen;
 
   // frame resets
-  // the frame logic is reset by rst_n low or spi_cs_n high and released by the fall of
-  // spi_cs_n. spi_sclk runs only inside a frame, so it gets no reset synchronizer.
+  // the frame logic, its start flags included, is reset by rst_n low or spi_cs_n high and released
+  // by the later of the rise of rst_n and the fall of spi_cs_n. with spi_cs_n held low through
+  // rst_n the flags would otherwise keep their power-up values. spi_sclk runs only inside a frame,
+  // so it gets no reset synchronizer.
   assign frame_select_n = spi_rst_n & ~spi_cs_n;
-  assign select_n = ~spi_cs_n;
 
   reset_mux u_frame_bypass (
     .functional_rst_n (frame_select_n),
@@ -65,15 +65,16 @@
   );
 
   reset_mux u_select_bypass (
-    .functional_rst_n (select_n),
+    .functional_rst_n (frame_select_n),
     .test_rst_n       (spi_rst_n),
     .test_mode        (test_mode),
     .rst_out_n        (select_rst_n)
   );
 
   // frame start and reset release
-  // a frame that rst_n releases in its middle saw an edge before armed rose, and it is
-  // ignored until spi_cs_n rises.
+  // spi_sclk edges while rst_n is low are not counted, so a frame that rst_n releases in its middle
+  // is taken from its first edge after the rise. started and armed are cleared together, so ignored
+  // stays low once rst_n has been low.
   always_ff @(posedge spi_clk or negedge select_rst_n) begin
     if (!select_rst_n) begin
       started <= 1'b0;
