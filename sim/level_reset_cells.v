`timescale 1ns / 1ps

// Sequential cells of the final netlist, written from the functions in the typical Liberty.
// Each level process starts at time zero and then waits on its inputs, so a clear that is low
// from the start holds the state without a falling edge, as the cell does on silicon.

// scan flop with clear
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;

  always @(posedge CLK)
    state <= SCE ? SCD : D;

  // the clear overrides the clock process for as long as it is low
  always begin
    if (RESET_B === 1'b0)
      assign state = 1'b0;
    else if (RESET_B !== 1'b1)
      assign state = 1'bx;
    else
      deassign state;
    @(RESET_B);
  end

  assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;

  always @(posedge CLK)
    state <= SCE ? SCD : D;

  always begin
    if (RESET_B === 1'b0)
      assign state = 1'b0;
    else if (RESET_B !== 1'b1)
      assign state = 1'bx;
    else
      deassign state;
    @(RESET_B);
  end

  assign Q = state;
endmodule

// latch with clear, open while GATE_N is low (the scan lockup latch)
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  reg state;

  always begin
    if (RESET_B === 1'b0)
      state = 1'b0;
    else if (RESET_B !== 1'b1)
      state = 1'bx;
    else if (GATE_N === 1'b0)
      state = D;
    else if (GATE_N !== 1'b1 && state !== D)
      state = 1'bx;
    @(D or GATE_N or RESET_B);
  end

  assign Q = state;
endmodule

// clock gate with test enable, latch open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always begin
    if (CLK === 1'b0)
      enable = GATE | SCE;
    else if (CLK !== 1'b1 && enable !== (GATE | SCE))
      enable = 1'bx;
    @(CLK or GATE or SCE);
  end

  assign GCLK = CLK & enable;
endmodule
