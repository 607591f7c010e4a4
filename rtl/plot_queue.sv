module plot_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pq_wr_valid,
  input  logic [31:0] pq_wr_word,
  output logic        pq_wr_ready,

  output logic [9:0]  pq_count,
  input  logic        pq_rd_req,
  input  logic [8:0]  pq_rd_offset,
  output logic        pq_rd_valid,
  output logic [31:0] pq_rd_word,
  input  logic        pq_release,
  input  logic [9:0]  pq_release_words,

  input  logic        host_rd_req,
  input  logic [3:0]  host_rd_macro,
  input  logic [8:0]  host_rd_addr,
  output logic        host_rd_done,
  output logic [63:0] host_rd_data,

  input  logic [15:0] bist_cmd_pf,
  output logic        bist_fail_pf,

  output logic        clock_request
);

  localparam logic [3:0] MACRO_NUMBER = 4'd8;

  logic [8:0]  head;
  logic [8:0]  tail;
  logic [9:0]  count;

  logic [1:0]  buffer_count;
  logic [31:0] buffer_first;
  logic [31:0] buffer_second;

  logic        host_pending;
  logic [8:0]  host_addr;

  logic        read_issued;
  logic        read_landing;
  logic        host_issued;
  logic        host_landing;

  // port priority is association read, host read, queued write
  logic host_request;
  logic host_serve;
  logic drain;
  logic men;
  logic wen;
  logic [8:0] addr;
  logic [31:0] rdata;
  logic pf_active;

  assign host_request = host_rd_req && host_rd_macro == MACRO_NUMBER;
  assign host_serve = host_pending && !pq_rd_req;
  assign drain = buffer_count != 2'd0 && !pq_rd_req && !host_pending;

  assign men = pq_rd_req || host_pending || buffer_count != 2'd0;
  assign wen = drain;

  always_comb begin
    if (pq_rd_req) begin
      addr = head + pq_rd_offset;
    end else if (host_pending) begin
      addr = host_addr;
    end else begin
      addr = tail;
    end
  end

  sram_512x32 u_pf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(men),
    .wen(wen),
    .addr(addr),
    .wdata(buffer_first),
    .wmask(32'hffff_ffff),
    .rdata(rdata),
    .bist_cmd(bist_cmd_pf),
    .bist_fail(bist_fail_pf),
    .active(pf_active)
  );

  // clock gates
  logic pointer_enable;
  logic buffer_enable;
  logic host_enable;
  logic tag_enable;
  logic pointer_clk;
  logic buffer_clk;
  logic host_clk;
  logic tag_clk;

  assign pointer_enable = drain || pq_release;
  assign buffer_enable = pq_wr_valid || drain;
  assign host_enable = host_request || host_serve;
  assign tag_enable = pq_rd_req || host_serve || read_issued || read_landing || host_issued || host_landing;
  assign clock_request = buffer_count != 2'd0 || pq_release || pq_wr_valid || host_request || host_pending || pq_rd_req
                         || read_issued || read_landing || host_issued || host_landing || pf_active;

  clock_gate u_pointer_gate (.clk(clk), .enable(pointer_enable), .test_enable(scan_en), .gated_clk(pointer_clk));
  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable), .test_enable(scan_en), .gated_clk(buffer_clk));
  clock_gate u_host_gate (.clk(clk), .enable(host_enable), .test_enable(scan_en), .gated_clk(host_clk));
  clock_gate u_tag_gate (.clk(clk), .enable(tag_enable), .test_enable(scan_en), .gated_clk(tag_clk));

  // head, tail and count
  logic [9:0] release_words;

  assign release_words = pq_release ? pq_release_words : 10'd0;

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 9'd0;
      tail <= 9'd0;
      count <= 10'd0;
    end else begin
      head <= head + release_words[8:0];
      if (drain) begin
        tail <= tail + 9'd1;
      end
      count <= count + {9'd0, drain} - release_words;
    end
  end

  assign pq_count = count;
  assign pq_wr_ready = buffer_count == 2'd0 && count <= 10'd510;

  // write buffer
  logic [1:0] buffer_left;

  assign buffer_left = buffer_count - {1'b0, drain};

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_first <= 32'd0;
      buffer_second <= 32'd0;
    end else begin
      buffer_count <= buffer_left + {1'b0, pq_wr_valid};
      if (drain && buffer_count == 2'd2) begin
        buffer_first <= buffer_second;
      end else if (pq_wr_valid && buffer_left == 2'd0) begin
        buffer_first <= pq_wr_word;
      end
      if (pq_wr_valid && buffer_left == 2'd1) begin
        buffer_second <= pq_wr_word;
      end
    end
  end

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

  // read data tags
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      host_issued <= 1'b0;
      host_landing <= 1'b0;
    end else begin
      read_issued <= pq_rd_req;
      read_landing <= read_issued;
      host_issued <= host_serve;
      host_landing <= host_issued;
    end
  end

  assign pq_rd_valid = read_landing;
  assign pq_rd_word = rdata;
  assign host_rd_done = host_landing;
  assign host_rd_data = host_landing ? {32'd0, rdata} : 64'd0;

endmodule
