module labeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_walk,
  input  logic [8:0]  init_addr,

  input  logic        cell_valid,
  input  logic        cell_sweep,
  input  logic [11:0] cell_az,
  input  logic [10:0] cell_range,
  input  logic        cell_hit,
  input  logic [7:0]  cell_amp,
  output logic        cell_ready,

  output logic        cmd_valid,
  output logic        cmd_new,
  output logic        cmd_read,
  output logic        cmd_merge,
  output logic        cmd_keep_previous,
  output logic [8:0]  cmd_label,
  output logic [8:0]  cmd_read_label,
  output logic [10:0] cmd_range,
  output logic [7:0]  cmd_amp,
  output logic [11:0] cmd_az,
  output logic        cmd_parity,

  input  logic        forced_valid,
  input  logic [8:0]  forced_label,
  input  logic        forced_parity,

  output logic        close_valid,
  output logic        close_marker,
  output logic [8:0]  close_label,
  output logic [11:0] close_az,
  input  logic        close_ready,

  input  logic        host_rd_req,
  input  logic [3:0]  host_rd_macro,
  input  logic [8:0]  host_rd_addr,
  output logic        host_rd_done,
  output logic [63:0] host_rd_data,

  input  logic [15:0] bist_cmd_lb0,
  input  logic [15:0] bist_cmd_lb1,
  input  logic [15:0] bist_cmd_mt,
  output logic        bist_fail_lb0,
  output logic        bist_fail_lb1,
  output logic        bist_fail_mt,

  output logic        ev_label_exhausted,
  output logic        ev_merge_refused,

  output logic        clock_request
);

  // u_mt entry: bit 15 set means bits 8:0 hold the parent given at the
  // label's first contact with an older component. 0 means the label is its
  // own root, which is also the value of an unused entry after the walk.

  logic        accept;
  logic        boundary;
  logic        scan_busy;
  logic        busy;
  logic        control_clk;

  // control flops
  logic [1:0]  slot_wait;
  logic        sweep_hold;
  logic [1:0]  sweep_timer;
  logic        had_sweep;
  logic        parity;
  logic        st1_valid;
  logic        st2_valid;
  logic        st3_valid;
  logic        st4_valid;
  logic        st5_valid;
  logic        land_1;
  logic        land_2;
  logic        mt_pending;
  logic        forced_buffered;
  logic        host_pending;
  logic        host_issue_1;
  logic        host_issue_2;
  logic [1:0]  host_target_1;
  logic [1:0]  host_target_2;
  logic        dec_valid;

  // run state and decision registers
  logic        run_active;
  logic [10:0] run_range;
  logic [8:0]  run_root;
  logic        run_new;
  logic [8:0]  run_new_label;
  logic        run_new_next;
  logic        dec_labeled;
  logic [10:0] dec_range;
  logic [7:0]  dec_amp;
  logic [8:0]  dec_target;
  logic        dec_new;
  logic        dec_read;
  logic        dec_merge;
  logic        dec_keep_previous;
  logic [8:0]  dec_read_label;
  logic        dec_touch;
  logic [8:0]  dec_touch_label;
  logic        dec_absorb;
  logic [8:0]  dec_absorbed;
  logic        dec_file_add;
  logic        dec_mt_write;
  logic [8:0]  dec_mt_addr;
  logic        dec_mt_linked;
  logic [8:0]  dec_mt_parent;
  logic        dec_exhausted;
  logic        dec_refused;

  assign cell_ready = !init_walk && slot_wait == 2'd0 && !sweep_hold;
  assign accept = cell_valid && cell_ready;
  assign boundary = sweep_hold && sweep_timer == 2'd0 && !scan_busy;

  // macro port signals
  logic        prefetch;
  logic        mt_read;
  logic        mt_write_issue;
  logic        lb_write;
  logic [8:0]  lb_write_addr;
  logic [63:0] lb_write_data;
  logic        host_issue;
  logic [1:0]  host_target;
  logic [8:0]  host_address;
  logic        lb0_busy;
  logic        lb1_busy;
  logic        mt_busy;
  logic        write_select;
  logic [63:0] lb0_rdata;
  logic [63:0] lb1_rdata;
  logic [15:0] mt_rdata;

  logic        forced_apply;
  logic        absorb_now;
  logic        host_request;

  assign host_request = host_rd_req && !host_pending
                      && (host_rd_macro == 4'd1 || host_rd_macro == 4'd2 || host_rd_macro == 4'd3);

  assign busy = cell_valid | (slot_wait != 2'd0) | sweep_hold | scan_busy
              | st1_valid | st2_valid | st3_valid | st4_valid | st5_valid | dec_valid
              | land_1 | land_2 | mt_pending | forced_valid | forced_buffered
              | host_request | host_pending | host_issue_1 | host_issue_2;

  clock_gate gate_control (.clk(clk), .enable(busy), .test_enable(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_wait <= 2'd0;
      sweep_hold <= 1'b0;
      sweep_timer <= 2'd0;
      had_sweep <= 1'b0;
      parity <= 1'b0;
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
      st3_valid <= 1'b0;
      st4_valid <= 1'b0;
      st5_valid <= 1'b0;
      dec_valid <= 1'b0;
      land_1 <= 1'b0;
      land_2 <= 1'b0;
      mt_pending <= 1'b0;
      forced_buffered <= 1'b0;
      host_pending <= 1'b0;
      host_issue_1 <= 1'b0;
      host_issue_2 <= 1'b0;
      host_target_1 <= 2'd0;
      host_target_2 <= 2'd0;
    end else begin
      if (accept) begin
        slot_wait <= 2'd3;
      end else if (slot_wait != 2'd0) begin
        slot_wait <= slot_wait - 2'd1;
      end

      if (accept && cell_sweep) begin
        sweep_hold <= 1'b1;
        sweep_timer <= 2'd2;
      end else begin
        if (boundary) begin
          sweep_hold <= 1'b0;
        end
        if (sweep_timer != 2'd0) begin
          sweep_timer <= sweep_timer - 2'd1;
        end
      end

      if (boundary) begin
        had_sweep <= 1'b1;
        parity <= !parity;
      end

      st1_valid <= accept && !cell_sweep;
      st2_valid <= st1_valid;
      st3_valid <= st2_valid;
      st4_valid <= st3_valid;
      st5_valid <= st4_valid;
      dec_valid <= st5_valid;

      land_1 <= prefetch;
      land_2 <= land_1;

      mt_pending <= (dec_valid && dec_mt_write) || (boundary && run_new) || (mt_pending && !mt_write_issue);

      forced_buffered <= forced_valid && absorb_now;

      if (host_request) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_issue_1 <= host_issue;
      host_issue_2 <= host_issue_1;
      host_target_1 <= host_target;
      host_target_2 <= host_target_1;
    end
  end

  // sweep azimuth
  logic        sweep_clk;
  logic [11:0] sweep_az_next;
  logic [11:0] sweep_az;
  logic [11:0] marker_az;

  clock_gate gate_sweep (.clk(clk), .enable((accept && cell_sweep) || boundary), .test_enable(scan_en),
                         .gated_clk(sweep_clk));

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_az_next <= 12'd0;
      sweep_az <= 12'd0;
      marker_az <= 12'd0;
    end else if (boundary) begin
      sweep_az <= sweep_az_next;
      marker_az <= sweep_az;
    end else begin
      sweep_az_next <= cell_az;
    end
  end

  // stage 1: cell taken
  logic        st1_clk;
  logic [10:0] st1_range;
  logic        st1_hit;
  logic [7:0]  st1_amp;

  clock_gate gate_st1 (.clk(clk), .enable(accept && !cell_sweep), .test_enable(scan_en), .gated_clk(st1_clk));

  always_ff @(posedge st1_clk or negedge rst_n) begin
    if (!rst_n) begin
      st1_range <= 11'd0;
      st1_hit <= 1'b0;
      st1_amp <= 8'd0;
    end else begin
      st1_range <= cell_range;
      st1_hit <= cell_hit;
      st1_amp <= cell_amp;
    end
  end

  // previous-sweep word
  logic        previous_clk;
  logic [63:0] prev_word;
  logic [8:0]  prev_index;
  logic [11:0] length0;
  logic [11:0] length1;
  logic [11:0] prev_length;
  logic        entry_flag;
  logic [8:0]  entry_label;
  logic        entry_hit;
  logic [8:0]  next_index;
  logic [63:0] head_word;

  assign prev_length = write_select ? length0 : length1;
  assign entry_flag = prev_word[16*st1_range[1:0] + 15];
  assign entry_label = prev_word[16*st1_range[1:0] +: 9];
  assign entry_hit = st1_valid && st1_hit && prev_index == st1_range[10:2]
                   && {1'b0, st1_range} < prev_length && entry_flag;
  assign next_index = st1_range[10:2] + {8'd0, st1_range[1:0] == 2'd3};
  assign prefetch = st1_valid && st1_range != 11'd2047 && next_index != prev_index
                  && {1'b0, next_index, 2'b00} < prev_length;
  assign mt_read = entry_hit;

  clock_gate gate_previous (.clk(clk), .enable(prefetch || land_2 || boundary), .test_enable(scan_en),
                            .gated_clk(previous_clk));

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_word <= 64'd0;
      prev_index <= 9'd0;
    end else if (boundary) begin
      prev_word <= head_word;
      prev_index <= 9'd0;
    end else begin
      if (prefetch) begin
        prev_index <= next_index;
      end
      if (land_2) begin
        prev_word <= write_select ? lb0_rdata : lb1_rdata;
      end
    end
  end

  // stages 2 and 3: parent read in flight
  logic        st2_clk;
  logic        st3_clk;
  logic [10:0] st2_range;
  logic        st2_hit;
  logic [7:0]  st2_amp;
  logic        st2_up;
  logic [8:0]  st2_label;
  logic [10:0] st3_range;
  logic        st3_hit;
  logic [7:0]  st3_amp;
  logic        st3_up;
  logic [8:0]  st3_label;

  clock_gate gate_st2 (.clk(clk), .enable(st1_valid), .test_enable(scan_en), .gated_clk(st2_clk));
  clock_gate gate_st3 (.clk(clk), .enable(st2_valid), .test_enable(scan_en), .gated_clk(st3_clk));

  always_ff @(posedge st2_clk or negedge rst_n) begin
    if (!rst_n) begin
      st2_range <= 11'd0;
      st2_hit <= 1'b0;
      st2_amp <= 8'd0;
      st2_up <= 1'b0;
      st2_label <= 9'd0;
    end else begin
      st2_range <= st1_range;
      st2_hit <= st1_hit;
      st2_amp <= st1_amp;
      st2_up <= entry_hit;
      st2_label <= entry_label;
    end
  end

  always_ff @(posedge st3_clk or negedge rst_n) begin
    if (!rst_n) begin
      st3_range <= 11'd0;
      st3_hit <= 1'b0;
      st3_amp <= 8'd0;
      st3_up <= 1'b0;
      st3_label <= 9'd0;
    end else begin
      st3_range <= st2_range;
      st3_hit <= st2_hit;
      st3_amp <= st2_amp;
      st3_up <= st2_up;
      st3_label <= st2_label;
    end
  end

  // stage 4: parent and previous merge file
  logic        st4_clk;
  logic [10:0] st4_range;
  logic        st4_hit;
  logic [7:0]  st4_amp;
  logic        st4_up;
  logic [8:0]  st4_root;
  logic [8:0]  parent;
  logic [8:0]  previous_root;
  logic [8:0]  current_root;
  logic        file_full;

  assign parent = mt_rdata[15] ? mt_rdata[8:0] : st3_label;

  clock_gate gate_st4 (.clk(clk), .enable(st3_valid), .test_enable(scan_en), .gated_clk(st4_clk));

  always_ff @(posedge st4_clk or negedge rst_n) begin
    if (!rst_n) begin
      st4_range <= 11'd0;
      st4_hit <= 1'b0;
      st4_amp <= 8'd0;
      st4_up <= 1'b0;
      st4_root <= 9'd0;
    end else begin
      st4_range <= st3_range;
      st4_hit <= st3_hit;
      st4_amp <= st3_amp;
      st4_up <= st3_up;
      st4_root <= previous_root;
    end
  end

  // stage 5: current merge file
  logic        st5_clk;
  logic [10:0] st5_range;
  logic        st5_hit;
  logic [7:0]  st5_amp;
  logic        st5_up;
  logic [8:0]  st5_root;

  clock_gate gate_st5 (.clk(clk), .enable(st4_valid), .test_enable(scan_en), .gated_clk(st5_clk));

  always_ff @(posedge st5_clk or negedge rst_n) begin
    if (!rst_n) begin
      st5_range <= 11'd0;
      st5_hit <= 1'b0;
      st5_amp <= 8'd0;
      st5_up <= 1'b0;
      st5_root <= 9'd0;
    end else begin
      st5_range <= st4_range;
      st5_hit <= st4_hit;
      st5_amp <= st4_amp;
      st5_up <= st4_up;
      st5_root <= current_root;
    end
  end

  logic        file_request;

  merge_file files (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .swap(boundary),
    .swap_request(sweep_hold),
    .add(dec_valid && dec_file_add),
    .add_absorbed(dec_absorbed),
    .add_survivor(dec_target),
    .full(file_full),
    .previous_label(parent),
    .previous_root(previous_root),
    .current_label(st4_root),
    .current_root(current_root),
    .clock_request(file_request)
  );

  // decision
  logic        run_clk;
  logic        live;
  logic        free_any;
  logic [8:0]  free_label;
  logic        left;
  logic        up;
  logic        same;
  logic        need_new;
  logic        exhausted;
  logic        labeled;
  logic        first_contact;
  logic        merge_old;
  logic        refused;
  logic [8:0]  lower;
  logic [8:0]  higher;
  logic [8:0]  target;

  always_comb begin
    left = run_active && {1'b0, st5_range} == {1'b0, run_range} + 12'd1;
    up = st5_up && live;
    same = st5_root == run_root;
    need_new = st5_hit && !left && !up;
    exhausted = need_new && !free_any;
    labeled = st5_hit && !exhausted;
    first_contact = st5_hit && left && up && !same && run_new;
    merge_old = st5_hit && left && up && !same && !run_new && !file_full;
    refused = st5_hit && left && up && !same && !run_new && file_full;
    lower = st5_root < run_root ? st5_root : run_root;
    higher = st5_root < run_root ? run_root : st5_root;
    if (need_new) begin
      target = free_label;
    end else if (!left || first_contact) begin
      target = st5_root;
    end else if (merge_old) begin
      target = lower;
    end else begin
      target = run_root;
    end
    if (!labeled) begin
      run_new_next = 1'b0;
    end else if (need_new) begin
      run_new_next = 1'b1;
    end else if (left && !first_contact) begin
      run_new_next = run_new;
    end else begin
      run_new_next = 1'b0;
    end
  end

  clock_gate gate_run (.clk(clk), .enable(st5_valid || boundary), .test_enable(scan_en), .gated_clk(run_clk));

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_range <= 11'd0;
      run_root <= 9'd0;
      run_new <= 1'b0;
      run_new_label <= 9'd0;
    end else if (boundary) begin
      run_active <= 1'b0;
      run_new <= 1'b0;
    end else begin
      run_active <= labeled;
      run_range <= st5_range;
      run_root <= target;
      run_new <= run_new_next;
      if (need_new) begin
        run_new_label <= free_label;
      end
    end
  end

  // decision registers, acted on in the commit cycle
  logic        dec_clk;

  clock_gate gate_dec (.clk(clk), .enable(st5_valid), .test_enable(scan_en), .gated_clk(dec_clk));

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_labeled <= 1'b0;
      dec_range <= 11'd0;
      dec_amp <= 8'd0;
      dec_target <= 9'd0;
      dec_new <= 1'b0;
      dec_read <= 1'b0;
      dec_merge <= 1'b0;
      dec_keep_previous <= 1'b0;
      dec_read_label <= 9'd0;
      dec_touch <= 1'b0;
      dec_touch_label <= 9'd0;
      dec_absorb <= 1'b0;
      dec_absorbed <= 9'd0;
      dec_file_add <= 1'b0;
      dec_mt_write <= 1'b0;
      dec_mt_addr <= 9'd0;
      dec_mt_linked <= 1'b0;
      dec_mt_parent <= 9'd0;
      dec_exhausted <= 1'b0;
      dec_refused <= 1'b0;
    end else begin
      dec_labeled <= labeled;
      dec_range <= st5_range;
      dec_amp <= st5_amp;
      dec_target <= target;
      dec_new <= need_new;
      dec_read <= labeled && !need_new && up && (!left || first_contact || merge_old);
      dec_merge <= first_contact || merge_old;
      dec_keep_previous <= merge_old && run_root < st5_root;
      dec_read_label <= st5_root;
      dec_touch <= labeled && (need_new || up);
      dec_touch_label <= need_new ? free_label : st5_root;
      dec_absorb <= first_contact || merge_old;
      dec_absorbed <= first_contact ? run_root : higher;
      dec_file_add <= merge_old;
      dec_mt_write <= first_contact || (run_active && run_new && !(st5_hit && left));
      dec_mt_addr <= run_new_label;
      dec_mt_linked <= first_contact;
      dec_mt_parent <= st5_root;
      dec_exhausted <= exhausted;
      dec_refused <= refused;
    end
  end

  assign cmd_valid = dec_valid && dec_labeled;
  assign cmd_new = dec_new;
  assign cmd_read = dec_valid && dec_read;
  assign cmd_merge = dec_merge;
  assign cmd_keep_previous = dec_keep_previous;
  assign cmd_label = dec_target;
  assign cmd_read_label = dec_read_label;
  assign cmd_range = dec_range;
  assign cmd_amp = dec_amp;
  assign cmd_az = sweep_az;
  assign cmd_parity = parity;

  assign ev_label_exhausted = dec_valid && dec_exhausted;
  assign ev_merge_refused = dec_valid && dec_refused;

  // forced closes reported by the moment accumulator; one that meets an
  // absorb waits a cycle because both share the second state port
  logic        forced_clk;
  logic [8:0]  forced_buffer_label;
  logic        forced_buffer_parity;
  logic [8:0]  update_label;
  logic        update_parity;

  assign absorb_now = dec_valid && dec_absorb;
  assign forced_apply = forced_buffered || (forced_valid && !absorb_now);
  assign update_label = absorb_now ? dec_absorbed : (forced_buffered ? forced_buffer_label : forced_label);
  assign update_parity = forced_buffered ? forced_buffer_parity : forced_parity;

  clock_gate gate_forced (.clk(clk), .enable(forced_valid && absorb_now), .test_enable(scan_en),
                          .gated_clk(forced_clk));

  always_ff @(posedge forced_clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_buffer_label <= 9'd0;
      forced_buffer_parity <= 1'b0;
    end else begin
      forced_buffer_label <= forced_label;
      forced_buffer_parity <= forced_parity;
    end
  end

  // closure scan
  logic        scan_clk;
  logic [2:0]  scan_delay;
  logic [1:0]  scan_state;
  logic [3:0]  scan_group;
  logic [31:0] scan_bits;
  logic [31:0] closing_bits;
  logic [4:0]  scan_low;

  localparam logic [1:0] SCAN_IDLE = 2'd0;
  localparam logic [1:0] SCAN_LOAD = 2'd1;
  localparam logic [1:0] SCAN_PICK = 2'd2;
  localparam logic [1:0] SCAN_MARK = 2'd3;

  assign scan_busy = scan_delay != 3'd0 || scan_state != SCAN_IDLE;

  always_comb begin
    scan_low = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (scan_bits[i]) begin
        scan_low = 5'(i);
      end
    end
  end

  assign close_valid = (scan_state == SCAN_PICK && scan_bits != 32'd0) || scan_state == SCAN_MARK;
  assign close_marker = scan_state == SCAN_MARK;
  assign close_label = {scan_group, scan_low};
  assign close_az = marker_az;

  clock_gate gate_scan (.clk(clk), .enable(scan_busy || boundary), .test_enable(scan_en), .gated_clk(scan_clk));

  // the scan starts seven cycles after the boundary, once the forced flags of
  // the last cells of the sweep have come back
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_delay <= 3'd0;
      scan_state <= SCAN_IDLE;
      scan_group <= 4'd0;
      scan_bits <= 32'd0;
    end else if (boundary) begin
      if (had_sweep) begin
        scan_delay <= 3'd7;
      end
    end else begin
      if (scan_delay != 3'd0) begin
        scan_delay <= scan_delay - 3'd1;
      end
      if (scan_delay == 3'd1) begin
        scan_state <= SCAN_LOAD;
        scan_group <= 4'd0;
      end
      case (scan_state)
        SCAN_LOAD: begin
          scan_bits <= closing_bits;
          scan_state <= SCAN_PICK;
        end
        SCAN_PICK: begin
          if (scan_bits == 32'd0) begin
            if (scan_group == 4'd15) begin
              scan_state <= SCAN_MARK;
            end else begin
              scan_group <= scan_group + 4'd1;
              scan_state <= SCAN_LOAD;
            end
          end else if (close_ready) begin
            scan_bits[scan_low] <= 1'b0;
          end
        end
        SCAN_MARK: begin
          if (close_ready) begin
            scan_state <= SCAN_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic        label_request;

  label_state labels (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .boundary(boundary),
    .boundary_request(sweep_hold),
    .touch(dec_valid && dec_touch),
    .touch_label(dec_touch_label),
    .update(absorb_now || forced_apply),
    .update_forced(!absorb_now),
    .update_late(update_parity != parity),
    .update_label(update_label),
    .query_label(st5_root),
    .query_live(live),
    .closing_group(scan_group),
    .closing_bits(closing_bits),
    .free_any(free_any),
    .free_label(free_label),
    .clock_request(label_request)
  );

  // line buffer assembly, one macro write per four cells
  logic        line_clk;
  logic [63:0] asm_word;
  logic [8:0]  asm_index;
  logic        asm_valid;
  logic [15:0] commit_entry;
  logic [8:0]  commit_index;
  logic [1:0]  commit_slot;
  logic        flush_old;
  logic [63:0] merged_word;
  logic [11:0] commit_length;

  assign commit_entry = dec_labeled ? {7'b1000000, dec_target} : 16'd0;
  assign commit_index = dec_range[10:2];
  assign commit_slot = dec_range[1:0];
  assign flush_old = asm_valid && asm_index != commit_index;
  assign commit_length = {1'b0, dec_range} + 12'd1;

  // write each slot at a constant offset. The netlist reader turns a select at
  // 16*commit_slot into one at a negative offset, which the simulator reads as
  // offset 0, so every entry outside slot 0 would be lost in that netlist.
  always_comb begin
    merged_word = (asm_valid && !flush_old) ? asm_word : 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (commit_slot == 2'(slot)) begin
        merged_word[16*slot +: 16] = commit_entry;
      end
    end
  end

  always_comb begin
    lb_write = 1'b0;
    lb_write_addr = asm_index;
    lb_write_data = asm_word;
    if (boundary) begin
      lb_write = asm_valid;
    end else if (dec_valid) begin
      if (flush_old) begin
        lb_write = 1'b1;
      end else if (commit_slot == 2'd3) begin
        lb_write = 1'b1;
        lb_write_addr = commit_index;
        lb_write_data = merged_word;
      end
    end
  end

  clock_gate gate_line (.clk(clk), .enable(dec_valid || boundary), .test_enable(scan_en), .gated_clk(line_clk));

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_word <= 64'd0;
      asm_index <= 9'd0;
      asm_valid <= 1'b0;
      head_word <= 64'd0;
      length0 <= 12'd0;
      length1 <= 12'd0;
      write_select <= 1'b0;
    end else if (boundary) begin
      asm_valid <= 1'b0;
      head_word <= 64'd0;
      write_select <= !write_select;
      if (write_select) begin
        length0 <= 12'd0;
      end else begin
        length1 <= 12'd0;
      end
    end else begin
      if (flush_old) begin
        asm_word <= merged_word;
        asm_index <= commit_index;
        asm_valid <= 1'b1;
      end else if (commit_slot == 2'd3) begin
        asm_valid <= 1'b0;
      end else begin
        asm_word <= merged_word;
        asm_index <= commit_index;
        asm_valid <= 1'b1;
      end
      // constant offsets, as for merged_word
      for (int slot = 0; slot < 4; slot++) begin
        if (commit_index == 9'd0 && commit_slot == 2'(slot)) begin
          head_word[16*slot +: 16] <= commit_entry;
        end
      end
      if (!write_select && commit_length > length0) begin
        length0 <= commit_length;
      end
      if (write_select && commit_length > length1) begin
        length1 <= commit_length;
      end
    end
  end

  // parent write buffer; a write waits for a cycle without a parent read
  logic        mt_clk;
  logic [8:0]  mt_write_addr;
  logic        mt_write_linked;
  logic [8:0]  mt_write_parent;

  assign mt_write_issue = mt_pending && !init_walk && !mt_read;

  clock_gate gate_mt (.clk(clk), .enable((dec_valid && dec_mt_write) || (boundary && run_new)),
                      .test_enable(scan_en), .gated_clk(mt_clk));

  always_ff @(posedge mt_clk or negedge rst_n) begin
    if (!rst_n) begin
      mt_write_addr <= 9'd0;
      mt_write_linked <= 1'b0;
      mt_write_parent <= 9'd0;
    end else if (boundary) begin
      mt_write_addr <= run_new_label;
      mt_write_linked <= 1'b0;
    end else begin
      mt_write_addr <= dec_mt_addr;
      mt_write_linked <= dec_mt_linked;
      mt_write_parent <= dec_mt_parent;
    end
  end

  // host reads, served in a cycle the pipeline leaves free
  logic        host_clk;
  logic [1:0]  host_pending_target;

  assign lb0_busy = init_walk || (prefetch && write_select) || (lb_write && !write_select);
  assign lb1_busy = init_walk || (prefetch && !write_select) || (lb_write && write_select);
  assign mt_busy = init_walk || mt_read || mt_write_issue;
  assign host_target = host_pending_target;

  always_comb begin
    case (host_pending_target)
      2'd0: host_issue = host_pending && !lb0_busy;
      2'd1: host_issue = host_pending && !lb1_busy;
      default: host_issue = host_pending && !mt_busy;
    endcase
  end

  clock_gate gate_host (.clk(clk), .enable(host_request), .test_enable(scan_en), .gated_clk(host_clk));

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_target <= 2'd0;
      host_address <= 9'd0;
    end else begin
      host_pending_target <= 2'(host_rd_macro - 4'd1);
      host_address <= host_rd_addr;
    end
  end

  assign host_rd_done = host_issue_2;

  always_comb begin
    host_rd_data = 64'd0;
    if (host_issue_2) begin
      case (host_target_2)
        2'd0: host_rd_data = lb0_rdata;
        2'd1: host_rd_data = lb1_rdata;
        default: host_rd_data = {48'd0, mt_rdata};
      endcase
    end
  end

  // macros
  logic        lb0_men;
  logic        lb0_wen;
  logic [8:0]  lb0_addr;
  logic [63:0] lb0_wdata;
  logic        lb1_men;
  logic        lb1_wen;
  logic [8:0]  lb1_addr;
  logic [63:0] lb1_wdata;
  logic        mt_men;
  logic        mt_wen;
  logic [8:0]  mt_addr;
  logic [15:0] mt_wdata;
  logic        host_lb0;
  logic        host_lb1;
  logic        host_mt;
  logic        lb0_active;
  logic        lb1_active;
  logic        mt_active;

  assign host_lb0 = host_issue && host_pending_target == 2'd0;
  assign host_lb1 = host_issue && host_pending_target == 2'd1;
  assign host_mt = host_issue && host_pending_target == 2'd2;

  always_comb begin
    lb0_men = 1'b0;
    lb0_wen = 1'b0;
    lb0_addr = host_address;
    lb0_wdata = 64'd0;
    lb1_men = 1'b0;
    lb1_wen = 1'b0;
    lb1_addr = host_address;
    lb1_wdata = 64'd0;
    if (init_walk) begin
      lb0_men = 1'b1;
      lb0_wen = 1'b1;
      lb0_addr = init_addr;
      lb1_men = 1'b1;
      lb1_wen = 1'b1;
      lb1_addr = init_addr;
    end else begin
      if (lb_write && !write_select) begin
        lb0_men = 1'b1;
        lb0_wen = 1'b1;
        lb0_addr = lb_write_addr;
        lb0_wdata = lb_write_data;
      end else if (prefetch && write_select) begin
        lb0_men = 1'b1;
        lb0_addr = next_index;
      end else if (host_lb0) begin
        lb0_men = 1'b1;
      end
      if (lb_write && write_select) begin
        lb1_men = 1'b1;
        lb1_wen = 1'b1;
        lb1_addr = lb_write_addr;
        lb1_wdata = lb_write_data;
      end else if (prefetch && !write_select) begin
        lb1_men = 1'b1;
        lb1_addr = next_index;
      end else if (host_lb1) begin
        lb1_men = 1'b1;
      end
    end
  end

  always_comb begin
    mt_men = 1'b0;
    mt_wen = 1'b0;
    mt_addr = host_address;
    mt_wdata = 16'd0;
    if (init_walk) begin
      mt_men = 1'b1;
      mt_wen = 1'b1;
      mt_addr = init_addr;
    end else if (mt_read) begin
      mt_men = 1'b1;
      mt_addr = entry_label;
    end else if (mt_write_issue) begin
      mt_men = 1'b1;
      mt_wen = 1'b1;
      mt_addr = mt_write_addr;
      mt_wdata = mt_write_linked ? {7'b1000000, mt_write_parent} : 16'd0;
    end else if (host_mt) begin
      mt_men = 1'b1;
    end
  end

  sram_512x64 u_lb0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(lb0_men),
    .wen(lb0_wen),
    .addr(lb0_addr),
    .wdata(lb0_wdata),
    .wmask({64{1'b1}}),
    .rdata(lb0_rdata),
    .bist_cmd(bist_cmd_lb0),
    .bist_fail(bist_fail_lb0),
    .active(lb0_active)
  );

  sram_512x64 u_lb1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(lb1_men),
    .wen(lb1_wen),
    .addr(lb1_addr),
    .wdata(lb1_wdata),
    .wmask({64{1'b1}}),
    .rdata(lb1_rdata),
    .bist_cmd(bist_cmd_lb1),
    .bist_fail(bist_fail_lb1),
    .active(lb1_active)
  );

  sram_512x16 u_mt (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(mt_men),
    .wen(mt_wen),
    .addr(mt_addr),
    .wdata(mt_wdata),
    .wmask({16{1'b1}}),
    .rdata(mt_rdata),
    .bist_cmd(bist_cmd_mt),
    .bist_fail(bist_fail_mt),
    .active(mt_active)
  );

  // branch clock request. busy holds every other enable of the pipeline and the host port,
  // and init_walk the macro selects of the walk.
  assign clock_request = busy | init_walk | label_request | file_request | lb0_active | lb1_active | mt_active;

endmodule
