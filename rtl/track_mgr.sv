module track_mgr #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_walk,

  input  logic                   result_start,
  input  logic [LANES-1:0]       result_new,
  input  logic [LANES-1:0][15:0] result_x,
  input  logic [LANES-1:0][15:0] result_y,
  input  logic [3:0]             result_sector,
  input  logic                   filter_idle,
  output logic                   manager_idle,
  output logic [15:0]            free_slots,

  input  logic                   maintenance_start,
  input  logic [3:0]             maintenance_sector,

  output logic                   manager_req,
  output logic                   manager_write,
  output logic [7:0]             manager_slot,
  output logic [95:0]            manager_wdata,
  input  logic                   manager_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]            table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   manager_report,
  output logic [75:0]            manager_report_data,
  input  logic [2:0]             report_free,

  output logic                   ev_init_refused,
  output logic                   ev_move_blocked,
  output logic                   ev_track_lost,
  output logic [8:0]             tracks_live,

  output logic                   clock_request
);

  localparam logic [3:0] TYPE_NEW = 4'd1;
  localparam logic [3:0] TYPE_COAST = 4'd3;
  localparam logic [3:0] TYPE_DELETE = 4'd4;
  localparam logic [3:0] TYPE_MOVE = 4'd5;

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic seen;
    logic [3:0] index;
    seen = 1'b0;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i] && !seen) begin
        index = 4'(i);
      end
      seen = seen | bits[i];
    end
    lowest16 = index;
  endfunction

  function automatic logic [23:0] times106(input logic [16:0] value);
    times106 = {1'b0, value, 6'd0} + {2'b00, value, 5'd0} + {4'b0000, value, 3'd0} + {6'd0, value, 1'b0};
  endfunction

  logic [255:0] slot_valid;
  logic [3:0]   map_sector;
  logic [15:0]  map_free;
  logic [3:0]   sector_value;
  logic         visit_busy;

  // one read of the slot map, shared by initiation, the visit start and sector moves
  assign map_sector = maintenance_start ? maintenance_sector : visit_busy ? sector_value : result_sector;
  assign map_free = ~slot_valid[{map_sector, 4'd0} +: 16];

  // initiation, the slot is chosen in one cycle and written in a later one
  logic        init_busy;
  logic [3:0]  init_lane;
  logic        init_step;
  logic        init_new;
  logic        init_chosen;
  logic        init_full;
  logic [7:0]  init_slot;
  logic        init_request;
  logic        init_done;
  logic        refuse;
  logic [15:0] init_x;
  logic [15:0] init_y;

  assign free_slots = map_free;
  assign init_step = init_busy && filter_idle && init_lane < 4'(LANES) && !init_chosen;
  assign init_new = result_new[init_lane[2:0]];
  assign init_request = init_chosen && !init_full && report_free != 3'd0;
  assign init_done = init_request && manager_grant;
  assign refuse = init_chosen && init_full;
  assign init_x = result_x[init_lane[2:0]];
  assign init_y = result_y[init_lane[2:0]];

  logic init_enable;
  logic init_clk;

  assign init_enable = result_start | init_busy;

  clock_gate u_init_gate (.clk(clk), .enable(init_enable), .test_enable(scan_en), .gated_clk(init_clk));

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_lane <= 4'd0;
      init_chosen <= 1'b0;
      init_full <= 1'b0;
      init_slot <= 8'd0;
    end else if (result_start) begin
      init_busy <= 1'b1;
      init_lane <= 4'd0;
      init_chosen <= 1'b0;
    end else begin
      if (init_step && init_new) begin
        init_chosen <= 1'b1;
        init_full <= map_free == 16'd0;
        init_slot <= {result_sector, lowest16(map_free)};
      end
      if (refuse || init_done) begin
        init_chosen <= 1'b0;
      end
      if ((init_step && !init_new) || refuse || init_done) begin
        init_lane <= init_lane + 4'd1;
      end
      if (init_lane == 4'(LANES)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // maintenance visit, one track every three cycles: read, first write, second write
  logic [3:0]  visit_sector;
  logic [15:0] visit_left;
  logic [1:0]  phase;
  logic [2:0]  reserved;
  logic [3:0]  visit_pick;
  logic        visit_request;
  logic        visit_issue;

  logic        read1_valid;
  logic [7:0]  read1_slot;
  logic        read2_valid;
  logic [7:0]  read2_slot;

  logic        age_valid;
  logic [7:0]  age_slot;
  logic [15:0] age_x;
  logic [15:0] age_y;
  logic [11:0] age_vx;
  logic [11:0] age_vy;
  logic [3:0]  age_quality;
  logic [2:0]  age_value;
  logic        age_confirmed;
  logic        age_coast;
  logic        age_expire;
  logic [1:0]  age_quadrant;
  logic        age_origin;
  logic [16:0] age_u;
  logic [16:0] age_v;

  logic        scale_valid;
  logic [7:0]  scale_slot;
  logic [15:0] scale_x;
  logic [15:0] scale_y;
  logic [11:0] scale_vx;
  logic [11:0] scale_vy;
  logic [3:0]  scale_quality;
  logic [2:0]  scale_age;
  logic        scale_confirmed;
  logic        scale_coast;
  logic        scale_expire;
  logic [1:0]  scale_quadrant;
  logic        scale_origin;
  logic [16:0] scale_u;
  logic [16:0] scale_v;
  logic [23:0] scale_u106;
  logic [23:0] scale_v106;
  logic        scale_middle;

  logic        sector_valid;
  logic [7:0]  sector_slot;
  logic [15:0] sector_x;
  logic [15:0] sector_y;
  logic [11:0] sector_vx;
  logic [11:0] sector_vy;
  logic [3:0]  sector_quality;
  logic [2:0]  sector_age;
  logic        sector_confirmed;
  logic        sector_coast;
  logic        sector_expire;

  logic        act_valid;
  logic [7:0]  act_slot;
  logic [7:0]  act_new_slot;
  logic        act_move;
  logic        act_delete;
  logic        act_first_report;
  logic [3:0]  act_first_type;
  logic        act_second_report;
  logic [3:0]  act_second_type;
  logic [95:0] act_record;
  logic [15:0] act_x;
  logic [15:0] act_y;
  logic [11:0] act_vx;
  logic [11:0] act_vy;
  logic [3:0]  act_quality;
  logic [2:0]  act_age;
  logic        act_confirmed;

  assign visit_pick = lowest16(visit_left);
  assign visit_request = visit_busy && phase == 2'd0 && visit_left != 16'd0
                         && {1'b0, report_free} >= {1'b0, reserved} + 4'd2;
  assign visit_issue = visit_request && manager_grant;

  // aging and quadrant
  logic [15:0] track_x;
  logic [15:0] track_y;
  logic [2:0]  track_age;
  logic        track_updated;
  logic        track_confirmed;
  logic [2:0]  next_age;
  logic        expire;
  logic        x_zero;
  logic        y_zero;
  logic [16:0] x_pos;
  logic [16:0] y_pos;
  logic [16:0] x_neg;
  logic [16:0] y_neg;
  logic [1:0]  quadrant;
  logic [16:0] u_value;
  logic [16:0] v_value;

  assign track_x = table_rdata[95:80];
  assign track_y = table_rdata[79:64];
  assign track_age = table_rdata[35:33];
  assign track_confirmed = table_rdata[32];
  assign track_updated = table_rdata[31];
  assign next_age = track_updated ? track_age : track_age == 3'd7 ? 3'd7 : track_age + 3'd1;
  assign expire = !track_updated && (!track_confirmed || next_age >= 3'd4);

  assign x_zero = track_x == 16'd0;
  assign y_zero = track_y == 16'd0;
  assign x_pos = {track_x[15], track_x};
  assign y_pos = {track_y[15], track_y};
  assign x_neg = 17'd0 - x_pos;
  assign y_neg = 17'd0 - y_pos;

  always_comb begin
    if (!track_x[15] && !track_y[15] && !y_zero) begin
      quadrant = 2'd0;
      u_value = y_pos;
      v_value = x_pos;
    end else if (!track_x[15] && !x_zero) begin
      quadrant = 2'd1;
      u_value = x_pos;
      v_value = y_neg;
    end else if (track_y[15]) begin
      quadrant = 2'd2;
      u_value = y_neg;
      v_value = x_neg;
    end else begin
      quadrant = 2'd3;
      u_value = x_neg;
      v_value = y_pos;
    end
  end

  // sector of the position
  logic       above_low;
  logic       above_high;
  logic [3:0] position_sector;

  assign above_low = {scale_v, 8'd0} >= {1'b0, scale_u106};
  assign above_high = {1'b0, scale_v106} >= {scale_u, 8'd0};
  assign position_sector = scale_origin ? 4'd0
                         : {scale_quadrant, 2'(above_low) + 2'(scale_middle) + 2'(above_high)};

  // sector move or deletion
  logic [15:0] target_free;
  logic        target_has_free;
  logic [7:0]  target_slot;
  logic        same_sector;
  logic        adjacent;
  logic        stays;
  logic        move;
  logic        blocked;
  logic        lost;
  logic        delete;
  logic        first_report;
  logic [3:0]  first_type;
  logic        second_report;
  logic [3:0]  second_type;
  logic [1:0]  reports_needed;

  assign target_free = map_free;
  assign target_has_free = target_free != 16'd0;
  assign target_slot = {sector_value, lowest16(target_free)};
  assign same_sector = sector_value == visit_sector;
  assign adjacent = sector_value == visit_sector + 4'd1 || sector_value == visit_sector - 4'd1;
  assign stays = !sector_expire;
  assign move = sector_valid && stays && adjacent && target_has_free;
  assign blocked = sector_valid && stays && adjacent && !target_has_free;
  assign lost = sector_valid && stays && !same_sector && !adjacent;
  assign delete = sector_valid && (sector_expire || lost);

  always_comb begin
    first_report = 1'b1;
    first_type = TYPE_COAST;
    second_report = 1'b0;
    second_type = TYPE_MOVE;
    if (sector_coast) begin
      second_report = move | lost;
      second_type = move ? TYPE_MOVE : TYPE_DELETE;
    end else if (move) begin
      first_type = TYPE_MOVE;
    end else if (delete) begin
      first_type = TYPE_DELETE;
    end else begin
      first_report = 1'b0;
    end
  end

  assign reports_needed = 2'(first_report) + 2'(second_report);

  logic visit_enable;
  logic visit_clk;
  logic visit_pipe;
  logic visit_end;

  assign visit_pipe = read1_valid | read2_valid | age_valid | scale_valid | sector_valid | act_valid;
  assign visit_end = visit_left == 16'd0 && !visit_pipe;
  assign visit_enable = maintenance_start | visit_busy;

  clock_gate u_visit_gate (.clk(clk), .enable(visit_enable), .test_enable(scan_en), .gated_clk(visit_clk));

  always_ff @(posedge visit_clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_busy <= 1'b0;
      visit_sector <= 4'd0;
      visit_left <= 16'd0;
      phase <= 2'd0;
      reserved <= 3'd0;
      read1_valid <= 1'b0;
      read1_slot <= 8'd0;
      read2_valid <= 1'b0;
      read2_slot <= 8'd0;
      age_valid <= 1'b0;
      age_slot <= 8'd0;
      age_x <= 16'd0;
      age_y <= 16'd0;
      age_vx <= 12'd0;
      age_vy <= 12'd0;
      age_quality <= 4'd0;
      age_value <= 3'd0;
      age_confirmed <= 1'b0;
      age_coast <= 1'b0;
      age_expire <= 1'b0;
      age_quadrant <= 2'd0;
      age_origin <= 1'b0;
      age_u <= 17'd0;
      age_v <= 17'd0;
      scale_valid <= 1'b0;
      scale_slot <= 8'd0;
      scale_x <= 16'd0;
      scale_y <= 16'd0;
      scale_vx <= 12'd0;
      scale_vy <= 12'd0;
      scale_quality <= 4'd0;
      scale_age <= 3'd0;
      scale_confirmed <= 1'b0;
      scale_coast <= 1'b0;
      scale_expire <= 1'b0;
      scale_quadrant <= 2'd0;
      scale_origin <= 1'b0;
      scale_u <= 17'd0;
      scale_v <= 17'd0;
      scale_u106 <= 24'd0;
      scale_v106 <= 24'd0;
      scale_middle <= 1'b0;
      sector_valid <= 1'b0;
      sector_slot <= 8'd0;
      sector_x <= 16'd0;
      sector_y <= 16'd0;
      sector_vx <= 12'd0;
      sector_vy <= 12'd0;
      sector_quality <= 4'd0;
      sector_age <= 3'd0;
      sector_confirmed <= 1'b0;
      sector_coast <= 1'b0;
      sector_expire <= 1'b0;
      sector_value <= 4'd0;
      act_valid <= 1'b0;
      act_slot <= 8'd0;
      act_new_slot <= 8'd0;
      act_move <= 1'b0;
      act_delete <= 1'b0;
      act_first_report <= 1'b0;
      act_first_type <= 4'd0;
      act_second_report <= 1'b0;
      act_second_type <= 4'd0;
      act_x <= 16'd0;
      act_y <= 16'd0;
      act_vx <= 12'd0;
      act_vy <= 12'd0;
      act_quality <= 4'd0;
      act_age <= 3'd0;
      act_confirmed <= 1'b0;
    end else if (maintenance_start) begin
      visit_busy <= 1'b1;
      visit_sector <= maintenance_sector;
      visit_left <= ~map_free;
      phase <= 2'd0;
      reserved <= 3'd0;
    end else begin
      if (visit_end) begin
        visit_busy <= 1'b0;
      end
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;

      // credits for up to two reports a track, returned once the need is known
      reserved <= reserved + (visit_issue ? 3'd2 : 3'd0) - (sector_valid ? 3'd2 - 3'(reports_needed) : 3'd0)
                  - 3'(manager_report);

      if (visit_issue) begin
        visit_left[visit_pick] <= 1'b0;
      end
      read1_valid <= visit_issue;
      read1_slot <= {visit_sector, visit_pick};
      read2_valid <= read1_valid;
      read2_slot <= read1_slot;

      age_valid <= read2_valid;
      age_slot <= read2_slot;
      age_x <= track_x;
      age_y <= track_y;
      age_vx <= table_rdata[63:52];
      age_vy <= table_rdata[51:40];
      age_quality <= table_rdata[39:36];
      age_value <= next_age;
      age_confirmed <= track_confirmed;
      age_coast <= !track_updated && !expire;
      age_expire <= expire;
      age_quadrant <= quadrant;
      age_origin <= x_zero && y_zero;
      age_u <= u_value;
      age_v <= v_value;

      scale_valid <= age_valid;
      scale_slot <= age_slot;
      scale_x <= age_x;
      scale_y <= age_y;
      scale_vx <= age_vx;
      scale_vy <= age_vy;
      scale_quality <= age_quality;
      scale_age <= age_value;
      scale_confirmed <= age_confirmed;
      scale_coast <= age_coast;
      scale_expire <= age_expire;
      scale_quadrant <= age_quadrant;
      scale_origin <= age_origin;
      scale_u <= age_u;
      scale_v <= age_v;
      scale_u106 <= times106(age_u);
      scale_v106 <= times106(age_v);
      scale_middle <= age_v >= age_u;

      sector_valid <= scale_valid;
      sector_slot <= scale_slot;
      sector_x <= scale_x;
      sector_y <= scale_y;
      sector_vx <= scale_vx;
      sector_vy <= scale_vy;
      sector_quality <= scale_quality;
      sector_age <= scale_age;
      sector_confirmed <= scale_confirmed;
      sector_coast <= scale_coast;
      sector_expire <= scale_expire;
      sector_value <= position_sector;

      // the action holds for the two write cycles that follow
      if (sector_valid) begin
        act_valid <= 1'b1;
        act_slot <= sector_slot;
        act_new_slot <= target_slot;
        act_move <= move;
        act_delete <= delete;
        act_first_report <= first_report;
        act_first_type <= first_type;
        act_second_report <= second_report;
        act_second_type <= second_type;
        act_x <= sector_x;
        act_y <= sector_y;
        act_vx <= sector_vx;
        act_vy <= sector_vy;
        act_quality <= sector_quality;
        act_age <= sector_age;
        act_confirmed <= sector_confirmed;
      end else if (phase == 2'd2) begin
        act_valid <= 1'b0;
      end
    end
  end

  assign act_record = {act_x, act_y, act_vx, act_vy, act_quality, act_age, act_confirmed, 2'b01, 30'd0};

  // port and reports
  logic visit_first;

  assign visit_first = act_valid && phase == 2'd1;

  always_comb begin
    manager_req = 1'b0;
    manager_write = 1'b0;
    manager_slot = 8'd0;
    manager_wdata = 96'd0;
    manager_report = 1'b0;
    manager_report_data = 76'd0;
    if (visit_first) begin
      manager_req = 1'b1;
      manager_write = 1'b1;
      manager_slot = act_move ? act_new_slot : act_slot;
      manager_wdata = act_delete ? 96'd0 : act_record;
      manager_report = act_first_report;
      manager_report_data = {act_first_type, act_first_type == TYPE_MOVE ? act_new_slot : act_slot,
                             act_confirmed, act_quality, act_age, act_x, act_y, act_vx, act_vy};
    end else if (act_valid && phase == 2'd2) begin
      manager_req = act_move;
      manager_write = 1'b1;
      manager_slot = act_slot;
      manager_report = act_second_report;
      manager_report_data = {act_second_type, act_second_type == TYPE_MOVE ? act_new_slot : act_slot,
                             act_confirmed, act_quality, act_age, act_x, act_y, act_vx, act_vy};
    end else if (visit_request) begin
      manager_req = 1'b1;
      manager_slot = {visit_sector, visit_pick};
    end else if (init_request) begin
      manager_req = 1'b1;
      manager_write = 1'b1;
      manager_slot = init_slot;
      manager_wdata = {init_x, init_y, 24'd0, 4'd1, 3'd0, 1'b0, 2'b11, 30'd0};
      manager_report = init_done;
      manager_report_data = {TYPE_NEW, init_slot, 1'b0, 4'd1, 3'd0, init_x, init_y, 24'd0};
    end
  end

  // slot map and live count
  logic map_enable;
  logic map_clk;
  logic map_set;
  logic [7:0] set_slot;

  assign map_set = init_done | move;
  assign set_slot = init_done ? init_slot : target_slot;
  assign map_enable = init_walk | init_done | sector_valid;

  clock_gate u_map_gate (.clk(clk), .enable(map_enable), .test_enable(scan_en), .gated_clk(map_clk));

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 256'd0;
      tracks_live <= 9'd0;
    end else if (init_walk) begin
      slot_valid <= 256'd0;
      tracks_live <= 9'd0;
    end else begin
      if (init_done) begin
        tracks_live <= tracks_live + 9'd1;
      end
      if (move || delete) begin
        slot_valid[sector_slot] <= 1'b0;
      end
      if (map_set) begin
        slot_valid[set_slot] <= 1'b1;
      end
      if (delete) begin
        tracks_live <= tracks_live - 9'd1;
      end
    end
  end

  // event pulses
  logic event_enable;
  logic event_clk;

  assign event_enable = refuse | blocked | lost | ev_init_refused | ev_move_blocked | ev_track_lost;

  clock_gate u_event_gate (.clk(clk), .enable(event_enable), .test_enable(scan_en), .gated_clk(event_clk));

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_init_refused <= 1'b0;
      ev_move_blocked <= 1'b0;
      ev_track_lost <= 1'b0;
    end else begin
      ev_init_refused <= refuse;
      ev_move_blocked <= blocked;
      ev_track_lost <= lost;
    end
  end

  assign manager_idle = !init_busy && !visit_busy;

  // branch clock request. An initiation's write, report or refusal needs init_chosen, a visit's
  // port request visit_busy or act_valid, and a move or a loss sector_valid.
  assign clock_request = result_start | init_busy | init_chosen | maintenance_start | visit_busy | sector_valid | act_valid
                       | init_walk | ev_init_refused | ev_move_blocked | ev_track_lost;

endmodule
