module label_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        boundary,
  input  logic        boundary_request,
  input  logic        touch,
  input  logic [8:0]  touch_label,
  input  logic        update,
  input  logic        update_forced,
  input  logic        update_late,
  input  logic [8:0]  update_label,

  input  logic [8:0]  query_label,
  output logic        query_live,

  input  logic [3:0]  closing_group,
  output logic [31:0] closing_bits,

  output logic        free_any,
  output logic [8:0]  free_label,

  output logic        clock_request
);

  // state of a label, bit 2 set for a live root:
  //   000 free, 001 absorbed this sweep, 010 absorbed or closed last sweep,
  //   011 closing, 100 live, 101 touched this sweep, 110 forced close due
  logic [511:0] free_bits;
  logic [511:0] live_bits;
  logic [511:0] closing_all;

  // port decode, shared by all groups
  logic [15:0] touch_group;
  logic [31:0] touch_low;
  logic [15:0] update_group;
  logic [31:0] update_low;
  logic        absorb;
  logic        forced;
  logic        forced_late;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      touch_group[g] = touch && touch_label[8:5] == 4'(g);
      update_group[g] = update && update_label[8:5] == 4'(g);
    end
    for (int i = 0; i < 32; i++) begin
      touch_low[i] = touch_label[4:0] == 5'(i);
      update_low[i] = update_label[4:0] == 5'(i);
    end
  end

  assign absorb = !update_forced;
  assign forced = update_forced;
  assign forced_late = update_forced && update_late;

  for (genvar g = 0; g < 16; g++) begin : group
    logic        gated_clk;
    logic [95:0] state;
    logic [95:0] state_next;

    clock_gate gate (.clk(clk), .enable(boundary | touch_group[g] | update_group[g]), .test_enable(scan_en),
                     .gated_clk(gated_clk));

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        logic [2:0] current;
        logic       touched;
        logic       updated;
        logic       stays_live;
        current = state[3*i +: 3];
        touched = touch_group[g] && touch_low[i];
        updated = update_group[g] && update_low[i];
        stays_live = current == 3'b101 && !(updated && forced);
        if (boundary) begin
          state_next[3*i + 2] = stays_live;
          state_next[3*i + 1] = (current[2] && !stays_live) || current == 3'b001;
          state_next[3*i] = current[2] && !stays_live;
        end else if (updated && absorb) begin
          state_next[3*i +: 3] = 3'b001;
        end else if (touched && current[1:0] == 2'b00) begin
          state_next[3*i +: 3] = 3'b101;
        end else if (updated && current[2] && current[1:0] != 2'b00) begin
          state_next[3*i +: 3] = 3'b110;
        end else if (updated && forced_late && current == 3'b100) begin
          state_next[3*i +: 3] = 3'b011;
        end else begin
          state_next[3*i +: 3] = current;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= state_next;
      end
    end

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        free_bits[g * 32 + i] = state[3*i +: 3] == 3'b000;
        live_bits[g * 32 + i] = state[3*i + 2];
        closing_all[g * 32 + i] = state[3*i +: 3] == 3'b011;
      end
    end
  end

  assign query_live = live_bits[query_label];
  assign closing_bits = closing_all[32*closing_group +: 32];

  // lowest set bit of 32, as a halving tree. The top bit of each half is never
  // needed, because it can only be the answer when every bit below it is clear.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] lowest(input logic [31:0] bits);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [2:0]  eighth;
    logic [4:0]  index;
    index[4] = bits[15:0] == 16'd0;
    half = index[4] ? bits[31:16] : bits[15:0];
    index[3] = half[7:0] == 8'd0;
    quarter = index[3] ? half[15:8] : half[7:0];
    index[2] = quarter[3:0] == 4'd0;
    eighth = index[2] ? quarter[6:4] : quarter[2:0];
    index[1] = eighth[1:0] == 2'd0;
    index[0] = index[1] ? !eighth[2] : !eighth[0];
    return index;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // lowest free label, two registered stages behind every change of the free set
  logic             changed_1;
  logic             changed_2;
  logic             control_clk;
  logic             stage1_clk;
  logic             stage2_clk;
  logic [15:0]      group_any;
  logic [15:0][4:0] group_low;
  logic [15:0]      group_any_next;
  logic [15:0][4:0] group_low_next;
  logic [3:0]       group_index;

  clock_gate gate_control (.clk(clk), .enable(touch | boundary | changed_1 | changed_2),
                           .test_enable(scan_en), .gated_clk(control_clk));
  clock_gate gate_stage1 (.clk(clk), .enable(changed_1), .test_enable(scan_en), .gated_clk(stage1_clk));
  clock_gate gate_stage2 (.clk(clk), .enable(changed_2), .test_enable(scan_en), .gated_clk(stage2_clk));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_1 <= 1'b0;
      changed_2 <= 1'b0;
    end else begin
      changed_1 <= touch | boundary;
      changed_2 <= changed_1;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any_next[g] = |free_bits[32*g +: 32];
      group_low_next[g] = lowest(free_bits[32*g +: 32]);
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '1;
      group_low <= '0;
    end else begin
      group_any <= group_any_next;
      group_low <= group_low_next;
    end
  end

  assign group_index = 4'(lowest({16'd0, group_any}));

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_any <= 1'b1;
      free_label <= 9'd0;
    end else begin
      free_any <= |group_any;
      free_label <= {group_index, group_low[group_index]};
    end
  end

  // branch clock request, where touch, update and boundary stand for the sixteen group enables. The boundary
  // enters as boundary_request, a register that is 1 whenever boundary can be, because boundary itself drives
  // every label register and would put the branch enable at the end of its buffer tree.
  assign clock_request = boundary_request | touch | update | changed_1 | changed_2;

endmodule
