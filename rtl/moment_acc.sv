module moment_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_walk,
  input  logic [8:0]   init_addr,

  input  logic         cmd_valid,
  input  logic         cmd_new,
  input  logic         cmd_read,
  input  logic         cmd_merge,
  input  logic         cmd_keep_previous,
  input  logic [8:0]   cmd_label,
  input  logic [8:0]   cmd_read_label,
  input  logic [10:0]  cmd_range,
  input  logic [7:0]   cmd_amp,
  input  logic [11:0]  cmd_az,
  input  logic         cmd_parity,

  output logic         forced_valid,
  output logic [8:0]   forced_label,
  output logic         forced_parity,

  input  logic         close_valid,
  input  logic         close_marker,
  input  logic [8:0]   close_label,
  input  logic [11:0]  close_az,
  output logic         close_ready,

  output logic         rec_valid,
  output logic         rec_marker,
  output logic [127:0] rec_data,
  output logic [11:0]  rec_az,
  input  logic         rec_ready,

  input  logic         host_rd_req,
  input  logic [3:0]   host_rd_macro,
  input  logic [8:0]   host_rd_addr,
  output logic         host_rd_done,
  output logic [63:0]  host_rd_data,

  input  logic [15:0]  bist_cmd_ma0,
  input  logic [15:0]  bist_cmd_ma1,
  output logic         bist_fail_ma0,
  output logic         bist_fail_ma1,

  output logic         ev_forced_close,

  output logic         clock_request
);

  logic [63:0]  ma0_rdata;
  logic [63:0]  ma1_rdata;
  logic [127:0] read_record;

  assign read_record = {ma1_rdata, ma0_rdata};

  // control flops
  logic        control_clk;
  logic        busy;
  logic        p1_valid;
  logic        p2_valid;
  logic        p3_valid;
  logic        p4_valid;
  logic        p5_valid;
  logic        result_valid;
  logic        write_pending;
  logic        host_pending;
  logic        host_issue_1;
  logic        host_issue_2;
  logic        host_high_1;
  logic        host_high_2;
  logic        close_issue_1;
  logic        close_issue_2;
  logic        forced_close_extent;

  logic        cell_read;
  logic        write_issue;
  logic        host_issue;
  logic        close_issue;
  logic        marker_issue;
  logic        host_request;
  logic        host_rd_macro_high;
  logic [8:0]  host_address;
  logic        forced_next;

  assign host_request = host_rd_req && !host_pending && (host_rd_macro == 4'd4 || host_rd_macro == 4'd5);

  assign cell_read = cmd_valid && cmd_read;
  assign write_issue = !init_walk && !cell_read && write_pending;
  assign host_issue = !init_walk && !cell_read && !write_pending && host_pending;
  assign close_issue = !init_walk && !cell_read && !write_pending && !host_pending
                     && close_valid && !close_marker && !rec_valid && !close_issue_1 && !close_issue_2;
  assign marker_issue = close_valid && close_marker && !rec_valid && !close_issue_1 && !close_issue_2;
  assign close_ready = close_issue || marker_issue;

  assign busy = cmd_valid | p1_valid | p2_valid | p3_valid | p4_valid | p5_valid | write_pending
              | host_request | host_pending | host_issue_1 | host_issue_2
              | close_valid | close_issue_1 | close_issue_2 | rec_valid | forced_valid | ev_forced_close;

  clock_gate gate_control (.clk(clk), .enable(busy), .test_enable(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      result_valid <= 1'b0;
      write_pending <= 1'b0;
      host_pending <= 1'b0;
      host_issue_1 <= 1'b0;
      host_issue_2 <= 1'b0;
      host_high_1 <= 1'b0;
      host_high_2 <= 1'b0;
      close_issue_1 <= 1'b0;
      close_issue_2 <= 1'b0;
      rec_valid <= 1'b0;
      forced_valid <= 1'b0;
      ev_forced_close <= 1'b0;
    end else begin
      p1_valid <= cmd_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      if (p5_valid) begin
        result_valid <= 1'b1;
      end
      write_pending <= p5_valid || (write_pending && !write_issue);
      if (host_request) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_issue_1 <= host_issue;
      host_issue_2 <= host_issue_1;
      host_high_1 <= host_rd_macro_high;
      host_high_2 <= host_high_1;
      close_issue_1 <= close_issue;
      close_issue_2 <= close_issue_1;
      if (close_issue_2 || marker_issue) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      forced_valid <= p5_valid && forced_next;
      ev_forced_close <= close_issue_2 && forced_close_extent;
    end
  end

  // stage 1: command
  logic        p1_clk;
  logic        p1_new;
  logic        p1_read;
  logic        p1_merge;
  logic        p1_keep_previous;
  logic [8:0]  p1_label;
  logic [8:0]  p1_read_label;
  logic [10:0] p1_range;
  logic [7:0]  p1_amp;
  logic [11:0] p1_az;
  logic        p1_parity;

  clock_gate gate_p1 (.clk(clk), .enable(cmd_valid), .test_enable(scan_en), .gated_clk(p1_clk));

  always_ff @(posedge p1_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_new <= 1'b0;
      p1_read <= 1'b0;
      p1_merge <= 1'b0;
      p1_keep_previous <= 1'b0;
      p1_label <= 9'd0;
      p1_read_label <= 9'd0;
      p1_range <= 11'd0;
      p1_amp <= 8'd0;
      p1_az <= 12'd0;
      p1_parity <= 1'b0;
    end else begin
      p1_new <= cmd_new;
      p1_read <= cmd_read;
      p1_merge <= cmd_merge;
      p1_keep_previous <= cmd_keep_previous;
      p1_label <= cmd_label;
      p1_read_label <= cmd_read_label;
      p1_range <= cmd_range;
      p1_amp <= cmd_amp;
      p1_az <= cmd_az;
      p1_parity <= cmd_parity;
    end
  end

  // result register and stage 5 label, read by the forwarding compare in stage 2
  logic [127:0] result_record;
  logic [8:0]   result_label;
  logic signed [14:0] result_remainder;
  logic [8:0]   p5_label;

  // stage 2: cell weight
  logic        p2_clk;
  logic        p2_new;
  logic        p2_read;
  logic        p2_merge;
  logic        p2_keep_previous;
  logic [8:0]  p2_label;
  logic [10:0] p2_range;
  logic [8:0]  p2_weight;
  logic [11:0] p2_az;
  logic        p2_parity;
  logic        p2_forward;
  logic [8:0]  result_label_next;

  // the result register loads at the same edge as stage 2, so its next label is compared here
  assign result_label_next = p5_valid ? p5_label : result_label;

  clock_gate gate_p2 (.clk(clk), .enable(p1_valid), .test_enable(scan_en), .gated_clk(p2_clk));

  always_ff @(posedge p2_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_new <= 1'b0;
      p2_read <= 1'b0;
      p2_merge <= 1'b0;
      p2_keep_previous <= 1'b0;
      p2_label <= 9'd0;
      p2_range <= 11'd0;
      p2_weight <= 9'd0;
      p2_az <= 12'd0;
      p2_parity <= 1'b0;
      p2_forward <= 1'b0;
    end else begin
      p2_new <= p1_new;
      p2_read <= p1_read;
      p2_merge <= p1_merge;
      p2_keep_previous <= p1_keep_previous;
      p2_label <= p1_label;
      p2_range <= p1_range;
      p2_weight <= {1'b0, p1_amp} + 9'd1;
      p2_az <= p1_az;
      p2_parity <= p1_parity;
      p2_forward <= (result_valid || p5_valid) && result_label_next == p1_read_label;
    end
  end

  // stage 3: operands, offsets, alignment to the larger exponent and the remainder carry
  logic         survivor_read;
  logic         carry;
  logic [127:0] read_operand;
  logic [127:0] survivor;
  logic [127:0] absorbed;
  logic [11:0]  survivor_az;
  logic [3:0]   survivor_exp;
  logic [3:0]   absorbed_exp;
  logic [3:0]   common_exp;
  logic [3:0]   survivor_shift;
  logic [3:0]   absorbed_shift;
  logic [3:0]   aligned_shift;
  logic [15:0]  aligned_w;
  logic [11:0]  offset;
  logic [11:0]  delta;

  assign read_operand = p2_forward ? result_record : read_record;
  assign survivor_read = p2_read && !(p2_merge && p2_keep_previous);
  assign survivor = survivor_read ? read_operand : result_record;
  assign absorbed = p2_keep_previous ? read_operand : result_record;

  // one operand of a merge is always the result record, directly or forwarded
  assign carry = !p2_new && (!survivor_read || p2_forward || p2_merge);

  assign survivor_az = survivor[127:116];
  assign survivor_exp = survivor[73:70];
  assign absorbed_exp = absorbed[73:70];
  assign common_exp = (p2_merge && absorbed_exp > survivor_exp) ? absorbed_exp : survivor_exp;
  assign survivor_shift = common_exp - survivor_exp;
  assign absorbed_shift = common_exp - absorbed_exp;

  // at most one record of a merge is aligned; the weight that its shift drops goes with its moments
  assign aligned_shift = p2_merge ? survivor_shift | absorbed_shift : 4'd0;
  assign aligned_w = survivor_shift != 4'd0 ? survivor[69:54] : absorbed[69:54];
  assign offset = p2_az - survivor_az;
  assign delta = absorbed[127:116] - survivor_az;

  logic         p3_clk;
  logic         p3_new;
  logic         p3_merge;
  logic         p3_carry;
  logic [8:0]   p3_label;
  logic         p3_parity;
  logic [10:0]  p3_range;
  logic [8:0]   p3_weight;
  logic [11:0]  p3_az;
  logic [11:0]  p3_offset;
  logic [11:0]  p3_delta;
  logic [11:0]  p3_first_az;
  logic [3:0]   p3_common_exp;
  logic [3:0]   p3_absorbed_shift;
  logic [3:0]   p3_aligned_shift;
  logic [14:0]  p3_dropped_w;
  logic [15:0]  p3_survivor_w;
  logic [26:0]  p3_survivor_wr;
  logic [26:0]  p3_survivor_wz;
  logic [15:0]  p3_absorbed_w;
  logic [15:0]  p3_absorbed_w_raw;
  logic [26:0]  p3_absorbed_wr;
  logic [26:0]  p3_absorbed_wz;
  logic [9:0]   p3_survivor_high;
  logic [9:0]   p3_survivor_low;
  logic [9:0]   p3_absorbed_high;
  logic [9:0]   p3_absorbed_low;
  logic [10:0]  p3_rmin;
  logic [10:0]  p3_rmax;

  clock_gate gate_p3 (.clk(clk), .enable(p2_valid), .test_enable(scan_en), .gated_clk(p3_clk));

  always_ff @(posedge p3_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_new <= 1'b0;
      p3_merge <= 1'b0;
      p3_carry <= 1'b0;
      p3_label <= 9'd0;
      p3_parity <= 1'b0;
      p3_range <= 11'd0;
      p3_weight <= 9'd0;
      p3_az <= 12'd0;
      p3_offset <= 12'd0;
      p3_delta <= 12'd0;
      p3_first_az <= 12'd0;
      p3_common_exp <= 4'd0;
      p3_absorbed_shift <= 4'd0;
      p3_aligned_shift <= 4'd0;
      p3_dropped_w <= 15'd0;
      p3_survivor_w <= 16'd0;
      p3_survivor_wr <= 27'd0;
      p3_survivor_wz <= 27'd0;
      p3_absorbed_w <= 16'd0;
      p3_absorbed_w_raw <= 16'd0;
      p3_absorbed_wr <= 27'd0;
      p3_absorbed_wz <= 27'd0;
      p3_survivor_high <= 10'd0;
      p3_survivor_low <= 10'd0;
      p3_absorbed_high <= 10'd0;
      p3_absorbed_low <= 10'd0;
      p3_rmin <= 11'd0;
      p3_rmax <= 11'd0;
    end else begin
      p3_new <= p2_new;
      p3_merge <= p2_merge;
      p3_carry <= carry;
      p3_label <= p2_label;
      p3_parity <= p2_parity;
      p3_range <= p2_range;
      p3_weight <= p2_weight;
      p3_az <= p2_az;
      p3_offset <= offset;
      p3_delta <= delta;
      p3_first_az <= survivor_az;
      p3_common_exp <= common_exp;
      p3_absorbed_shift <= absorbed_shift;
      p3_aligned_shift <= aligned_shift;
      p3_dropped_w <= 15'(aligned_w & 16'((17'd1 << aligned_shift) - 17'd1));
      p3_survivor_w <= survivor[69:54] >> survivor_shift;
      p3_survivor_wr <= survivor[53:27] >> survivor_shift;
      p3_survivor_wz <= 27'($signed(survivor[26:0]) >>> survivor_shift);
      p3_absorbed_w <= p2_merge ? absorbed[69:54] >> absorbed_shift : 16'd0;
      p3_absorbed_w_raw <= p2_merge ? absorbed[69:54] : 16'd0;
      p3_absorbed_wr <= p2_merge ? absorbed[53:27] >> absorbed_shift : 27'd0;
      p3_absorbed_wz <= p2_merge ? absorbed[26:0] : 27'd0;
      p3_survivor_high <= survivor[115:106];
      p3_survivor_low <= survivor[105:96];
      p3_absorbed_high <= absorbed[115:106];
      p3_absorbed_low <= absorbed[105:96];
      p3_rmin <= (p2_merge && absorbed[95:85] < survivor[95:85]) ? absorbed[95:85] : survivor[95:85];
      p3_rmax <= (p2_merge && absorbed[84:74] > survivor[84:74]) ? absorbed[84:74] : survivor[84:74];
    end
  end

  // stage 4: scaled weight and remainder, rebase products and the extents
  logic [3:0]         scale_exp;
  logic [14:0]        half;
  logic [14:0]        fraction_mask;
  logic signed [14:0] carried;
  logic signed [16:0] rounded;
  logic [8:0]         scaled_weight;
  logic signed [14:0] remainder;
  logic signed [19:0] product_high;
  logic signed [19:0] product_low;
  logic signed [12:0] absorbed_high;
  logic signed [12:0] absorbed_low;
  logic [9:0]         absorbed_high_clamped;
  logic [9:0]         absorbed_low_clamped;
  logic [9:0]         merged_high;
  logic [9:0]         merged_low;
  logic [9:0]         cell_high;
  logic [9:0]         cell_low;
  logic signed [12:0] negative_offset;
  logic [25:0]        dropped_wr_full;
  logic signed [27:0] dropped_wz_full;

  // a new record is exact, so its weight is taken at exponent 0 with no carry
  assign scale_exp = p3_new ? 4'd0 : p3_common_exp;
  assign half = scale_exp == 4'd0 ? 15'd0 : 15'd1 << (scale_exp - 4'd1);
  assign fraction_mask = 15'((17'd1 << scale_exp) - 17'd1);
  assign carried = p3_carry ? result_remainder : 15'sd0;
  assign rounded = $signed({8'd0, p3_weight}) + 17'(carried) + $signed({2'b00, half});
  assign scaled_weight = 9'(rounded >>> scale_exp);
  assign remainder = $signed(rounded[14:0] & fraction_mask) - $signed(half);

  // delta times the absorbed weight sum, in two halves to keep the multiplier within a cycle
  assign product_high = $signed(p3_delta) * $signed({1'b0, p3_absorbed_w_raw[15:8]});
  assign product_low = $signed(p3_delta) * $signed({1'b0, p3_absorbed_w_raw[7:0]});
  assign absorbed_high = $signed({3'b000, p3_absorbed_high}) + $signed({p3_delta[11], p3_delta});
  assign absorbed_low = $signed({3'b000, p3_absorbed_low}) - $signed({p3_delta[11], p3_delta});
  assign negative_offset = -$signed({p3_offset[11], p3_offset});

  // the dropped weight's moments at the cell's range and offset, in units of the larger exponent
  assign dropped_wr_full = p3_dropped_w * p3_range;
  assign dropped_wz_full = $signed({1'b0, p3_dropped_w}) * $signed(p3_offset);

  always_comb begin
    if (absorbed_high < 0) begin
      absorbed_high_clamped = 10'd0;
    end else if (absorbed_high > 13'sd1023) begin
      absorbed_high_clamped = 10'd1023;
    end else begin
      absorbed_high_clamped = absorbed_high[9:0];
    end
    if (absorbed_low < 0) begin
      absorbed_low_clamped = 10'd0;
    end else if (absorbed_low > 13'sd1023) begin
      absorbed_low_clamped = 10'd1023;
    end else begin
      absorbed_low_clamped = absorbed_low[9:0];
    end
    merged_high = (p3_merge && absorbed_high_clamped > p3_survivor_high) ? absorbed_high_clamped : p3_survivor_high;
    merged_low = (p3_merge && absorbed_low_clamped > p3_survivor_low) ? absorbed_low_clamped : p3_survivor_low;
    if (p3_offset[11]) begin
      cell_high = 10'd0;
    end else if (p3_offset[10]) begin
      cell_high = 10'd1023;
    end else begin
      cell_high = p3_offset[9:0];
    end
    if (negative_offset < 0) begin
      cell_low = 10'd0;
    end else if (negative_offset > 13'sd1023) begin
      cell_low = 10'd1023;
    end else begin
      cell_low = negative_offset[9:0];
    end
  end

  logic               p4_clk;
  logic               p4_new;
  logic               p4_merge;
  logic [8:0]         p4_label;
  logic               p4_parity;
  logic [10:0]        p4_range;
  logic [11:0]        p4_az;
  logic [11:0]        p4_offset;
  logic [11:0]        p4_first_az;
  logic [3:0]         p4_common_exp;
  logic [3:0]         p4_absorbed_shift;
  logic [8:0]         p4_scaled_weight;
  logic signed [14:0] p4_remainder;
  logic [10:0]        p4_dropped_wr;
  logic signed [11:0] p4_dropped_wz;
  logic [15:0]        p4_survivor_w;
  logic [26:0]        p4_survivor_wr;
  logic [15:0]        p4_absorbed_w;
  logic [26:0]        p4_absorbed_wr;
  logic [26:0]        p4_survivor_wz;
  logic [26:0]        p4_absorbed_wz;
  logic signed [19:0] p4_product_high;
  logic signed [19:0] p4_product_low;
  logic [9:0]         p4_high;
  logic [9:0]         p4_low;
  logic [10:0]        p4_rmin;
  logic [10:0]        p4_rmax;

  clock_gate gate_p4 (.clk(clk), .enable(p3_valid), .test_enable(scan_en), .gated_clk(p4_clk));

  always_ff @(posedge p4_clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_new <= 1'b0;
      p4_merge <= 1'b0;
      p4_label <= 9'd0;
      p4_parity <= 1'b0;
      p4_range <= 11'd0;
      p4_az <= 12'd0;
      p4_offset <= 12'd0;
      p4_first_az <= 12'd0;
      p4_common_exp <= 4'd0;
      p4_absorbed_shift <= 4'd0;
      p4_scaled_weight <= 9'd0;
      p4_remainder <= 15'sd0;
      p4_dropped_wr <= 11'd0;
      p4_dropped_wz <= 12'sd0;
      p4_survivor_w <= 16'd0;
      p4_survivor_wr <= 27'd0;
      p4_absorbed_w <= 16'd0;
      p4_absorbed_wr <= 27'd0;
      p4_survivor_wz <= 27'd0;
      p4_absorbed_wz <= 27'd0;
      p4_product_high <= 20'sd0;
      p4_product_low <= 20'sd0;
      p4_high <= 10'd0;
      p4_low <= 10'd0;
      p4_rmin <= 11'd0;
      p4_rmax <= 11'd0;
    end else begin
      p4_new <= p3_new;
      p4_merge <= p3_merge;
      p4_label <= p3_label;
      p4_parity <= p3_parity;
      p4_range <= p3_range;
      p4_az <= p3_az;
      p4_offset <= p3_offset;
      p4_first_az <= p3_first_az;
      p4_common_exp <= p3_common_exp;
      p4_absorbed_shift <= p3_absorbed_shift;
      p4_scaled_weight <= scaled_weight;
      p4_remainder <= remainder;
      p4_dropped_wr <= 11'(dropped_wr_full >> p3_aligned_shift);
      p4_dropped_wz <= 12'(dropped_wz_full >>> p3_aligned_shift);
      // a new record takes the cell's own weight and range product as its sums
      p4_survivor_w <= p3_new ? 16'd0 : p3_survivor_w;
      p4_survivor_wr <= p3_new ? 27'd0 : p3_survivor_wr;
      p4_absorbed_w <= p3_absorbed_w;
      p4_absorbed_wr <= p3_absorbed_wr;
      p4_survivor_wz <= p3_survivor_wz;
      p4_absorbed_wz <= p3_absorbed_wz;
      p4_product_high <= product_high;
      p4_product_low <= product_low;
      p4_high <= cell_high > merged_high ? cell_high : merged_high;
      p4_low <= cell_low > merged_low ? cell_low : merged_low;
      p4_rmin <= p3_range < p3_rmin ? p3_range : p3_rmin;
      p4_rmax <= p3_range > p3_rmax ? p3_range : p3_rmax;
    end
  end

  // stage 5: weight and range totals, the azimuth sum of survivor and cell, and the absorbed
  // azimuth sum rebased to the survivor and aligned
  logic signed [28:0] absorbed_wz_full;
  logic signed [28:0] absorbed_wz_aligned;
  logic [18:0]        cell_wr;
  logic signed [19:0] cell_wz;

  assign cell_wr = 19'(p4_scaled_weight * p4_range);
  assign cell_wz = 20'($signed({1'b0, p4_scaled_weight}) * $signed(p4_offset));

  assign absorbed_wz_full = 29'($signed(p4_absorbed_wz)) + 29'(p4_product_high <<< 8) + 29'(p4_product_low);
  assign absorbed_wz_aligned = p4_merge ? absorbed_wz_full >>> p4_absorbed_shift : 29'sd0;

  logic               p5_clk;
  logic               p5_new;
  logic               p5_parity;
  logic [10:0]        p5_range;
  logic [11:0]        p5_az;
  logic [11:0]        p5_first_az;
  logic [3:0]         p5_common_exp;
  logic signed [14:0] p5_remainder;
  logic [17:0]        p5_total_w;
  logic signed [29:0] p5_total_wr;
  logic signed [27:0] p5_partial_wz;
  logic [28:0]        p5_absorbed_wz;
  logic [9:0]         p5_high;
  logic [9:0]         p5_low;
  logic [10:0]        p5_rmin;
  logic [10:0]        p5_rmax;

  clock_gate gate_p5 (.clk(clk), .enable(p4_valid), .test_enable(scan_en), .gated_clk(p5_clk));

  always_ff @(posedge p5_clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_new <= 1'b0;
      p5_label <= 9'd0;
      p5_parity <= 1'b0;
      p5_range <= 11'd0;
      p5_az <= 12'd0;
      p5_first_az <= 12'd0;
      p5_common_exp <= 4'd0;
      p5_remainder <= 15'sd0;
      p5_total_w <= 18'd0;
      p5_total_wr <= 30'sd0;
      p5_partial_wz <= 28'sd0;
      p5_absorbed_wz <= 29'd0;
      p5_high <= 10'd0;
      p5_low <= 10'd0;
      p5_rmin <= 11'd0;
      p5_rmax <= 11'd0;
    end else begin
      p5_new <= p4_new;
      p5_label <= p4_label;
      p5_parity <= p4_parity;
      p5_range <= p4_range;
      p5_az <= p4_az;
      p5_first_az <= p4_first_az;
      p5_common_exp <= p4_common_exp;
      p5_remainder <= p4_remainder;
      p5_total_w <= {2'b00, p4_survivor_w} + {2'b00, p4_absorbed_w} + {9'd0, p4_scaled_weight};
      p5_total_wr <= $signed({3'b000, p4_survivor_wr}) + $signed({3'b000, p4_absorbed_wr}) + $signed({11'd0, cell_wr})
                   - $signed({19'd0, p4_dropped_wr});
      p5_partial_wz <= 28'($signed(p4_survivor_wz)) + 28'(cell_wz) - 28'(p4_dropped_wz);
      p5_absorbed_wz <= absorbed_wz_aligned;
      p5_high <= p4_high;
      p5_low <= p4_low;
      p5_rmin <= p4_rmin;
      p5_rmax <= p4_rmax;
    end
  end

  // stage 6: azimuth total and renormalization. The azimuth total stays within 30 bits,
  // so three shifts always fit.
  logic signed [29:0] total_wz;
  logic [28:0]        total_wr;
  logic [2:0]         fit;
  logic [1:0]         total_shift;
  logic [4:0]         final_exp;
  logic [127:0]       record_next;
  logic [10:0]        extent;

  assign total_wz = 30'(p5_partial_wz) + 30'($signed(p5_absorbed_wz));

  // the dropped moment can exceed what a tiny aligned record holds when no weight of the cell is added
  assign total_wr = p5_total_wr[29] ? 29'd0 : p5_total_wr[28:0];

  always_comb begin
    fit[0] = p5_total_w[17:16] == 2'b00 && total_wr[28:27] == 2'b00
          && (total_wz[29:26] == 4'b0000 || total_wz[29:26] == 4'b1111);
    fit[1] = !p5_total_w[17] && !total_wr[28] && (total_wz[29:27] == 3'b000 || total_wz[29:27] == 3'b111);
    fit[2] = total_wz[29] == total_wz[28];
    if (fit[0]) begin
      total_shift = 2'd0;
    end else if (fit[1]) begin
      total_shift = 2'd1;
    end else if (fit[2]) begin
      total_shift = 2'd2;
    end else begin
      total_shift = 2'd3;
    end
    final_exp = {1'b0, p5_common_exp} + {3'd0, total_shift};
    extent = {1'b0, p5_high} + {1'b0, p5_low};
    if (p5_new) begin
      record_next = {p5_az, 10'd0, 10'd0, p5_range, p5_range, 4'd0, p5_total_w[15:0], total_wr[26:0], 27'd0};
    end else begin
      record_next = {p5_first_az, p5_high, p5_low, p5_rmin, p5_rmax,
                     final_exp > 5'd15 ? 4'd15 : final_exp[3:0],
                     16'(p5_total_w >> total_shift),
                     27'(total_wr >> total_shift),
                     27'(total_wz >>> total_shift)};
    end
    forced_next = !p5_new && extent >= 11'd512;
  end

  // result register, also the forwarding source for the next command
  logic result_clk;

  clock_gate gate_result (.clk(clk), .enable(p5_valid), .test_enable(scan_en), .gated_clk(result_clk));

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_record <= 128'd0;
      result_label <= 9'd0;
      result_remainder <= 15'sd0;
      forced_parity <= 1'b0;
    end else begin
      result_record <= record_next;
      result_label <= p5_label;
      result_remainder <= p5_remainder;
      forced_parity <= p5_parity;
    end
  end

  assign forced_label = result_label;

  // closed records and markers towards the centroid
  logic output_clk;
  logic [10:0] read_extent;

  assign read_extent = {1'b0, read_record[115:106]} + {1'b0, read_record[105:96]};
  assign forced_close_extent = read_extent >= 11'd512;

  clock_gate gate_output (.clk(clk), .enable(close_issue_2 || marker_issue), .test_enable(scan_en),
                          .gated_clk(output_clk));

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_marker <= 1'b0;
      rec_data <= 128'd0;
      rec_az <= 12'd0;
    end else if (marker_issue) begin
      rec_marker <= 1'b1;
      rec_data <= 128'd0;
      rec_az <= close_az;
    end else begin
      rec_marker <= 1'b0;
      rec_data <= read_record;
      rec_az <= 12'd0;
    end
  end

  // host reads
  logic host_clk;

  clock_gate gate_host (.clk(clk), .enable(host_request), .test_enable(scan_en), .gated_clk(host_clk));

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_macro_high <= 1'b0;
      host_address <= 9'd0;
    end else begin
      host_rd_macro_high <= host_rd_macro == 4'd5;
      host_address <= host_rd_addr;
    end
  end

  assign host_rd_done = host_issue_2;
  assign host_rd_data = host_issue_2 ? (host_high_2 ? ma1_rdata : ma0_rdata) : 64'd0;

  // macro port
  logic         ma0_men;
  logic         ma1_men;
  logic         ma_wen;
  logic [8:0]   ma_addr;
  logic [127:0] ma_wdata;
  logic         ma0_active;
  logic         ma1_active;

  always_comb begin
    ma0_men = 1'b0;
    ma1_men = 1'b0;
    ma_wen = 1'b0;
    ma_addr = close_label;
    ma_wdata = 128'd0;
    if (init_walk) begin
      ma0_men = 1'b1;
      ma1_men = 1'b1;
      ma_wen = 1'b1;
      ma_addr = init_addr;
    end else if (cell_read) begin
      ma0_men = 1'b1;
      ma1_men = 1'b1;
      ma_addr = cmd_read_label;
    end else if (write_issue) begin
      ma0_men = 1'b1;
      ma1_men = 1'b1;
      ma_wen = 1'b1;
      ma_addr = result_label;
      ma_wdata = result_record;
    end else if (host_issue) begin
      ma0_men = !host_rd_macro_high;
      ma1_men = host_rd_macro_high;
      ma_addr = host_address;
    end else if (close_issue) begin
      ma0_men = 1'b1;
      ma1_men = 1'b1;
    end
  end

  sram_512x64 u_ma0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(ma0_men),
    .wen(ma_wen),
    .addr(ma_addr),
    .wdata(ma_wdata[63:0]),
    .wmask({64{1'b1}}),
    .rdata(ma0_rdata),
    .bist_cmd(bist_cmd_ma0),
    .bist_fail(bist_fail_ma0),
    .active(ma0_active)
  );

  sram_512x64 u_ma1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(ma1_men),
    .wen(ma_wen),
    .addr(ma_addr),
    .wdata(ma_wdata[127:64]),
    .wmask({64{1'b1}}),
    .rdata(ma1_rdata),
    .bist_cmd(bist_cmd_ma1),
    .bist_fail(bist_fail_ma1),
    .active(ma1_active)
  );

  // branch clock request. busy holds every other enable, and init_walk the macro selects of the walk.
  assign clock_request = busy | init_walk | ma0_active | ma1_active;

endmodule
