`timescale 1ns / 1ps

module video_source (
  input  logic        vid_clk,
  output logic        vid_valid,
  output logic        vid_sweep,
  output logic [11:0] vid_d
);

  localparam int MAX_LINES = 1 << 22;
  localparam logic [15:0] EMPTY = 16'hffff;

  logic [15:0] lines [0:MAX_LINES-1];
  int    count          = 0;
  int    index          = 0;
  bit    playing        = 0;
  bit    stop_at_sweep  = 0;
  real   drive_delay_ns = 5.0;
  int    stride         = 1;
  int    idle_left      = 0;
  real   period_ns      = 34.72;
  int    errors         = 0;
  string first_error    = "";

  // words driven from the test, ahead of the case
  logic [15:0] queue [0:15];
  int    queue_count    = 0;
  real   queue_edge_ns  = -1.0;

  logic [15:0] last_word  = 16'h0;
  logic [15:0] next_word  = 16'h0;
  int    words_driven     = 0;
  int    cells_since_sweep = 0;
  real   last_drive_ns    = 0.0;
  event  driven;

  initial begin
    vid_valid = 1'b0;
    vid_sweep = 1'b0;
    vid_d     = 12'h0;
  end

  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %0.3f ns video: %s", $realtime, message);
  endtask

  task automatic load(input string path, input int lines_expected, output bit ok);
    int fd;
    ok = 0;
    playing = 0;
    count = 0;
    index = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error({"missing ", path});
      return;
    end
    $fclose(fd);
    if (lines_expected < 1 || lines_expected >= MAX_LINES) begin
      error($sformatf("%s: %0d lines is outside 1 to %0d", path, lines_expected, MAX_LINES - 1));
      return;
    end
    lines[lines_expected - 1] = EMPTY;
    lines[lines_expected] = EMPTY;
    $readmemh(path, lines);
    if (lines[lines_expected - 1] === EMPTY || lines[lines_expected] !== EMPTY) begin
      error($sformatf("%s does not hold exactly %0d lines", path, lines_expected));
      return;
    end
    for (int i = 0; i < lines_expected; i++)
      if (lines[i][15:14] != 2'b00) begin
        error($sformatf("%s line %0d: %h has bits 15:14 set", path, i, lines[i]));
        return;
      end
    count = lines_expected;
    ok = 1;
  endtask

  // lines written by a test, in place of a case file
  task automatic clear();
    playing = 0;
    count = 0;
    index = 0;
  endtask

  task automatic put(input logic [15:0] word);
    if (count >= MAX_LINES - 1) begin
      error($sformatf("more than %0d lines put", MAX_LINES - 1));
      return;
    end
    lines[count] = word;
    count++;
  endtask

  task automatic start();
    index = 0;
    stop_at_sweep = 0;
    playing = (count > 0);
  endtask

  task automatic abort();
    playing = 0;
  endtask

  task automatic wait_done();
    while (playing)
      @(posedge vid_clk);
  endtask

  // words for a given sampling edge: the first goes out in the cycle before it
  task automatic send_at(input logic [15:0] first, input logic [15:0] second, input real edge_ns);
    queue[0] = first;
    queue[1] = second;
    queue_count = 2;
    queue_edge_ns = edge_ns;
  endtask

  task automatic send(input logic [15:0] word);
    queue[queue_count] = word;
    queue_count++;
    queue_edge_ns = -1.0;
    while (queue_count > 0)
      @(posedge vid_clk);
  endtask

  function automatic bit mid_sweep();
    return playing && index > 0 && index < count
           && lines[index - 1][13:12] == 2'b01 && lines[index][13:12] == 2'b01;
  endfunction

  function automatic bit cell_pending();
    return playing && index < count && lines[index][13:12] == 2'b01;
  endfunction

  // driver
  always @(posedge vid_clk) begin
    logic [15:0] word;
    real edge_ns;
    edge_ns = $realtime;
    #(drive_delay_ns);
    word = 16'h0;
    if (queue_count > 0 && (queue_edge_ns < 0.0 || edge_ns + period_ns > queue_edge_ns - 1.0)) begin
      word = queue[0];
      for (int i = 1; i < queue_count; i++)
        queue[i - 1] = queue[i];
      queue_count--;
      queue_edge_ns = -1.0;
    end else if (playing && idle_left > 0)
      idle_left--;
    else if (playing) begin
      idle_left = stride - 1;
      if (index >= count || (stop_at_sweep && lines[index][13]))
        playing = 0;
      else begin
        word = lines[index];
        index++;
        if (index >= count)
          playing = 0;
      end
    end
    vid_sweep = word[13];
    vid_valid = word[12];
    vid_d = word[11:0];
    last_word = word;
    last_drive_ns = $realtime;
    if (word[13])
      cells_since_sweep = 0;
    else if (word[12])
      cells_since_sweep++;
    if (word[13] || word[12]) begin
      words_driven++;
      -> driven;
    end
  end

endmodule
