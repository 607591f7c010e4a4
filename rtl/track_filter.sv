module track_filter #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_walk,
  // the table has 256 words, so the upper half of the walk writes each word again
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]             init_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   candidate_req,
  input  logic [7:0]             candidate_slot,
  output logic                   candidate_grant,
  input  logic                   stream_active,
  output logic [95:0]            table_rdata,
  output logic                   table_write,

  input  logic                   result_start,
  input  logic [LANES-1:0]       result_decided,
  input  logic [LANES-1:0]       result_update,
  input  logic [LANES-1:0][7:0]  result_slot,
  input  logic [LANES-1:0][15:0] result_x,
  input  logic [LANES-1:0][15:0] result_y,
  output logic                   filter_idle,

  input  logic                   manager_req,
  input  logic                   manager_write,
  input  logic [7:0]             manager_slot,
  input  logic [95:0]            manager_wdata,
  output logic                   manager_grant,
  input  logic                   manager_report,
  input  logic [75:0]            manager_report_data,
  output logic [2:0]             report_free,

  input  logic                   round_done,

  output logic                   rep_valid,
  output logic [95:0]            rep_record,
  input  logic                   rep_ready,

  input  logic                   host_rd_req,
  input  logic [3:0]             host_rd_macro,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]             host_rd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   host_rd_done,
  output logic [63:0]            host_rd_data,

  input  logic [15:0]            bist_cmd_tt0,
  output logic                   bist_fail_tt0,
  input  logic [15:0]            bist_cmd_tt1,
  output logic                   bist_fail_tt1,

  output logic                   clock_request
);

  localparam logic [3:0] TYPE_UPDATE = 4'd2;
  localparam int DEPTH = 4;

  function automatic logic [15:0] clamp16(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      clamp16 = 16'h7fff;
    end else if (value[17] && value[16:15] != 2'b11) begin
      clamp16 = 16'h8000;
    end else begin
      clamp16 = value[15:0];
    end
  endfunction

  function automatic logic [11:0] clamp12(input logic [17:0] value);
    if (!value[17] && value[16:11] != 6'b000000) begin
      clamp12 = 12'h7ff;
    end else if (value[17] && value[16:11] != 6'b111111) begin
      clamp12 = 12'h800;
    end else begin
      clamp12 = value[11:0];
    end
  endfunction

  // report queue and credits
  logic [DEPTH-1:0][83:0] report_entry;
  logic [1:0]             report_head;
  logic [1:0]             report_tail;
  logic [2:0]             report_count;
  logic [11:0]            sequence_number;
  logic [7:0]             round_number;
  logic                   report_push;
  logic [75:0]            report_data;
  logic                   report_pop;
  logic [2:0]             in_flight;

  // filter pipeline
  logic [3:0]  lane;
  logic        busy;
  logic        read1_valid;
  logic [7:0]  read1_slot;
  logic [2:0]  read1_lane;
  logic        read2_valid;
  logic [7:0]  read2_slot;
  logic [2:0]  read2_lane;
  logic        predict_valid;
  logic [7:0]  predict_slot;
  logic [16:0] predict_x;
  logic [16:0] predict_y;
  logic [11:0] predict_vx;
  logic [11:0] predict_vy;
  logic [3:0]  predict_quality;
  logic        predict_confirmed;
  logic [15:0] predict_plot_x;
  logic [15:0] predict_plot_y;
  logic        residual_valid;
  logic [7:0]  residual_slot;
  logic [16:0] residual_px;
  logic [16:0] residual_py;
  logic [11:0] residual_vx;
  logic [11:0] residual_vy;
  logic [15:0] residual_x;
  logic [15:0] residual_y;
  logic [3:0]  residual_quality;
  logic        residual_confirmed;
  logic        write_valid;
  logic [7:0]  write_slot;
  logic [15:0] write_x;
  logic [15:0] write_y;
  logic [11:0] write_vx;
  logic [11:0] write_vy;
  logic [3:0]  write_quality;
  logic        write_confirmed;

  // host read
  logic       host_pending;
  logic       host_high;
  logic [7:0] host_addr;
  logic       host1_valid;
  logic       host1_high;
  logic       host2_valid;
  logic       host2_high;

  // port requests
  logic       lane_ready;
  logic       filter_read;
  logic       filter_skip;
  logic       manager_write_grant;
  logic       manager_read_grant;
  logic       host_grant;
  logic       men_low;
  logic       men_high;
  logic       wen;
  logic [7:0] addr;
  logic [95:0] wdata;
  logic [95:0] write_record;
  logic        tt0_active;
  logic        tt1_active;

  assign lane_ready = busy && lane < 4'(LANES) && result_decided[lane[2:0]];
  assign filter_read = lane_ready && result_update[lane[2:0]] && {1'b0, report_free} > {1'b0, in_flight} && !write_valid
                       && !(manager_req && manager_write);
  assign filter_skip = lane_ready && !result_update[lane[2:0]];

  assign manager_write_grant = manager_req && manager_write && !write_valid && !init_walk;
  assign manager_read_grant = manager_req && !manager_write && !write_valid && !filter_read && !init_walk;
  assign manager_grant = manager_write_grant | manager_read_grant;
  assign candidate_grant = candidate_req && !init_walk && !write_valid && !filter_read && !manager_req;
  assign host_grant = host_pending && !init_walk && !write_valid && !filter_read && !manager_req && !candidate_req
                      && !stream_active;

  assign write_record = {write_x, write_y, write_vx, write_vy, write_quality, 3'd0, write_confirmed, 2'b11, 30'd0};

  always_comb begin
    men_low = 1'b0;
    men_high = 1'b0;
    wen = 1'b0;
    addr = 8'd0;
    wdata = 96'd0;
    if (init_walk) begin
      men_low = 1'b1;
      men_high = 1'b1;
      wen = 1'b1;
      addr = init_addr[7:0];
    end else if (write_valid) begin
      men_low = 1'b1;
      men_high = 1'b1;
      wen = 1'b1;
      addr = write_slot;
      wdata = write_record;
    end else if (manager_write_grant) begin
      men_low = 1'b1;
      men_high = 1'b1;
      wen = 1'b1;
      addr = manager_slot;
      wdata = manager_wdata;
    end else if (filter_read) begin
      men_low = 1'b1;
      men_high = 1'b1;
      addr = result_slot[lane[2:0]];
    end else if (manager_read_grant) begin
      men_low = 1'b1;
      men_high = 1'b1;
      addr = manager_slot;
    end else if (candidate_grant) begin
      men_low = 1'b1;
      men_high = 1'b1;
      addr = candidate_slot;
    end else if (host_grant) begin
      men_low = ~host_high;
      men_high = host_high;
      addr = host_addr;
    end
  end

  assign table_write = wen & ~init_walk;

  sram_256x48 u_tt0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men_low),
    .wen       (wen),
    .addr      (addr),
    .wdata     (wdata[47:0]),
    .wmask     ({48{1'b1}}),
    .rdata     (table_rdata[47:0]),
    .bist_cmd  (bist_cmd_tt0),
    .bist_fail (bist_fail_tt0),
    .active    (tt0_active)
  );

  sram_256x48 u_tt1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men_high),
    .wen       (wen),
    .addr      (addr),
    .wdata     (wdata[95:48]),
    .wmask     ({48{1'b1}}),
    .rdata     (table_rdata[95:48]),
    .bist_cmd  (bist_cmd_tt1),
    .bist_fail (bist_fail_tt1),
    .active    (tt1_active)
  );

  // update arithmetic
  logic [16:0] track_px;
  logic [16:0] track_py;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] diff_x;
  logic [17:0] diff_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [17:0] sum_vx;
  logic [17:0] sum_vy;
  logic [3:0]  raised_quality;

  assign track_px = {table_rdata[95], table_rdata[95:80]} + {{7{table_rdata[63]}}, table_rdata[63:54]};
  assign track_py = {table_rdata[79], table_rdata[79:64]} + {{7{table_rdata[51]}}, table_rdata[51:42]};

  // an associated track is inside the gate, so the residual fits in 17 bits
  assign diff_x = {{2{predict_plot_x[15]}}, predict_plot_x} - {predict_x[16], predict_x};
  assign diff_y = {{2{predict_plot_y[15]}}, predict_plot_y} - {predict_y[16], predict_y};

  assign sum_x = {residual_px[16], residual_px} + {{2{residual_x[15]}}, residual_x};
  assign sum_y = {residual_py[16], residual_py} + {{2{residual_y[15]}}, residual_y};
  assign sum_vx = {{6{residual_vx[11]}}, residual_vx} + {{2{residual_x[15]}}, residual_x};
  assign sum_vy = {{6{residual_vy[11]}}, residual_vy} + {{2{residual_y[15]}}, residual_y};
  assign raised_quality = residual_quality == 4'd15 ? 4'd15 : residual_quality + 4'd1;

  // lane walk
  logic walk_enable;
  logic walk_clk;
  logic pipe_enable;
  logic pipe_clk;

  assign walk_enable = result_start | busy;

  clock_gate u_walk_gate (.clk(clk), .enable(walk_enable), .test_enable(scan_en), .gated_clk(walk_clk));

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 4'd0;
      busy <= 1'b0;
    end else if (result_start) begin
      lane <= 4'd0;
      busy <= 1'b1;
    end else begin
      if (filter_read || filter_skip) begin
        lane <= lane + 4'd1;
      end
      if (lane == 4'(LANES)) begin
        busy <= 1'b0;
      end
    end
  end

  assign pipe_enable = filter_read | read1_valid | read2_valid | predict_valid | residual_valid | write_valid;

  clock_gate u_pipe_gate (.clk(clk), .enable(pipe_enable), .test_enable(scan_en), .gated_clk(pipe_clk));

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_slot <= 8'd0;
      read1_lane <= 3'd0;
      read2_valid <= 1'b0;
      read2_slot <= 8'd0;
      read2_lane <= 3'd0;
      predict_valid <= 1'b0;
      predict_slot <= 8'd0;
      predict_x <= 17'd0;
      predict_y <= 17'd0;
      predict_vx <= 12'd0;
      predict_vy <= 12'd0;
      predict_quality <= 4'd0;
      predict_confirmed <= 1'b0;
      predict_plot_x <= 16'd0;
      predict_plot_y <= 16'd0;
      residual_valid <= 1'b0;
      residual_slot <= 8'd0;
      residual_px <= 17'd0;
      residual_py <= 17'd0;
      residual_vx <= 12'd0;
      residual_vy <= 12'd0;
      residual_x <= 16'd0;
      residual_y <= 16'd0;
      residual_quality <= 4'd0;
      residual_confirmed <= 1'b0;
      write_valid <= 1'b0;
      write_slot <= 8'd0;
      write_x <= 16'd0;
      write_y <= 16'd0;
      write_vx <= 12'd0;
      write_vy <= 12'd0;
      write_quality <= 4'd0;
      write_confirmed <= 1'b0;
    end else begin
      read1_valid <= filter_read;
      read1_slot <= result_slot[lane[2:0]];
      read1_lane <= lane[2:0];
      read2_valid <= read1_valid;
      read2_slot <= read1_slot;
      read2_lane <= read1_lane;

      predict_valid <= read2_valid;
      predict_slot <= read2_slot;
      predict_x <= track_px;
      predict_y <= track_py;
      predict_vx <= table_rdata[63:52];
      predict_vy <= table_rdata[51:40];
      predict_quality <= table_rdata[39:36];
      predict_confirmed <= table_rdata[32];
      predict_plot_x <= result_x[read2_lane];
      predict_plot_y <= result_y[read2_lane];

      residual_valid <= predict_valid;
      residual_slot <= predict_slot;
      residual_px <= predict_x;
      residual_py <= predict_y;
      residual_vx <= predict_vx;
      residual_vy <= predict_vy;
      residual_x <= diff_x[16:1];
      residual_y <= diff_y[16:1];
      residual_quality <= predict_quality;
      residual_confirmed <= predict_confirmed;

      write_valid <= residual_valid;
      write_slot <= residual_slot;
      write_x <= clamp16(sum_x);
      write_y <= clamp16(sum_y);
      write_vx <= clamp12(sum_vx);
      write_vy <= clamp12(sum_vy);
      write_quality <= raised_quality;
      write_confirmed <= residual_confirmed | raised_quality >= 4'd3;
    end
  end

  assign in_flight = 3'(read1_valid) + 3'(read2_valid) + 3'(predict_valid) + 3'(residual_valid) + 3'(write_valid);
  assign filter_idle = !busy && !read1_valid && !read2_valid && !predict_valid && !residual_valid && !write_valid;

  // reports, the filter's and the manager's, never in one cycle
  assign report_push = write_valid | manager_report;
  assign report_data = write_valid ? {TYPE_UPDATE, write_slot, write_confirmed, write_quality, 3'd0,
                                      write_x, write_y, write_vx, write_vy}
                                   : manager_report_data;
  assign report_pop = rep_valid & rep_ready;
  assign report_free = 3'(DEPTH) - report_count;

  logic entry_clk;
  logic report_enable;
  logic report_clk;

  assign report_enable = report_push | report_pop | round_done;

  clock_gate u_entry_gate (.clk(clk), .enable(report_push), .test_enable(scan_en), .gated_clk(entry_clk));
  clock_gate u_report_gate (.clk(clk), .enable(report_enable), .test_enable(scan_en), .gated_clk(report_clk));

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_entry <= '0;
    end else begin
      report_entry[report_tail] <= {report_data, round_number};
    end
  end

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_head <= 2'd0;
      report_tail <= 2'd0;
      report_count <= 3'd0;
      sequence_number <= 12'd0;
      round_number <= 8'd0;
    end else begin
      if (report_push) begin
        report_tail <= report_tail + 2'd1;
      end
      if (report_pop) begin
        report_head <= report_head + 2'd1;
        sequence_number <= sequence_number + 12'd1;
      end
      report_count <= report_count + 3'(report_push) - 3'(report_pop);
      if (round_done) begin
        round_number <= round_number + 8'd1;
      end
    end
  end

  logic [83:0] head_entry;

  assign head_entry = report_entry[report_head];
  assign rep_valid = report_count != 3'd0;
  assign rep_record = {head_entry[83:64], sequence_number, head_entry[63:0]};

  // posted host read of u_tt0 or u_tt1
  logic host_request;
  logic host_enable;
  logic host_clk;

  assign host_request = host_rd_req && (host_rd_macro == 4'd6 || host_rd_macro == 4'd7) && !host_pending;
  assign host_enable = host_request | host_grant | host1_valid | host2_valid;

  clock_gate u_host_gate (.clk(clk), .enable(host_enable), .test_enable(scan_en), .gated_clk(host_clk));

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_high <= 1'b0;
      host_addr <= 8'd0;
      host1_valid <= 1'b0;
      host1_high <= 1'b0;
      host2_valid <= 1'b0;
      host2_high <= 1'b0;
    end else begin
      if (host_request) begin
        host_pending <= 1'b1;
        host_high <= host_rd_macro == 4'd7;
        host_addr <= host_rd_addr[7:0];
      end else if (host_grant) begin
        host_pending <= 1'b0;
      end
      host1_valid <= host_grant;
      host1_high <= host_high;
      host2_valid <= host1_valid;
      host2_high <= host1_high;
    end
  end

  assign host_rd_done = host2_valid;
  assign host_rd_data = !host2_valid ? 64'd0 : host2_high ? {16'd0, table_rdata[95:48]} : {16'd0, table_rdata[47:0]};

  // branch clock request. The grants to the table port are covered by their requests, and the
  // manager's requests and reports by the manager's own clock request.
  assign clock_request = result_start | busy | read1_valid | read2_valid | predict_valid | residual_valid | write_valid
                       | rep_valid | round_done | host_request | host_pending | host1_valid | host2_valid
                       | init_walk | candidate_req | tt0_active | tt1_active;

endmodule
