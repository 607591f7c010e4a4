module gate_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] gate,

  input  logic        load,
  input  logic        load_active,
  input  logic [15:0] load_x,
  input  logic [15:0] load_y,

  input  logic        pipe_busy,
  input  logic [16:0] candidate_px,
  input  logic [16:0] candidate_py,
  input  logic        compare_valid,
  input  logic [7:0]  compare_slot,

  output logic        active,
  output logic [15:0] plot_x,
  output logic [15:0] plot_y,
  output logic        near_valid,
  output logic [7:0]  near_slot,
  output logic [31:0] near_d2,
  output logic        second_valid,
  output logic [7:0]  second_slot,
  output logic [31:0] second_d2
);

  // rows 0 to 7 and 8 to 15 of a 16-bit squarer, a_i (2^2i + sum over j > i of a_j 2^(i+j+1))
  function automatic logic [25:0] square_low(input logic [15:0] a);
    logic [31:0] sum;
    logic [31:0] row;
    sum = 32'd0;
    for (int i = 0; i < 8; i++) begin
      row = ((32'(a) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i));
      sum = sum + (a[i] ? row : 32'd0);
    end
    square_low = sum[25:0];
  endfunction

  function automatic logic [15:0] square_high(input logic [15:0] a);
    logic [31:0] sum;
    logic [31:0] row;
    sum = 32'd0;
    for (int i = 8; i < 16; i++) begin
      row = ((32'(a) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i));
      sum = sum + (a[i] ? row : 32'd0);
    end
    square_high = sum[31:16];
  endfunction

  // clock gates
  logic plot_clk;
  logic pipe_clk;
  logic near_clk;
  logic pipe_enable;
  logic near_enable;

  assign pipe_enable = active & pipe_busy;
  assign near_enable = load | (active & compare_valid);

  clock_gate u_plot_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(plot_clk));
  clock_gate u_pipe_gate (.clk(clk), .enable(pipe_enable), .test_enable(scan_en), .gated_clk(pipe_clk));
  clock_gate u_near_gate (.clk(clk), .enable(near_enable), .test_enable(scan_en), .gated_clk(near_clk));

  // plot of the batch
  always_ff @(posedge plot_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      plot_x <= 16'd0;
      plot_y <= 16'd0;
    end else begin
      active <= load_active;
      plot_x <= load_x;
      plot_y <= load_y;
    end
  end

  // difference and magnitude
  logic [17:0] plot_x_wide;
  logic [17:0] plot_y_wide;
  logic [17:0] track_x_wide;
  logic [17:0] track_y_wide;
  logic [17:0] diff_x;
  logic [17:0] diff_y;
  logic [16:0] diff_x_neg;
  logic [16:0] diff_y_neg;
  logic [16:0] mag_x;
  logic [16:0] mag_y;

  assign plot_x_wide = {{2{plot_x[15]}}, plot_x};
  assign plot_y_wide = {{2{plot_y[15]}}, plot_y};
  assign track_x_wide = {candidate_px[16], candidate_px};
  assign track_y_wide = {candidate_py[16], candidate_py};
  assign diff_x = plot_x_wide - track_x_wide;
  assign diff_y = plot_y_wide - track_y_wide;
  assign diff_x_neg = track_x_wide[16:0] - plot_x_wide[16:0];
  assign diff_y_neg = track_y_wide[16:0] - plot_y_wide[16:0];
  assign mag_x = diff_x[17] ? diff_x_neg : diff_x[16:0];
  assign mag_y = diff_y[17] ? diff_y_neg : diff_y[16:0];

  // a magnitude of 65,536 or more squares above any gate, so only 16 bits go on
  logic [15:0] abs_x;
  logic [15:0] abs_y;
  logic        over_diff;

  // squares in two halves
  logic [25:0] low_x;
  logic [15:0] high_x;
  logic [25:0] low_y;
  logic [15:0] high_y;
  logic        over_square;

  // sum of squares
  logic [31:0] distance;
  logic        over_distance;
  logic [32:0] distance_sum;

  assign distance_sum = {7'd0, low_x} + {1'b0, high_x, 16'd0} + {7'd0, low_y} + {1'b0, high_y, 16'd0};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_x <= 16'd0;
      abs_y <= 16'd0;
      over_diff <= 1'b0;
      low_x <= 26'd0;
      high_x <= 16'd0;
      low_y <= 26'd0;
      high_y <= 16'd0;
      over_square <= 1'b0;
      distance <= 32'd0;
      over_distance <= 1'b0;
    end else begin
      abs_x <= mag_x[15:0];
      abs_y <= mag_y[15:0];
      over_diff <= mag_x[16] | mag_y[16];
      low_x <= square_low(abs_x);
      high_x <= square_high(abs_x);
      low_y <= square_low(abs_y);
      high_y <= square_high(abs_y);
      over_square <= over_diff;
      distance <= distance_sum[31:0];
      over_distance <= over_square | distance_sum[32];
    end
  end

  // gate test and nearest two, ordered by distance and then slot
  logic in_gate;
  logic beats_near;
  logic beats_second;

  assign in_gate = compare_valid & ~over_distance & (distance <= gate);
  assign beats_near = ~near_valid | ({distance, compare_slot} < {near_d2, near_slot});
  assign beats_second = ~second_valid | ({distance, compare_slot} < {second_d2, second_slot});

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_slot <= 8'd0;
      near_d2 <= 32'd0;
      second_valid <= 1'b0;
      second_slot <= 8'd0;
      second_d2 <= 32'd0;
    end else if (load) begin
      near_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (in_gate) begin
      if (beats_near) begin
        near_valid <= 1'b1;
        near_slot <= compare_slot;
        near_d2 <= distance;
        second_valid <= near_valid;
        second_slot <= near_slot;
        second_d2 <= near_d2;
      end else if (beats_second) begin
        second_valid <= 1'b1;
        second_slot <= compare_slot;
        second_d2 <= distance;
      end
    end
  end

endmodule
