module centroid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic         rec_marker,
  // extents and exponent are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  rec_az,

  output logic         pq_wr_valid,
  output logic [31:0]  pq_wr_word,
  input  logic         pq_wr_ready,

  output logic         ev_plot,

  output logic         clock_request
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    RANGE_DIVIDE,
    OFFSET_LOAD,
    OFFSET_DIVIDE,
    SIGN,
    ANGLE,
    SCALE,
    ROTATE,
    FINISH,
    WAIT,
    WRITE_FIRST,
    WRITE_SECOND,
    MARKER_WAIT,
    MARKER_WRITE
  } state_t;

  state_t      state;
  logic [3:0]  step;

  logic [11:0] azimuth;
  logic [10:0] range_min;
  logic [15:0] sum_w;
  logic [26:0] sum_wr;
  logic [26:0] sum_wz;

  logic [17:0] divisor3;
  logic [15:0] remainder;
  logic [31:0] numerator;

  logic [14:0] range16;
  logic [15:0] theta16;
  logic [23:0] product_high;
  logic [18:0] product_low;

  logic signed [19:0] x_value;
  logic signed [19:0] y_value;
  logic signed [15:0] z_value;

  logic accept;
  logic weight_zero;
  logic last_divide_step;
  logic last_rotate_step;

  assign rec_ready = state == IDLE;
  assign accept = rec_valid && rec_ready;
  assign weight_zero = sum_w == 16'd0;
  assign last_divide_step = step == 4'd15;
  assign last_rotate_step = step == 4'd13;

  // clock gates
  logic control_enable;
  logic record_enable;
  logic divide_enable;
  logic result_enable;
  logic product_enable;
  logic rotate_enable;
  logic control_clk;
  logic record_clk;
  logic divide_clk;
  logic result_clk;
  logic product_clk;
  logic rotate_clk;

  assign control_enable = state != IDLE || rec_valid;
  assign record_enable = accept;
  assign divide_enable = (state == SETUP && !weight_zero) || state == RANGE_DIVIDE || state == OFFSET_LOAD || state == OFFSET_DIVIDE;
  assign result_enable = state == SETUP || state == OFFSET_LOAD || state == SIGN || state == ANGLE;
  assign product_enable = state == ANGLE;
  assign rotate_enable = state == SCALE || state == ROTATE || state == FINISH;

  // every other enable needs a state other than IDLE or, for the record, rec_valid
  assign clock_request = control_enable;

  clock_gate u_control_gate (.clk(clk), .enable(control_enable), .test_enable(scan_en), .gated_clk(control_clk));
  clock_gate u_record_gate (.clk(clk), .enable(record_enable), .test_enable(scan_en), .gated_clk(record_clk));
  clock_gate u_divide_gate (.clk(clk), .enable(divide_enable), .test_enable(scan_en), .gated_clk(divide_clk));
  clock_gate u_result_gate (.clk(clk), .enable(result_enable), .test_enable(scan_en), .gated_clk(result_clk));
  clock_gate u_product_gate (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(product_clk));
  clock_gate u_rotate_gate (.clk(clk), .enable(rotate_enable), .test_enable(scan_en), .gated_clk(rotate_clk));

  // sequencer
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (rec_valid) begin
          if (rec_marker) begin
            state_next = MARKER_WAIT;
          end else begin
            state_next = SETUP;
          end
        end
      end
      SETUP: begin
        if (weight_zero) begin
          state_next = ANGLE;
        end else begin
          state_next = RANGE_DIVIDE;
        end
      end
      RANGE_DIVIDE: begin
        if (last_divide_step) begin
          state_next = OFFSET_LOAD;
        end
      end
      OFFSET_LOAD: state_next = OFFSET_DIVIDE;
      OFFSET_DIVIDE: begin
        if (last_divide_step) begin
          state_next = SIGN;
        end
      end
      SIGN: state_next = ANGLE;
      ANGLE: state_next = SCALE;
      SCALE: state_next = ROTATE;
      ROTATE: begin
        if (last_rotate_step) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (pq_wr_ready) begin
          state_next = WRITE_FIRST;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (pq_wr_ready) begin
          state_next = WRITE_FIRST;
        end
      end
      WRITE_FIRST: state_next = WRITE_SECOND;
      WRITE_SECOND: state_next = IDLE;
      MARKER_WAIT: begin
        if (pq_wr_ready) begin
          state_next = MARKER_WRITE;
        end
      end
      MARKER_WRITE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
    end else begin
      state <= state_next;
      if (state == RANGE_DIVIDE || state == OFFSET_DIVIDE || state == ROTATE) begin
        step <= step + 4'd1;
      end else begin
        step <= 4'd0;
      end
    end
  end

  // record fields
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      azimuth <= 12'd0;
      range_min <= 11'd0;
      sum_w <= 16'd0;
      sum_wr <= 27'd0;
      sum_wz <= 27'd0;
    end else begin
      if (rec_marker) begin
        azimuth <= rec_az;
      end else begin
        azimuth <= rec_data[127:116];
      end
      range_min <= rec_data[95:85];
      sum_w <= rec_data[69:54];
      sum_wr <= rec_data[53:27];
      sum_wz <= rec_data[26:0];
    end
  end

  // radix-4 restoring divider
  logic [26:0] offset_magnitude;
  logic [17:0] partial;
  // a difference that is kept is below the divisor, so its bits 17:16 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] minus_one;
  logic [18:0] minus_two;
  logic [18:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [15:0] remainder_next;

  assign offset_magnitude = sum_wz[26] ? 27'd0 - sum_wz : sum_wz;
  assign partial = {remainder, numerator[31:30]};
  assign minus_one = {1'b0, partial} - {3'b000, sum_w};
  assign minus_two = {1'b0, partial} - {2'b00, sum_w, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, divisor3};

  always_comb begin
    if (!minus_three[18]) begin
      digit = 2'd3;
      remainder_next = minus_three[15:0];
    end else if (!minus_two[18]) begin
      digit = 2'd2;
      remainder_next = minus_two[15:0];
    end else if (!minus_one[18]) begin
      digit = 2'd1;
      remainder_next = minus_one[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor3 <= 18'd0;
      remainder <= 16'd0;
      numerator <= 32'd0;
    end else begin
      case (state)
        SETUP: begin
          divisor3 <= {2'b00, sum_w} + {1'b0, sum_w, 1'b0};
          remainder <= 16'd0;
          numerator <= {1'b0, sum_wr, 4'b0000};
        end
        OFFSET_LOAD: begin
          remainder <= 16'd0;
          numerator <= {1'b0, offset_magnitude, 4'b0000};
        end
        default: begin
          remainder <= remainder_next;
          numerator <= {numerator[29:0], digit};
        end
      endcase
    end
  end

  // range and bearing
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      range16 <= 15'd0;
      theta16 <= 16'd0;
    end else begin
      case (state)
        SETUP: begin
          range16 <= {range_min, 4'b0000};
          theta16 <= 16'd0;
        end
        OFFSET_LOAD: range16 <= numerator[14:0] | {15{|numerator[30:15]}};
        SIGN: begin
          if (sum_wz[26]) begin
            theta16 <= 16'd0 - numerator[15:0];
          end else begin
            theta16 <= numerator[15:0];
          end
        end
        ANGLE: theta16 <= theta16 + {azimuth, 4'b0000};
        default: begin
        end
      endcase
    end
  end

  // gain-compensated start vector, split over two cycles
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= 24'd0;
      product_low <= 19'd0;
    end else begin
      product_high <= {1'b0, range16, 8'd0} + {3'b000, range16, 6'd0} - {6'd0, range16, 3'd0} - {9'd0, range16};
      product_low <= {1'b0, range16, 3'd0} + {3'b000, range16, 1'b0} + {4'd0, range16};
    end
  end

  // cordic rotation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] start_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] atan;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [1:0]  quadrant;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] x_position;
  logic [15:0] y_position;

  assign start_product = {product_high, 7'd0} - {12'd0, product_low};
  assign x_shifted = x_value >>> step;
  assign y_shifted = y_value >>> step;

  always_comb begin
    case (step)
      4'd0: atan = 16'd8192;
      4'd1: atan = 16'd4836;
      4'd2: atan = 16'd2555;
      4'd3: atan = 16'd1297;
      4'd4: atan = 16'd651;
      4'd5: atan = 16'd326;
      4'd6: atan = 16'd163;
      4'd7: atan = 16'd81;
      4'd8: atan = 16'd41;
      4'd9: atan = 16'd20;
      4'd10: atan = 16'd10;
      4'd11: atan = 16'd5;
      4'd12: atan = 16'd3;
      4'd13: atan = 16'd1;
      default: atan = 16'd0;
    endcase
  end

  assign quadrant = theta16[15:14] + {1'b0, theta16[13]};
  assign cosine = {x_value[19], x_value[19:5]};
  assign sine = {y_value[19], y_value[19:5]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        x_position = sine;
        y_position = cosine;
      end
      2'd1: begin
        x_position = cosine;
        y_position = 16'd0 - sine;
      end
      2'd2: begin
        x_position = 16'd0 - sine;
        y_position = 16'd0 - cosine;
      end
      default: begin
        x_position = 16'd0 - cosine;
        y_position = sine;
      end
    endcase
  end

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= 20'sd0;
      y_value <= 20'sd0;
      z_value <= 16'sd0;
    end else begin
      case (state)
        SCALE: begin
          x_value <= $signed({1'b0, start_product[30:12]});
          y_value <= 20'sd0;
          z_value <= $signed({{2{theta16[13]}}, theta16[13:0]});
        end
        FINISH: begin
          x_value <= $signed({4'd0, x_position});
          y_value <= $signed({4'd0, y_position});
        end
        default: begin
          if (!z_value[15]) begin
            x_value <= x_value - y_shifted;
            y_value <= y_value + x_shifted;
            z_value <= z_value - $signed(atan);
          end else begin
            x_value <= x_value + y_shifted;
            y_value <= y_value - x_shifted;
            z_value <= z_value + $signed(atan);
          end
        end
      endcase
    end
  end

  // plot queue words
  always_comb begin
    case (state)
      WRITE_FIRST: pq_wr_word = {2'b01, theta16[15:12], 3'b000, range16[14:4], theta16[15:4]};
      WRITE_SECOND: pq_wr_word = {x_value[15:0], y_value[15:0]};
      default: pq_wr_word = {2'b10, 18'd0, azimuth};
    endcase
  end

  assign pq_wr_valid = state == WRITE_FIRST || state == WRITE_SECOND || state == MARKER_WRITE;
  assign ev_plot = state == WRITE_SECOND;

endmodule
