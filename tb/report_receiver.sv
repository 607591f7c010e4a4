`timescale 1ns / 1ps

module report_receiver (
  input logic        rpt_clk,
  input logic        rpt_valid,
  input logic [11:0] rpt_d,
  input logic        rst_n
);

  localparam int MAX_WORDS = 1 << 18;
  localparam logic [35:0] EMPTY = 36'hf_0000_0000;

  typedef enum int {NONE, DATA, LAST, IDLE_AFTER, IDLE_BEFORE} edge_kind_t;

  real   period_ns   = 8.68;
  real   tolerance_ns = 0.05;
  real   setup_ns    = 8.0;
  real   hold_ns     = 1.0;
  bit    enabled     = 0;
  bit    allow_short = 0;
  bit    expect_none = 1;
  bit    ignore      = 0;
  bit    capture     = 0;
  int    errors      = 0;
  string first_error = "";

  logic [35:0] expected [0:MAX_WORDS-1];
  int    expected_records = 0;
  int    received    = 0;
  int    discarded   = 0;
  int    total       = 0;
  int    last_discard_length = 0;
  int    transfer    = 0;
  int    transfers_seen = 0;
  logic [11:0] parts [0:8];
  logic [31:0] last_words [0:2];
  logic [95:0] captured [$];
  event  record_start;
  event  record_done;

  edge_kind_t last_kind = NONE;
  real   last_rise_ns   = -1.0e9;
  real   last_fall_ns   = -1.0e9;
  real   last_change_ns = -1.0e9;
  real   reset_fall_ns  = -1.0e9;
  int    edges          = 0;

  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %0.3f ns report: %s", $realtime, message);
  endtask

  task automatic load(input string path, input int words, output bit ok);
    int fd;
    ok = 0;
    expected_records = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error({"missing ", path});
      return;
    end
    $fclose(fd);
    if (words < 0 || words % 3 != 0 || words >= MAX_WORDS) begin
      error($sformatf("%s: %0d words is not a whole number of records below %0d", path, words, MAX_WORDS));
      return;
    end
    if (words > 0)
      expected[words - 1] = EMPTY;
    expected[words] = EMPTY;
    $readmemh(path, expected);
    if ((words > 0 && expected[words - 1] === EMPTY) || expected[words] !== EMPTY) begin
      error($sformatf("%s does not hold exactly %0d words", path, words));
      return;
    end
    expected_records = words / 3;
    ok = 1;
  endtask

  // expected records of the loaded case, compared from the first
  task automatic expect_case();
    received = 0;
    expect_none = 0;
  endtask

  task automatic expect_nothing();
    expect_none = 1;
  endtask

  function automatic bit in_record();
    return transfer > 0;
  endfunction

  function automatic string describe(input logic [31:0] w0, input logic [31:0] w1, input logic [31:0] w2);
    return $sformatf("%08h %08h %08h (type %0d slot %0d seq %0d x %0d y %0d vx %0d vy %0d round %0d)",
                     w0, w1, w2, w0[31:28], w0[27:20], w0[11:0],
                     $signed(w1[31:16]), $signed(w1[15:0]), $signed(w2[31:20]), $signed(w2[19:8]), w2[7:0]);
  endfunction

  task automatic complete_record();
    logic [31:0] w [0:2];
    for (int i = 0; i < 3; i++) begin
      w[i] = {parts[3 * i][7:0], parts[3 * i + 1], parts[3 * i + 2]};
      last_words[i] = w[i];
    end
    total++;
    if (ignore)
      ;
    else if (capture)
      captured.push_back({w[0], w[1], w[2]});
    else if (expect_none)
      error({"unexpected record ", describe(w[0], w[1], w[2])});
    else if (received >= expected_records) begin
      error($sformatf("record %0d beyond the %0d expected: %s", received, expected_records,
                      describe(w[0], w[1], w[2])));
      received++;
    end else begin
      if (w[0] !== expected[3 * received][31:0] || w[1] !== expected[3 * received + 1][31:0]
          || w[2] !== expected[3 * received + 2][31:0]) begin
        error($sformatf("record %0d differs", received));
        $display("  expected %s", describe(expected[3 * received][31:0], expected[3 * received + 1][31:0],
                                         expected[3 * received + 2][31:0]));
        $display("  received %s", describe(w[0], w[1], w[2]));
      end
      received++;
    end
    -> record_done;
  endtask

  task automatic cut_record(input string why);
    if (allow_short) begin
      discarded++;
      last_discard_length = transfer;
      $display("%0.3f ns report: record of %0d transfers discarded (%s)", $realtime, transfer, why);
    end else
      error($sformatf("record ended after %0d transfers (%s)", transfer, why));
    transfer = 0;
  endtask

  // transfers on the rising edge
  always @(posedge rpt_clk) begin
    real now;
    bit  contiguous;
    int  word;
    int  part;
    now = $realtime;
    if (enabled) begin
      edges++;
      contiguous = (last_kind != NONE) && (now - last_rise_ns < 2.0 * period_ns + tolerance_ns);
      if (now - last_rise_ns < 2.0 * period_ns - tolerance_ns)
        error($sformatf("rpt_clk period of %0.3f ns", now - last_rise_ns));
      if (!rst_n && now - reset_fall_ns > 2.0 * period_ns + tolerance_ns)
        error("rpt_clk runs while rst_n is low");
      if (last_change_ns > last_rise_ns && now - last_change_ns < setup_ns - 0.001)
        error($sformatf("rpt_d or rpt_valid changed %0.3f ns before the rpt_clk edge", now - last_change_ns));
      if (!contiguous && transfer > 0)
        cut_record("rpt_clk stopped");

      if (rpt_valid) begin
        if (transfer == 0) begin
          if (!contiguous)
            error("record without an rpt_clk period before it");
          -> record_start;
        end
        word = transfer / 3;
        part = transfer % 3;
        if (part == 0 && rpt_d[11:8] !== {word == 0, word[1:0], 1'b0}) begin
          if (word == 0)
            error($sformatf("transfer %0d: %03h has no first-transfer flag or a wrong word index", transfer, rpt_d));
          else
            error($sformatf("transfer %0d: %03h has a wrong word index", transfer, rpt_d));
        end
        parts[transfer] = rpt_d;
        transfer++;
        transfers_seen++;
        if (transfer == 9) begin
          complete_record();
          transfer = 0;
          last_kind = LAST;
        end else
          last_kind = DATA;
      end else begin
        if (transfer > 0)
          cut_record("rpt_valid low");
        if (contiguous && last_kind == LAST)
          last_kind = IDLE_AFTER;
        else if (contiguous && last_kind == IDLE_AFTER)
          last_kind = IDLE_BEFORE;
        else if (!contiguous)
          last_kind = IDLE_BEFORE;
        else begin
          if (!allow_short)
            error("rpt_clk runs with no transfer");
          last_kind = IDLE_BEFORE;
        end
      end
    end
    last_rise_ns = now;
  end

  // a stopped rpt_clk ends a record and the running periods around it
  initial begin
    forever begin
      #(2.0 * period_ns);
      if (enabled && last_kind != NONE && $realtime - last_rise_ns > 2.0 * period_ns + tolerance_ns) begin
        if (transfer > 0)
          cut_record("rpt_clk stopped");
        else if (last_kind == LAST && !allow_short)
          error("rpt_clk stopped without a period after the record");
        else if (last_kind == IDLE_BEFORE && !allow_short)
          error("rpt_clk ran one period without a record");
        last_kind = NONE;
      end
    end
  end

  // rpt_clk phases
  always @(negedge rpt_clk) begin
    if (enabled && ($realtime - last_rise_ns > period_ns + tolerance_ns
                    || $realtime - last_rise_ns < period_ns - tolerance_ns))
      error($sformatf("rpt_clk high for %0.3f ns", $realtime - last_rise_ns));
    last_fall_ns = $realtime;
  end

  always @(posedge rpt_clk) begin
    if (enabled && $realtime - last_fall_ns < period_ns - tolerance_ns)
      error($sformatf("rpt_clk low for %0.3f ns", $realtime - last_fall_ns));
  end

  // launch window against the receiver's setup and hold
  always @(rpt_d or rpt_valid) begin
    if (enabled && $realtime - last_rise_ns < hold_ns - 0.001)
      error($sformatf("rpt_d or rpt_valid changed %0.3f ns after the rpt_clk edge", $realtime - last_rise_ns));
    last_change_ns = $realtime;
  end

  always @(negedge rst_n)
    reset_fall_ns = $realtime;

  // state at the end of a run
  task automatic final_check();
    if (transfer > 0)
      error($sformatf("run ended inside a record after %0d transfers", transfer));
    if (rpt_clk !== 1'b0)
      error("rpt_clk is not low at the end");
    if (last_kind == LAST || last_kind == IDLE_BEFORE)
      error("run ended while rpt_clk runs");
  endtask

endmodule
