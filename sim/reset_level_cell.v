`timescale 1ns/1ps
// the same reset as an RTL register, for comparison with the kit's flop
module reset_level_rtl_flop (output reg q, input clk, input rst_n);
  always @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else q <= 1'b1;
endmodule

module reset_level_part (input clk, output [3:0] q, output source);
  wire tie_low;

  sg13g2_tielo tie (.L_LO(tie_low));
  sg13g2_sdfrbpq_1 kit_tie (.Q(q[0]), .CLK(clk), .D(1'b1), .RESET_B(tie_low), .SCD(1'b0), .SCE(1'b0));

  // a reset from a flop without reset and with a stopped clock, which keeps its random start
  sg13g2_sdfrbpq_1 held (.Q(source), .CLK(clk), .D(source), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 kit_flop (.Q(q[1]), .CLK(clk), .D(1'b1), .RESET_B(source), .SCD(1'b0), .SCE(1'b0));

  reset_level_rtl_flop rtl_tie (.q(q[2]), .clk(clk), .rst_n(tie_low));
  reset_level_rtl_flop rtl_flop (.q(q[3]), .clk(clk), .rst_n(source));
endmodule

module reset_level_cell;
  reg clk = 1'b0;
  wire [3:0] q;
  wire source;

  reset_level_part part (.clk(clk), .q(q), .source(source));

  initial begin
    #1 $display("CELL source %b kit_tie %b kit_flop %b rtl_tie %b rtl_flop %b", source, q[0], q[1], q[2], q[3]);
  end
endmodule
