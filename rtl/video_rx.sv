module video_rx (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        init_walk,

  input  logic        vid_clk,
  input  logic        vid_rst_n,
  input  logic        vid_valid,
  input  logic        vid_sweep,
  input  logic [11:0] vid_d,

  output logic        cell_valid,
  output logic        cell_sweep,
  output logic [11:0] cell_az,
  output logic [10:0] cell_range,
  output logic        cell_hit,
  output logic [7:0]  cell_amp,
  input  logic        cell_ready,

  output logic        ev_sweep,
  output logic        ev_cell_early,
  output logic        ev_cell_late,
  output logic        ev_video_overflow,
  output logic        ev_malformed,

  output logic        clock_request
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 27;

  // entry fields
  localparam int SWEEP_BIT     = 26;
  localparam int LOST_BIT      = 25;
  localparam int MALFORMED_BIT = 24;
  localparam int LATE_BIT      = 23;

  logic             capture_clk;
  logic             write_clk;
  logic             in_valid;
  logic             in_sweep;
  logic [11:0]      in_data;
  logic             in_word;
  logic [11:0]      range_count;
  logic             lost;
  logic [3:0]       wr_bin;
  logic [3:0]       wr_bin_next;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_sync;
  logic             full;
  logic             write;
  logic             malformed;
  logic [ENTRY-1:0] entry;
  logic [ENTRY-1:0] fifo [DEPTH];

  logic             pointer_clk;
  logic             output_clk;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_bin_next;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_sync;
  logic             empty;
  logic             drain;
  logic             take;
  logic             load;
  logic             seen_sweep;
  logic [ENTRY-1:0] head;
  logic             head_sweep;
  logic             head_early;
  logic             head_late;
  logic             events;
  logic             output_active;

  // pad capture, vid_clk
  clock_gate u_capture_gate (
    .clk         (vid_clk),
    .enable      (vid_valid | vid_sweep),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      in_valid <= 1'b0;
      in_sweep <= 1'b0;
    end else begin
      in_valid <= vid_valid;
      in_sweep <= vid_sweep;
    end
  end

  always_ff @(posedge capture_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= vid_d;
    end
  end

  // range count and fifo write
  assign in_word     = in_valid | in_sweep;
  assign wr_bin_next = wr_bin + 4'd1;
  assign full        = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign write       = in_word & ~full;
  assign malformed   = in_sweep ? in_valid : (in_data[11:9] != 3'd0);

  assign entry = {in_sweep, lost, malformed, range_count[11], range_count[10:0], in_data};

  clock_gate u_write_gate (
    .clk         (vid_clk),
    .enable      (in_word),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      range_count <= '0;
      lost        <= 1'b0;
      wr_bin      <= '0;
      wr_gray     <= '0;
    end else begin
      if (in_sweep) begin
        range_count <= '0;
      end else if (!range_count[11]) begin
        range_count <= range_count + 12'd1;
      end
      lost <= full;
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [ENTRY-1:0] word;

    clock_gate u_entry_gate (
      .clk         (vid_clk),
      .enable      (write & (wr_bin[2:0] == i[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge vid_rst_n) begin
      if (!vid_rst_n) begin
        word <= '0;
      end else begin
        word <= entry;
      end
    end

    assign fifo[i] = word;
  end

  // pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_2ff u_wr_sync (
      .clk   (free_clk),
      .rst_n (core_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    sync_2ff u_rd_sync (
      .clk   (vid_clk),
      .rst_n (vid_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // fifo read, clk
  // the read pointer survives a pipeline reset, so words arriving then are drained
  assign empty       = rd_gray == wr_gray_sync;
  assign drain       = ~rst_n | init_walk;
  assign take        = ~empty & (drain | ~cell_valid | cell_ready);
  assign rd_bin_next = rd_bin + 4'd1;
  assign head        = fifo[rd_bin[2:0]];
  assign head_sweep  = head[SWEEP_BIT];
  assign head_early  = ~head_sweep & ~seen_sweep;
  assign head_late   = ~head_sweep & seen_sweep & head[LATE_BIT];
  assign load        = take & ~drain & ~head_early & ~head_late;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // cell output and events
  assign events        = ev_sweep | ev_cell_early | ev_cell_late | ev_video_overflow | ev_malformed;
  assign output_active = ~empty | cell_valid | events | ~core_rst_n;

  // take needs a word in the fifo, so this covers the pointer gate as well. the gate also
  // passes clk while the core is in reset, as the other pipeline units' gates do.
  assign clock_request = output_active;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid        <= 1'b0;
      cell_sweep        <= 1'b0;
      cell_az           <= '0;
      cell_range        <= '0;
      cell_hit          <= 1'b0;
      cell_amp          <= '0;
      seen_sweep        <= 1'b0;
      ev_sweep          <= 1'b0;
      ev_cell_early     <= 1'b0;
      ev_cell_late      <= 1'b0;
      ev_video_overflow <= 1'b0;
      ev_malformed      <= 1'b0;
    end else begin
      if (load) begin
        cell_valid <= 1'b1;
        cell_sweep <= head_sweep;
        if (head_sweep) begin
          cell_az    <= head[11:0];
          seen_sweep <= 1'b1;
        end else begin
          cell_range <= head[22:12];
          cell_hit   <= head[8];
          cell_amp   <= head[7:0];
        end
      end else if (cell_ready) begin
        cell_valid <= 1'b0;
      end
      ev_sweep          <= cell_valid & cell_ready & cell_sweep;
      ev_cell_early     <= take & ~drain & head_early;
      ev_cell_late      <= take & ~drain & head_late;
      ev_video_overflow <= take & ~drain & head[LOST_BIT];
      ev_malformed      <= take & ~drain & head[MALFORMED_BIT];
    end
  end

endmodule
