module report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rep_valid,
  input  logic [95:0] rep_record,
  output logic        rep_ready,
  output logic        ev_report_dropped,

  output logic        rq_valid,
  output logic [31:0] rq_word,
  output logic        rq_first,
  input  logic        rq_pop,

  input  logic        host_rd_req,
  input  logic [3:0]  host_rd_macro,
  input  logic [8:0]  host_rd_addr,
  output logic        host_rd_done,
  output logic [63:0] host_rd_data,

  input  logic [15:0] bist_cmd_rf,
  output logic        bist_fail_rf,

  output logic        clock_request
);

  localparam logic [3:0] MACRO_NUMBER = 4'd9;

  logic [95:0] stage;
  logic [1:0]  stage_left;
  logic [9:0]  used;
  logic [9:0]  write_pointer;
  logic [9:0]  filled;
  logic        dropped;

  logic [9:0]  read_pointer;
  logic [1:0]  fetch_index;
  logic        fetch_issued;
  logic        fetch_landing;
  logic        first_issued;
  logic        first_landing;
  logic        host_issued;
  logic        host_landing;

  logic [1:0]  buffer_count;
  logic [31:0] head_word;
  logic        head_first;
  logic [31:0] next_word;
  logic        next_first;

  logic        host_pending;
  logic [8:0]  host_addr;

  // port priority is prefetch read, host read, record write
  logic [2:0]  occupied;
  logic        fetch;
  logic        host_request;
  logic        host_serve;
  logic        stage_write;
  logic        men;
  logic [8:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic        rf_active;

  assign occupied = {1'b0, buffer_count} + {2'b00, fetch_issued} + {2'b00, fetch_landing};
  assign fetch = read_pointer != filled && occupied < 3'd2;
  assign host_request = host_rd_req && host_rd_macro == MACRO_NUMBER;
  assign host_serve = host_pending && !fetch;
  assign stage_write = stage_left != 2'd0 && !fetch && !host_pending;

  assign men = fetch || host_pending || stage_left != 2'd0;

  always_comb begin
    if (fetch) begin
      addr = read_pointer[8:0];
    end else if (host_pending) begin
      addr = host_addr;
    end else begin
      addr = write_pointer[8:0];
    end
  end

  always_comb begin
    case (stage_left)
      2'd3: wdata = stage[95:64];
      2'd2: wdata = stage[63:32];
      default: wdata = stage[31:0];
    endcase
  end

  sram_512x32 u_rf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(men),
    .wen(stage_write),
    .addr(addr),
    .wdata(wdata),
    .wmask(32'hffff_ffff),
    .rdata(rdata),
    .bist_cmd(bist_cmd_rf),
    .bist_fail(bist_fail_rf),
    .active(rf_active)
  );

  // record admission
  logic accept;
  logic store;
  logic drop;
  logic pop;

  assign rep_ready = stage_left == 2'd0 || (stage_left == 2'd1 && stage_write);
  assign accept = rep_valid && rep_ready;
  assign store = accept && used <= 10'd509;
  assign drop = accept && !store;
  assign pop = rq_pop && buffer_count != 2'd0;

  // clock gates
  logic stage_enable;
  logic control_enable;
  logic fetch_enable;
  logic buffer_enable;
  logic host_enable;
  logic stage_clk;
  logic control_clk;
  logic fetch_clk;
  logic buffer_clk;
  logic host_clk;

  assign stage_enable = store;
  assign control_enable = accept || stage_write || pop || dropped;
  assign fetch_enable = fetch || host_serve || fetch_issued || fetch_landing || host_issued || host_landing;
  assign buffer_enable = pop || fetch_landing;
  assign host_enable = host_request || host_serve;

  // a store or an accept needs rep_valid, a pop rq_pop and a fetch an unread word
  assign clock_request = rep_valid || stage_left != 2'd0 || rq_pop || dropped || read_pointer != filled
                         || fetch_issued || fetch_landing || host_issued || host_landing || host_request || host_pending
                         || rf_active;

  clock_gate u_stage_gate (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(stage_clk));
  clock_gate u_control_gate (.clk(clk), .enable(control_enable), .test_enable(scan_en), .gated_clk(control_clk));
  clock_gate u_fetch_gate (.clk(clk), .enable(fetch_enable), .test_enable(scan_en), .gated_clk(fetch_clk));
  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable), .test_enable(scan_en), .gated_clk(buffer_clk));
  clock_gate u_host_gate (.clk(clk), .enable(host_enable), .test_enable(scan_en), .gated_clk(host_clk));

  // staged record
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 96'd0;
    end else begin
      stage <= rep_record;
    end
  end

  // occupancy and write pointers
  logic [9:0] used_added;

  assign used_added = store ? 10'd3 : 10'd0;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_left <= 2'd0;
      used <= 10'd0;
      write_pointer <= 10'd0;
      filled <= 10'd0;
      dropped <= 1'b0;
    end else begin
      if (store) begin
        stage_left <= 2'd3;
      end else if (stage_write) begin
        stage_left <= stage_left - 2'd1;
      end
      used <= used + used_added - {9'd0, pop};
      if (stage_write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (stage_write && stage_left == 2'd1) begin
        filled <= write_pointer + 10'd1;
      end
      dropped <= drop;
    end
  end

  assign ev_report_dropped = dropped;

  // prefetch reads and data tags
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      fetch_index <= 2'd0;
      fetch_issued <= 1'b0;
      fetch_landing <= 1'b0;
      first_issued <= 1'b0;
      first_landing <= 1'b0;
      host_issued <= 1'b0;
      host_landing <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 10'd1;
        if (fetch_index == 2'd2) begin
          fetch_index <= 2'd0;
        end else begin
          fetch_index <= fetch_index + 2'd1;
        end
      end
      fetch_issued <= fetch;
      fetch_landing <= fetch_issued;
      first_issued <= fetch_index == 2'd0;
      first_landing <= first_issued;
      host_issued <= host_serve;
      host_landing <= host_issued;
    end
  end

  // two-word head buffer
  logic [1:0] buffer_left;

  assign buffer_left = buffer_count - {1'b0, pop};

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      head_word <= 32'd0;
      head_first <= 1'b0;
      next_word <= 32'd0;
      next_first <= 1'b0;
    end else begin
      buffer_count <= buffer_left + {1'b0, fetch_landing};
      if (pop && buffer_count == 2'd2) begin
        head_word <= next_word;
        head_first <= next_first;
      end else if (fetch_landing && buffer_left == 2'd0) begin
        head_word <= rdata;
        head_first <= first_landing;
      end
      if (fetch_landing && buffer_left == 2'd1) begin
        next_word <= rdata;
        next_first <= first_landing;
      end
    end
  end

  assign rq_valid = buffer_count != 2'd0;
  assign rq_word = head_word;
  assign rq_first = head_first;

  // posted host read
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr <= 9'd0;
    end else begin
      if (host_request) begin
        host_pending <= 1'b1;
        host_addr <= host_rd_addr;
      end else begin
        host_pending <= 1'b0;
      end
    end
  end

  assign host_rd_done = host_landing;
  assign host_rd_data = host_landing ? {32'd0, rdata} : 64'd0;

endmodule
