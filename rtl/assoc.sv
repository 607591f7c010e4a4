module assoc #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_walk,
  input  logic [31:0]            gate,

  input  logic [9:0]             pq_count,
  input  logic                   pq_rd_valid,
  input  logic [31:0]            pq_rd_word,
  output logic                   pq_rd_req,
  output logic [8:0]             pq_rd_offset,
  output logic                   pq_release,
  output logic [9:0]             pq_release_words,

  output logic                   candidate_req,
  output logic [7:0]             candidate_slot,
  input  logic                   candidate_grant,
  // the prediction needs position, velocity and the valid bit only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]            table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   table_write,
  output logic                   stream_active,

  output logic                   result_start,
  output logic [LANES-1:0]       result_decided,
  output logic [LANES-1:0]       result_update,
  output logic [LANES-1:0]       result_new,
  output logic [LANES-1:0][7:0]  result_slot,
  output logic [LANES-1:0][15:0] result_x,
  output logic [LANES-1:0][15:0] result_y,
  output logic [3:0]             result_sector,

  input  logic                   filter_idle,
  input  logic                   manager_idle,
  input  logic [15:0]            free_slots,
  output logic                   maintenance_start,
  output logic [3:0]             maintenance_sector,

  output logic                   ev_round_done,
  output logic [15:0]            assoc_cycles,

  output logic                   clock_request
);

  typedef enum logic [3:0] {
    SCAN,
    NEXT,
    STREAM,
    DRAIN,
    SELECT,
    EVALUATE,
    FLUSH,
    MAINTAIN,
    DONE,
    REST
  } state_t;

  state_t state;

  // lowest set bit of a vector, first among eight groups of eight, then within the group
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    lowest8 = index;
  endfunction

  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = bits[8 * g +: 8] != 8'd0;
    end
    group = lowest8(group_any);
    lowest_index = {group, lowest8(bits[8 * group +: 8])};
  endfunction

  logic        prev_done;
  logic        pipe_empty;

  assign prev_done = filter_idle & manager_idle;

  // plot queue request and tags
  logic       request_valid;
  logic       request_scan;
  logic [6:0] request_index;
  logic       tag1_valid;
  logic       tag1_scan;
  logic [6:0] tag1_index;
  logic       tag2_valid;
  logic       tag2_scan;
  logic [6:0] tag2_index;
  logic       scan_return;
  logic       plot_return;

  assign scan_return = tag2_valid & tag2_scan & pq_rd_valid;
  assign plot_return = tag2_valid & ~tag2_scan & pq_rd_valid;

  // round scan
  logic       scan_busy;
  logic [6:0] scan_issue;
  logic       scan_stop;
  logic [6:0] round_plots;
  logic       round_marker;
  logic [3:0]  round_marker_sector;
  logic       round_found;
  logic       round_ready;
  logic [3:0] last_marker_sector;
  logic       scan_request;
  logic [63:0][3:0] plot_sector;

  // the word after a 64th plot decides whether a marker closes the round, so up to 65 words are scanned
  assign scan_request = state == SCAN && scan_busy && !scan_stop && scan_issue <= 7'd64
                        && pq_count > {2'b00, scan_issue, 1'b0};
  assign round_ready = round_found && !request_valid && !tag1_valid && !tag2_valid;

  // batch forming
  logic        form_loaded;
  logic [3:0]  form_sector;
  logic [63:0] form_match;
  logic        form_busy;
  logic        form_closed;
  logic        forms_done;
  logic [3:0]  form_issued;
  logic [3:0]  form_landed;
  logic        next_valid;
  logic [3:0]  next_sector;
  logic [3:0]  next_count;
  logic [LANES-1:0][15:0] next_x;
  logic [LANES-1:0][15:0] next_y;
  logic [5:0]  form_pick;
  logic        form_request;
  logic        round_active;
  logic        batch_load;

  assign round_active = state != SCAN && state != DONE && state != REST;
  assign form_pick = lowest_index(form_match);
  assign form_request = round_active && form_loaded && form_busy && !form_closed && form_match != 64'd0
                        && form_issued != 4'(LANES);

  // plot queue request register
  logic pq_enable;
  logic pq_clk;

  assign pq_enable = scan_request | form_request | request_valid | tag1_valid | tag2_valid;

  clock_gate u_pq_gate (.clk(clk), .enable(pq_enable), .test_enable(scan_en), .gated_clk(pq_clk));

  always_ff @(posedge pq_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_scan <= 1'b0;
      request_index <= 7'd0;
      pq_rd_offset <= 9'd0;
      tag1_valid <= 1'b0;
      tag1_scan <= 1'b0;
      tag1_index <= 7'd0;
      tag2_valid <= 1'b0;
      tag2_scan <= 1'b0;
      tag2_index <= 7'd0;
    end else begin
      request_valid <= scan_request | form_request;
      request_scan <= scan_request;
      if (scan_request) begin
        request_index <= scan_issue;
        pq_rd_offset <= {1'b0, scan_issue, 1'b0};
      end else begin
        request_index <= {3'b000, form_issued};
        pq_rd_offset <= {2'b00, form_pick, 1'b1};
      end
      tag1_valid <= request_valid;
      tag1_scan <= request_scan;
      tag1_index <= request_index;
      tag2_valid <= tag1_valid;
      tag2_scan <= tag1_scan;
      tag2_index <= tag1_index;
    end
  end

  assign pq_rd_req = request_valid;

  // sectors of the round's plots
  logic sector_clk;

  logic sector_write;

  assign sector_write = scan_return & ~tag2_index[6];

  clock_gate u_sector_gate (.clk(clk), .enable(sector_write), .test_enable(scan_en), .gated_clk(sector_clk));

  always_ff @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      plot_sector <= '0;
    end else begin
      plot_sector[tag2_index[5:0]] <= pq_rd_word[29:26];
    end
  end

  // scan control
  logic scan_enable;
  logic scan_clk;
  logic scan_start;

  assign scan_start = state == SCAN && !scan_busy && !init_walk;
  assign scan_enable = scan_start | scan_request | scan_return | ev_round_done;

  clock_gate u_scan_gate (.clk(clk), .enable(scan_enable), .test_enable(scan_en), .gated_clk(scan_clk));

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      scan_issue <= 7'd0;
      scan_stop <= 1'b0;
      round_plots <= 7'd0;
      round_marker <= 1'b0;
      round_marker_sector <= 4'd0;
      round_found <= 1'b0;
      last_marker_sector <= 4'd0;
    end else if (ev_round_done) begin
      scan_busy <= 1'b0;
      round_found <= 1'b0;
      if (round_marker) begin
        last_marker_sector <= round_marker_sector;
      end
    end else begin
      if (scan_start) begin
        scan_busy <= 1'b1;
        scan_issue <= 7'd0;
        scan_stop <= 1'b0;
        round_plots <= 7'd0;
        round_marker <= 1'b0;
      end
      if (scan_request) begin
        scan_issue <= scan_issue + 7'd1;
      end
      if (scan_return && !round_found) begin
        if (pq_rd_word[31]) begin
          round_found <= 1'b1;
          round_marker <= 1'b1;
          round_marker_sector <= pq_rd_word[11:8];
          round_plots <= tag2_index;
          scan_stop <= 1'b1;
        end else if (tag2_index[6]) begin
          round_found <= 1'b1;
          scan_stop <= 1'b1;
        end else begin
          round_plots <= tag2_index + 7'd1;
        end
      end
    end
  end

  // batch forming control
  logic [63:0] sector_match;
  logic        form_enable;
  logic        form_clk;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sector_match[i] = 7'(i) < round_plots && plot_sector[i] == form_sector;
    end
  end

  assign form_enable = (round_active && !forms_done && (!form_loaded || !next_valid || form_busy)) || plot_return
                       || batch_load || ev_round_done;

  clock_gate u_form_gate (.clk(clk), .enable(form_enable), .test_enable(scan_en), .gated_clk(form_clk));

  always_ff @(posedge form_clk or negedge rst_n) begin
    if (!rst_n) begin
      form_loaded <= 1'b0;
      form_sector <= 4'd0;
      form_match <= 64'd0;
      form_busy <= 1'b0;
      form_closed <= 1'b0;
      forms_done <= 1'b0;
      form_issued <= 4'd0;
      form_landed <= 4'd0;
      next_valid <= 1'b0;
      next_sector <= 4'd0;
      next_count <= 4'd0;
    end else if (ev_round_done) begin
      form_loaded <= 1'b0;
      form_sector <= 4'd0;
      form_busy <= 1'b0;
      forms_done <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (batch_load) begin
        next_valid <= 1'b0;
      end
      if (round_active && !forms_done) begin
        if (!form_loaded) begin
          form_match <= sector_match;
          form_loaded <= 1'b1;
        end else if (!form_busy && !next_valid) begin
          if (form_match == 64'd0) begin
            if (form_sector == 4'd15) begin
              forms_done <= 1'b1;
            end else begin
              form_sector <= form_sector + 4'd1;
              form_loaded <= 1'b0;
            end
          end else begin
            form_busy <= 1'b1;
            form_closed <= 1'b0;
            form_issued <= 4'd0;
            form_landed <= 4'd0;
            next_sector <= form_sector;
          end
        end
      end
      if (form_request) begin
        form_match[form_pick] <= 1'b0;
        form_issued <= form_issued + 4'd1;
      end
      if (form_busy && !form_closed && !form_request) begin
        form_closed <= 1'b1;
      end
      if (plot_return) begin
        form_landed <= form_landed + 4'd1;
      end
      if (form_busy && form_closed && form_landed == form_issued && !plot_return) begin
        form_busy <= 1'b0;
        next_valid <= 1'b1;
        next_count <= form_issued;
      end
    end
  end

  // plots of the next batch
  logic next_clk;

  clock_gate u_next_gate (.clk(clk), .enable(plot_return), .test_enable(scan_en), .gated_clk(next_clk));

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x <= '0;
      next_y <= '0;
    end else begin
      next_x[tag2_index[2:0]] <= pq_rd_word[31:16];
      next_y[tag2_index[2:0]] <= pq_rd_word[15:0];
    end
  end

  // lanes
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0][15:0] lane_x;
  logic [LANES-1:0][15:0] lane_y;
  logic [LANES-1:0]       near_valid;
  logic [LANES-1:0][7:0]  near_slot;
  logic [LANES-1:0][31:0] near_d2;
  logic [LANES-1:0]       second_valid;
  logic [LANES-1:0][7:0]  second_slot;
  logic [LANES-1:0][31:0] second_d2;

  logic        predict_valid;
  logic [7:0]  predict_slot;
  logic [16:0] predict_x;
  logic [16:0] predict_y;
  logic        stage1_valid;
  logic [7:0]  stage1_slot;
  logic        stage2_valid;
  logic [7:0]  stage2_slot;
  logic        stage3_valid;
  logic [7:0]  stage3_slot;
  logic        lane_pipe_busy;

  assign lane_pipe_busy = predict_valid | stage1_valid | stage2_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gate_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .gate          (gate),
      .load          (batch_load),
      .load_active   (4'(lane) < next_count),
      .load_x        (next_x[lane]),
      .load_y        (next_y[lane]),
      .pipe_busy     (lane_pipe_busy),
      .candidate_px  (predict_x),
      .candidate_py  (predict_y),
      .compare_valid (stage3_valid),
      .compare_slot  (stage3_slot),
      .active        (lane_active[lane]),
      .plot_x        (lane_x[lane]),
      .plot_y        (lane_y[lane]),
      .near_valid    (near_valid[lane]),
      .near_slot     (near_slot[lane]),
      .near_d2       (near_d2[lane]),
      .second_valid  (second_valid[lane]),
      .second_slot   (second_slot[lane]),
      .second_d2     (second_d2[lane])
    );
  end

  // candidate stream
  logic [3:0]  stream_sector;
  logic [47:0] pending;
  logic [47:0] deferred;
  logic        candidate_valid;
  logic [47:0] eligible_first;
  logic [47:0] eligible_last;
  logic [47:0] eligible;
  logic [5:0]  pick;
  logic        pick_any;
  logic        candidate_load;
  logic [3:0]  pick_sector;
  logic        stream_enable;
  logic        stream_clk;
  logic        stream_end;

  assign eligible_first = pending & ~deferred;
  assign eligible_last = prev_done ? pending & deferred : 48'd0;
  assign eligible = eligible_first != 48'd0 ? eligible_first : eligible_last;
  assign pick = lowest_index({16'd0, eligible});
  assign pick_any = eligible != 48'd0;
  assign candidate_load = state == STREAM && pick_any && (!candidate_valid || candidate_grant);
  assign pick_sector = stream_sector - 4'd1 + {2'b00, pick[5:4]};
  assign stream_end = state == STREAM && pending == 48'd0 && (!candidate_valid || candidate_grant);

  assign candidate_req = candidate_valid;
  assign stream_active = state == STREAM;

  // slots whose update or initiation of the batch before is still in flight
  logic [47:0] defer_mask;
  logic [3:0]  next_base;
  logic [3:0]  update_offset;
  logic [3:0]  free_offset;
  logic        results_live;

  assign next_base = next_sector - 4'd1;

  always_comb begin
    defer_mask = 48'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      update_offset = result_slot[lane][7:4] - next_base;
      if (results_live && result_update[lane] && update_offset < 4'd3) begin
        defer_mask[{update_offset[1:0], result_slot[lane][3:0]}] = 1'b1;
      end
    end
    free_offset = result_sector - next_base;
    // constant offsets, because one simulator misreads the netlist that a variable part-select gives
    for (int sector = 0; sector < 3; sector++) begin
      if (results_live && result_new != '0 && free_offset == 4'(sector)) begin
        defer_mask[16 * sector +: 16] = defer_mask[16 * sector +: 16] | free_slots;
      end
    end
  end

  assign stream_enable = batch_load | candidate_load | candidate_grant;

  clock_gate u_stream_gate (.clk(clk), .enable(stream_enable), .test_enable(scan_en), .gated_clk(stream_clk));

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_sector <= 4'd0;
      pending <= 48'd0;
      deferred <= 48'd0;
      candidate_valid <= 1'b0;
      candidate_slot <= 8'd0;
    end else if (batch_load) begin
      stream_sector <= next_sector;
      pending <= {{47{1'b1}}, defer_mask[0]};
      deferred <= defer_mask;
      candidate_valid <= ~defer_mask[0];
      candidate_slot <= {next_base, 4'd0};
    end else begin
      if (candidate_load) begin
        candidate_valid <= 1'b1;
        candidate_slot <= {pick_sector, pick[3:0]};
        pending[pick] <= 1'b0;
      end else if (candidate_grant) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // read tags, broadcast and prediction
  logic        read1_valid;
  logic [7:0]  read1_slot;
  logic        read2_valid;
  logic [7:0]  read2_slot;
  logic        cast_valid;
  logic [7:0]  cast_slot;
  logic [15:0] cast_x;
  logic [15:0] cast_y;
  logic [9:0]  cast_vx;
  logic [9:0]  cast_vy;
  logic        cast_enable;
  logic        cast_clk;

  assign cast_enable = candidate_grant | read1_valid | read2_valid | cast_valid | lane_pipe_busy | stage3_valid;

  clock_gate u_cast_gate (.clk(clk), .enable(cast_enable), .test_enable(scan_en), .gated_clk(cast_clk));

  always_ff @(posedge cast_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_slot <= 8'd0;
      read2_valid <= 1'b0;
      read2_slot <= 8'd0;
      cast_valid <= 1'b0;
      cast_slot <= 8'd0;
      cast_x <= 16'd0;
      cast_y <= 16'd0;
      cast_vx <= 10'd0;
      cast_vy <= 10'd0;
      predict_valid <= 1'b0;
      predict_slot <= 8'd0;
      predict_x <= 17'd0;
      predict_y <= 17'd0;
      stage1_valid <= 1'b0;
      stage1_slot <= 8'd0;
      stage2_valid <= 1'b0;
      stage2_slot <= 8'd0;
      stage3_valid <= 1'b0;
      stage3_slot <= 8'd0;
    end else begin
      read1_valid <= candidate_grant;
      read1_slot <= candidate_slot;
      read2_valid <= read1_valid;
      read2_slot <= read1_slot;
      cast_valid <= read2_valid & table_rdata[30];
      cast_slot <= read2_slot;
      cast_x <= table_rdata[95:80];
      cast_y <= table_rdata[79:64];
      cast_vx <= table_rdata[63:54];
      cast_vy <= table_rdata[51:42];
      predict_valid <= cast_valid;
      predict_slot <= cast_slot;
      predict_x <= {cast_x[15], cast_x} + {{7{cast_vx[9]}}, cast_vx};
      predict_y <= {cast_y[15], cast_y} + {{7{cast_vy[9]}}, cast_vy};
      stage1_valid <= predict_valid;
      stage1_slot <= predict_slot;
      stage2_valid <= stage1_valid;
      stage2_slot <= stage1_slot;
      stage3_valid <= stage2_valid;
      stage3_slot <= stage2_slot;
    end
  end

  assign pipe_empty = !read1_valid && !read2_valid && !cast_valid && !predict_valid
                      && !stage1_valid && !stage2_valid && !stage3_valid;

  // first step of conflict resolution, nearest claims
  logic [LANES-1:0] claim;
  logic [LANES-1:0] beaten;
  logic             resolve_first;

  assign claim = lane_active & near_valid;
  assign resolve_first = state == DRAIN && pipe_empty && prev_done;

  always_comb begin
    beaten = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          if (claim[i] && claim[j] && near_slot[i] == near_slot[j]) begin
            if (near_d2[j] <= near_d2[i]) begin
              beaten[i] = 1'b1;
            end else begin
              beaten[j] = 1'b1;
            end
          end
        end
      end
    end
  end

  // second step, one losing lane every two cycles
  logic [LANES-1:0] losers;
  logic [LANES-1:0] won_first;
  logic [LANES-1:0] waiting;
  logic [2:0]       select_lane;
  logic             select_valid;
  logic [7:0]       select_slot;
  logic [31:0]      select_d2;
  logic [2:0]       waiting_first;
  logic             taken;
  logic             rival;
  logic             second_ok;

  always_comb begin
    waiting_first = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (waiting[lane]) begin
        waiting_first = 3'(lane);
      end
    end
  end

  always_comb begin
    taken = 1'b0;
    rival = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (won_first[lane] && near_slot[lane] == select_slot) begin
        taken = 1'b1;
      end
      if (3'(lane) != select_lane && losers[lane] && second_valid[lane] && second_slot[lane] == select_slot) begin
        if (second_d2[lane] < select_d2 || (second_d2[lane] == select_d2 && 3'(lane) < select_lane)) begin
          rival = 1'b1;
        end
      end
    end
  end

  assign second_ok = select_valid & ~taken & ~rival;

  // results of the batch
  logic resolve_enable;
  logic resolve_clk;

  assign resolve_enable = resolve_first | state == SELECT | state == EVALUATE | ev_round_done;
  assign result_start = resolve_first;

  clock_gate u_resolve_gate (.clk(clk), .enable(resolve_enable), .test_enable(scan_en), .gated_clk(resolve_clk));

  always_ff @(posedge resolve_clk or negedge rst_n) begin
    if (!rst_n) begin
      losers <= '0;
      won_first <= '0;
      waiting <= '0;
      select_lane <= 3'd0;
      select_valid <= 1'b0;
      select_slot <= 8'd0;
      select_d2 <= 32'd0;
      result_decided <= '0;
      result_update <= '0;
      result_new <= '0;
      result_slot <= '0;
      result_x <= '0;
      result_y <= '0;
      result_sector <= 4'd0;
      results_live <= 1'b0;
    end else begin
      if (ev_round_done) begin
        results_live <= 1'b0;
      end
      if (resolve_first) begin
        losers <= beaten;
        won_first <= claim & ~beaten;
        waiting <= beaten;
        result_sector <= stream_sector;
        results_live <= 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          result_x[lane] <= lane_x[lane];
          result_y[lane] <= lane_y[lane];
          result_slot[lane] <= near_slot[lane];
          result_decided[lane] <= ~beaten[lane];
          result_update[lane] <= claim[lane] & ~beaten[lane];
          result_new[lane] <= lane_active[lane] & ~near_valid[lane];
        end
      end
      if (state == SELECT) begin
        select_lane <= waiting_first;
        select_valid <= second_valid[waiting_first];
        select_slot <= second_slot[waiting_first];
        select_d2 <= second_d2[waiting_first];
      end
      if (state == EVALUATE) begin
        waiting[select_lane] <= 1'b0;
        result_decided[select_lane] <= 1'b1;
        result_update[select_lane] <= second_ok;
        result_new[select_lane] <= ~second_ok;
        result_slot[select_lane] <= select_slot;
      end
    end
  end

  // association time
  logic        timing;
  logic [15:0] elapsed;
  logic [15:0] last_access;
  logic        any_access;
  logic        round_start_time;
  logic        access;
  logic        time_enable;
  logic        time_clk;
  logic [15:0] round_time;

  assign access = candidate_grant | table_write;
  assign round_start_time = !timing && (candidate_grant || maintenance_start);
  assign time_enable = timing | round_start_time | ev_round_done | state == DONE;

  clock_gate u_time_gate (.clk(clk), .enable(time_enable), .test_enable(scan_en), .gated_clk(time_clk));

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 1'b0;
      elapsed <= 16'd0;
      last_access <= 16'd0;
      any_access <= 1'b0;
      assoc_cycles <= 16'd0;
    end else if (state == DONE) begin
      assoc_cycles <= round_time;
    end else if (ev_round_done) begin
      timing <= 1'b0;
      elapsed <= 16'd0;
      last_access <= 16'd0;
      any_access <= 1'b0;
    end else if (round_start_time) begin
      timing <= 1'b1;
      elapsed <= 16'd1;
      last_access <= 16'd0;
      any_access <= access;
    end else begin
      if (elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end
      if (access) begin
        last_access <= elapsed;
        any_access <= 1'b1;
      end
    end
  end

  assign round_time = any_access ? (last_access == 16'hffff ? 16'hffff : last_access + 16'd1) : 16'd0;

  // round and batch sequence
  logic maintenance_due;
  logic more_batches;

  logic state_active;

  assign maintenance_due = round_marker && round_marker_sector != last_marker_sector;
  assign more_batches = next_valid || form_busy || !forms_done;
  assign batch_load = state == NEXT && next_valid;

  // these registers run on the branch clock itself, and none of them changes while
  // state_active is 0, that is in SCAN with no round ready and no pulse high
  assign state_active = state != SCAN || round_ready || maintenance_start || ev_round_done || pq_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      maintenance_start <= 1'b0;
      maintenance_sector <= 4'd0;
      ev_round_done <= 1'b0;
      pq_release <= 1'b0;
      pq_release_words <= 10'd0;
    end else begin
      maintenance_start <= 1'b0;
      ev_round_done <= 1'b0;
      pq_release <= 1'b0;
      case (state)
        SCAN: begin
          if (round_ready) begin
            if (round_plots == 7'd0) begin
              state <= FLUSH;
            end else begin
              state <= NEXT;
            end
          end
        end
        NEXT: begin
          if (next_valid) begin
            state <= STREAM;
          end else if (!more_batches) begin
            state <= FLUSH;
          end
        end
        STREAM: begin
          if (stream_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (resolve_first) begin
            if (beaten != '0) begin
              state <= SELECT;
            end else begin
              state <= NEXT;
            end
          end
        end
        SELECT: begin
          state <= EVALUATE;
        end
        EVALUATE: begin
          if ((waiting & ~(LANES'(1) << select_lane)) != '0) begin
            state <= SELECT;
          end else begin
            state <= NEXT;
          end
        end
        FLUSH: begin
          if (prev_done) begin
            if (maintenance_due) begin
              maintenance_start <= 1'b1;
              maintenance_sector <= round_marker_sector + 4'd8;
              state <= MAINTAIN;
            end else begin
              state <= DONE;
            end
          end
        end
        MAINTAIN: begin
          if (!maintenance_start && manager_idle) begin
            state <= DONE;
          end
        end
        DONE: begin
          ev_round_done <= 1'b1;
          pq_release <= 1'b1;
          pq_release_words <= {2'b00, round_plots, 1'b0} + {9'd0, round_marker};
          state <= REST;
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // branch clock request. Every enable above that is not listed here needs a state other than
  // SCAN, a register listed here or a grant, which needs candidate_valid.
  assign clock_request = state_active || round_found || scan_start || scan_request || request_valid || tag1_valid
                         || tag2_valid || candidate_valid || read1_valid || read2_valid || cast_valid || predict_valid
                         || stage1_valid || stage2_valid || stage3_valid || timing;

endmodule
