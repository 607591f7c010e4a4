`timescale 1ns / 1ps

module grodno_tb;

  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CONTROL     = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] GATE        = 7'h03;
  localparam logic [6:0] IRQ_STATUS  = 7'h04;
  localparam logic [6:0] IRQ_ENABLE  = 7'h05;
  localparam logic [6:0] BIST_RESULT = 7'h06;
  localparam logic [6:0] REVISION    = 7'h07;
  localparam logic [6:0] MEM_ADDR    = 7'h08;
  localparam logic [6:0] MEM_DATA_LO = 7'h09;
  localparam logic [6:0] MEM_DATA_HI = 7'h0a;
  localparam logic [6:0] COUNTERS    = 7'h10;
  localparam logic [6:0] ASSOC_LAST  = 7'h1d;
  localparam logic [6:0] ASSOC_MAX   = 7'h1e;
  localparam logic [6:0] TRACKS_LIVE = 7'h1f;

  localparam logic [31:0] ID_VALUE   = 32'h4752_4f31;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;
  localparam logic [31:0] GATE_RESET = 32'h0000_1000;
  localparam logic [31:0] MEM_ADDR_MASK = 32'h0f00_01ff;
  localparam logic [35:0] EMPTY      = 36'hf_0000_0000;
  localparam int  ASSOC_BOUND = 1000;
  localparam int  CANDIDATES = 48;
  localparam int  MAX_ROUNDS = 4096;
  localparam logic [67:0] ROUND_EMPTY = 68'hf_0000_0000_0000_0000;
  localparam int  MAX_PROBES = 16;
  localparam logic [131:0] PROBE_EMPTY = {4'hf, 128'h0};
  localparam int  MAX_MOMENTS = 16;
  localparam logic [147:0] MOMENT_EMPTY = {4'hf, 144'h0};

  // video words of the bench's own
  localparam logic [15:0] SWEEP_WORD = 16'h2000;
  localparam logic [15:0] HIT_CELL   = 16'h11ff;

  string counter_names [0:15] = '{
    "SWEEPS", "CELLS_EARLY", "CELLS_LATE", "VIDEO_OVERFLOW", "MALFORMED", "LABELS_EXHAUSTED",
    "MERGES_REFUSED", "FORCED_CLOSES", "PLOTS", "INIT_REFUSED", "MOVES_BLOCKED", "TRACKS_LOST",
    "REPORTS_DROPPED", "ASSOC_LAST", "ASSOC_MAX", "TRACKS_LIVE"};

  // settings
  real   period_ns     = 8.68;
  real   reset_ns      = 140.0;   // rst_n low, at least 16 clk and 4 vid_clk periods
  real   ppm           = 0.0;
  real   vid_phase_ns  = 3.1;
  real   vid_period_ns = 34.72;
  real   poll_interval_ns = 20000.0;
  real   quiet_ns      = 20000.0;
  string test          = "";
  string cases_dir     = "tests/cases";
  int    seed          = 1;
  int    iterations    = 6;
  int    max_errors    = 25;
  bit    trace         = 0;

  // pins
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        vid_clk   = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire         vid_valid;
  wire         vid_sweep;
  wire  [11:0] vid_d;
  wire         rpt_clk;
  wire         rpt_valid;
  wire  [11:0] rpt_d;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  grodno dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vid_clk   (vid_clk),
    .vid_valid (vid_valid),
    .vid_sweep (vid_sweep),
    .vid_d     (vid_d),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_d     (rpt_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // in test mode the chip samples the video pins on clk
  wire video_clock = test_mode ? clk : vid_clk;

  video_source video (
    .vid_clk   (video_clock),
    .vid_valid (vid_valid),
    .vid_sweep (vid_sweep),
    .vid_d     (vid_d)
  );

  report_receiver receiver (
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_d     (rpt_d),
    .rst_n     (rst_n)
  );

  spi_master spi (
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // run state
  int    errors       = 0;
  string first_error  = "";
  bit    finishing    = 0;
  bit    checks_on    = 0;
  bit    irq_allowed  = 0;
  real   deadline_ns  = 5.0e6;
  real   vid_next_rise_ns = 0.0;
  int unsigned random_state = 32'h1234_5678;

  logic [35:0] meta [0:17];
  logic [67:0] rounds [0:MAX_ROUNDS + 1];
  int    round_count  = 0;
  logic [131:0] probes [0:MAX_PROBES + 1];
  int    probe_count  = 0;
  bit    probing      = 0;
  bit    probe_active = 0;
  int    probe_reads  = 0;
  int    probe_windows = 0;
  logic [147:0] moments [0:MAX_MOMENTS + 1];
  int    moment_count = 0;
  string case_name     = "";
  logic [31:0] baseline [0:12];
  logic [31:0] counter_values [0:15];
  logic [31:0] scratch = 32'h0;

  int    slot_first [0:255];
  int    slot_last [0:255];
  int    next_same_slot [0:(1 << 17) - 1];
  logic [31:0] fork_value = 32'h0;
  bit    fork_done    = 1;
  bit    noise_on     = 0;
  bit    fresh        = 0;

  bit    poll_on      = 0;
  bit    poll_active  = 0;
  bit    poll_tt      = 0;
  int    polls        = 0;
  int    tt_checks    = 0;

  string broken       = "";
  bit    clk_stop     = 0;
  int    clk_total    = 0;
  int    reset_edge   = 0;
  real   clk_rise_ns  = -1.0;
  real   clk_fall_ns  = -1.0;
  int    mark_edge    = -1;
  real   mark_ns      = -1.0;
  event  clk_counted;
  int    phase_watch  = 0;
  int    phase_rises  = 0;
  int    rpt_rises    = 0;
  real   rpt_fall_ns  = -1.0;
  real   cell_ns [$];
  bit    cell_log     = 0;
  bit    noise_sweep  = 0;
  bit    rpt_quiet    = 0;
  // A forked process reads module variables only. One that reads a local of its parent makes the
  // sign-off's simulator keep the bench as a class of its own, whose build takes many minutes.
  logic [31:0] fork_data = 32'h0;
  logic [31:0] registers [0:31];

  bit    assoc_watch  = 0;
  bit    watching     = 0;
  bit    watch_active = 0;
  int    assoc_checks = 0;
  int    assoc_rounds = 0;
  int    assoc_checks_run = 0;
  int    assoc_rounds_run = 0;

  // errors and the end of a run
  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %0.3f ns %s: %s", $realtime, test, message);
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  function automatic int error_count();
    return errors + spi.errors + video.errors + receiver.errors;
  endfunction

  function automatic string first_message();
    if (errors > 0)
      return first_error;
    if (receiver.errors > 0)
      return {"report: ", receiver.first_error};
    if (spi.errors > 0)
      return {"spi: ", spi.first_error};
    if (video.errors > 0)
      return {"video: ", video.first_error};
    return "";
  endfunction

  task automatic finish_run();
    int count;
    if (finishing)
      return;
    finishing = 1;
    count = error_count();
    if (count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, count, first_message());
      $error("%s failed", test);
    end
    $finish;
  endtask

  task automatic extend_watchdog(input real ns);
    if ($realtime + ns > deadline_ns)
      deadline_ns = $realtime + ns;
  endtask

  // random numbers of the bench's own, so that +seed alone sets a run
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000000) / 1000000.0;
  endfunction

  function automatic logic [31:0] saturate(input logic [31:0] a, input logic [31:0] b);
    longint sum;
    sum = longint'(a) + longint'(b);
    return (sum > 65535) ? 32'd65535 : sum[31:0];
  endfunction

  // clocks
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      while (!clk && clk_stop)
        #1;
      clk = ~clk;
    end
  endtask

  // edges are placed on an absolute grid, so that the ppm offset does not drift with rounding
  task automatic run_vid_clk();
    real rise;
    rise = vid_phase_ns;
    forever begin
      vid_next_rise_ns = rise;
      #(rise - $realtime);
      vid_clk = 1'b1;
      #(rise + vid_period_ns / 2.0 - $realtime);
      vid_clk = 1'b0;
      rise += vid_period_ns;
    end
  endtask

  function automatic real vid_edge_after(input real t);
    real edge_ns;
    edge_ns = vid_next_rise_ns;
    while (edge_ns <= t + 0.001)
      edge_ns += vid_period_ns;
    return edge_ns;
  endfunction

  task automatic run_watchdog();
    forever begin
      #2000;
      if ($realtime > deadline_ns)
        fatal($sformatf("watchdog expired at %0.0f ns", $realtime));
      if (error_count() >= max_errors)
        fatal($sformatf("stopped after %0d errors", max_errors));
    end
  endtask

  // pins that must stay quiet
  always @(posedge irq)
    if (checks_on && !irq_allowed)
      error("irq rose while no interrupt is enabled");

  always @(spi_miso)
    if (checks_on && !test_mode && spi_cs_n === 1'b1 && spi_miso !== 1'b0)
      error("spi_miso is not 0 while spi_cs_n is high");

  // register access
  task automatic expect_reg(input logic [6:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    spi.read(address, value);
    if (value !== want)
      error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, want));
  endtask

  task automatic expect_bits(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                             input string what);
    logic [31:0] value;
    spi.read(address, value);
    if ((value & mask) !== (want & mask))
      error($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value,
                      want, mask));
  endtask

  task automatic wait_ready(input real timeout_ns, input string what);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    extend_watchdog(timeout_ns + 1.0e5);
    status = 32'h0;
    while (!status[0] && $realtime < limit)
      spi.read(STATUS, status);
    if (!status[0])
      error({what, ": STATUS.ready did not rise"});
  endtask

  task automatic expect_irq(input logic level, input string what);
    #(4.0 * period_ns);
    if (irq !== level)
      error($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // counters
  task automatic clear_baseline();
    for (int i = 0; i <= 12; i++)
      baseline[i] = 32'h0;
  endtask

  // counters that survive a reset other than rst_n must not have fallen
  task automatic read_baseline(input string what);
    logic [31:0] value;
    for (int i = 0; i <= 12; i++) begin
      spi.read(COUNTERS + 7'(i), value);
      if (value < baseline[i])
        error($sformatf("%s: %s fell from %0d to %0d", what, counter_names[i], baseline[i], value));
      baseline[i] = value;
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [31:0] want;
    for (int i = 0; i < 16; i++) begin
      spi.read(COUNTERS + 7'(i), value);
      counter_values[i] = value;
      if (meta[2 + i][31:0] != 32'hffff_ffff) begin
        want = (i <= 12) ? saturate(baseline[i], meta[2 + i][31:0]) : meta[2 + i][31:0];
        if (value !== want)
          error($sformatf("%s: %s is %0d, expected %0d", what, counter_names[i], value, want));
      end
    end
    for (int i = 0; i <= 12; i++)
      baseline[i] = counter_values[i];
  endtask

  // test vectors
  task automatic load_case(input string name);
    string path;
    int fd;
    bit ok;
    path = {cases_dir, "/", name, "/"};
    fd = $fopen({path, "meta.hex"}, "r");
    if (fd == 0)
      fatal({"missing ", path, "meta.hex"});
    $fclose(fd);
    for (int i = 0; i < 18; i++)
      meta[i] = EMPTY;
    $readmemh({path, "meta.hex"}, meta);
    for (int i = 0; i < 18; i++)
      if (meta[i][35:32] != 4'h0)
        fatal($sformatf("%smeta.hex has no line %0d", path, i));
    video.load({path, "video.hex"}, int'(meta[0][31:0]), ok);
    if (!ok)
      fatal({"cannot use ", path, "video.hex"});
    receiver.load({path, "reports.hex"}, int'(meta[1][31:0]), ok);
    if (!ok)
      fatal({"cannot use ", path, "reports.hex"});
    load_rounds({path, "rounds.hex"});
    load_probes({path, "probes.hex"});
    load_moments({path, "moments.hex"});
    case_name = name;
    index_slots();
    $display("%0.3f ns case %s: %0d video lines, %0d records", $realtime, name, meta[0][31:0],
             receiver.expected_records);
  endtask

  task automatic load_rounds(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"missing ", path});
    $fclose(fd);
    for (int i = 0; i <= MAX_ROUNDS + 1; i++)
      rounds[i] = ROUND_EMPTY;
    $readmemh(path, rounds);
    round_count = int'(rounds[0][31:0]);
    if (rounds[0][67:32] != 36'h0 || round_count >= MAX_ROUNDS)
      fatal({path, " has no valid round count"});
    for (int r = 1; r <= round_count + 1; r++)
      if ((rounds[r] === ROUND_EMPTY) != (r > round_count))
        fatal($sformatf("%s does not hold exactly %0d rounds", path, round_count));
  endtask

  task automatic load_probes(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"missing ", path});
    $fclose(fd);
    for (int i = 0; i <= MAX_PROBES + 1; i++)
      probes[i] = PROBE_EMPTY;
    $readmemh(path, probes);
    probe_count = int'(probes[0][31:0]);
    if (probes[0][131:32] != 100'h0 || probe_count > MAX_PROBES)
      fatal({path, " has no valid probe count"});
    for (int p = 1; p <= probe_count + 1; p++)
      if ((probes[p] === PROBE_EMPTY) != (p > probe_count))
        fatal($sformatf("%s does not hold exactly %0d probes", path, probe_count));
  endtask

  task automatic load_moments(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"missing ", path});
    $fclose(fd);
    for (int i = 0; i <= MAX_MOMENTS + 1; i++)
      moments[i] = MOMENT_EMPTY;
    $readmemh(path, moments);
    moment_count = int'(moments[0][31:0]);
    if (moments[0][147:32] != 116'h0 || moment_count > MAX_MOMENTS)
      fatal({path, " has no valid record count"});
    for (int m = 1; m <= moment_count + 1; m++)
      if ((moments[m] === MOMENT_EMPTY) != (m > moment_count))
        fatal($sformatf("%s does not hold exactly %0d records", path, moment_count));
    for (int m = 1; m <= moment_count; m++)
      if (moments[m][147:137] != 11'h0)
        fatal($sformatf("%s line %0d names label %0d", path, m, moments[m][143:128]));
  endtask

  task automatic index_slots();
    int slot;
    if (receiver.expected_records > (1 << 17))
      fatal("too many records for the slot index");
    for (int i = 0; i < 256; i++) begin
      slot_first[i] = -1;
      slot_last[i] = -1;
    end
    for (int r = 0; r < receiver.expected_records; r++) begin
      slot = int'(receiver.expected[3 * r][27:20]);
      next_same_slot[r] = -1;
      if (slot_last[slot] >= 0)
        next_same_slot[slot_last[slot]] = r;
      else
        slot_first[slot] = r;
      slot_last[slot] = r;
    end
  endtask

  // track record as a report shows it, with the updated flag left 0
  function automatic logic [95:0] track_of(input int r);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    w0 = receiver.expected[3 * r][31:0];
    w1 = receiver.expected[3 * r + 1][31:0];
    w2 = receiver.expected[3 * r + 2][31:0];
    return {w1[31:16], w1[15:0], w2[31:20], w2[19:8], w0[18:15], w0[14:12], w0[19], 1'b0,
            w0[31:28] != 4'd4, 30'h0};
  endfunction

  // host polling during traffic
  initial begin
    logic [31:0] status;
    forever begin
      while (!poll_on)
        #1000;
      #(poll_interval_ns);
      if (poll_on) begin
        poll_active = 1;
        spi.read(STATUS, status);
        if (status[1:0] != 2'b01)
          error($sformatf("STATUS %08h during traffic", status));
        polls++;
        if (trace)
          trace_counters();
        if (poll_tt && polls % 3 == 0)
          check_tt_live(6 + random_below(2), -1);
        poll_active = 0;
      end
    end
  end

  // progress of the pipeline for debugging
  task automatic trace_counters();
    logic [31:0] sweeps;
    logic [31:0] overflow;
    logic [31:0] plots;
    spi.read(COUNTERS + 7'd0, sweeps);
    spi.read(COUNTERS + 7'd3, overflow);
    spi.read(COUNTERS + 7'd8, plots);
    $display("%0.3f ns trace: video line %0d, SWEEPS %0d, VIDEO_OVERFLOW %0d, PLOTS %0d, records %0d", $realtime,
             video.index, sweeps, overflow, plots, receiver.received);
  endtask

  task automatic poll_start(input bit tracks);
    poll_tt = tracks;
    poll_on = 1;
  endtask

  task automatic poll_stop();
    poll_on = 0;
    while (poll_active)
      #100;
  endtask

  // posted memory reads
  task automatic posted_read(input int macro, input int address, output logic [63:0] data);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit landed;
    spi.write(MEM_ADDR, {1'b1, 3'b000, 4'(macro), 15'h0, 9'(address)});
    landed = 0;
    for (int i = 0; i < 60 && !landed; i++) begin
      spi.read(STATUS, status);
      if (status[5:4] == 2'b11)
        error("STATUS shows a memory read pending and landed together");
      landed = status[4];
    end
    if (!landed)
      error($sformatf("posted read of macro %0d word %0d did not land", macro, address));
    spi.read(MEM_DATA_LO, low);
    spi.read(MEM_DATA_HI, high);
    data = {high, low};
    check_width(macro, address, data);
  endtask

  // a posted read on an idle pipeline lands long before the next frame, so STATUS is not polled
  task automatic posted_read_idle(input int macro, input int address, input bit both, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    spi.write(MEM_ADDR, {1'b1, 3'b000, 4'(macro), 15'h0, 9'(address)});
    spi.read(MEM_DATA_LO, low);
    high = 32'h0;
    if (both)
      spi.read(MEM_DATA_HI, high);
    data = {high, low};
    check_width(macro, address, data);
  endtask

  task automatic check_width(input int macro, input int address, input logic [63:0] data);
    logic [63:0] mask;
    case (macro)
      1, 2, 4, 5: mask = 64'h0;
      3:          mask = 64'hffff_ffff_ffff_0000;
      6, 7:       mask = 64'hffff_0000_0000_0000;
      8, 9:       mask = 64'hffff_ffff_0000_0000;
      default:    mask = 64'hffff_ffff_ffff_ffff;
    endcase
    if ((data & mask) != 64'h0)
      error($sformatf("posted read of macro %0d word %0d gives %016h, set above the macro's width", macro,
                      address, data));
    if ((macro == 1 || macro == 2) && (data & 64'h7e00_7e00_7e00_7e00) != 64'h0)
      error($sformatf("line buffer word %0d holds %016h, with bits outside hit and label", address, data));
  endtask

  // a u_tt word read in traffic must be empty or a state of that slot that the reports show
  task automatic check_tt_live(input int macro, input int slot_choice);
    logic [63:0] data;
    logic [47:0] word;
    int slot;
    int r;
    bit matched;
    slot = slot_choice;
    if (slot < 0) begin
      r = (receiver.expected_records > 0) ? random_below(receiver.expected_records) : -1;
      slot = (r >= 0) ? int'(receiver.expected[3 * r][27:20]) : random_below(256);
    end
    posted_read(macro, slot, data);
    word = data[47:0];
    tt_checks++;
    matched = (word == 48'h0);
    if (macro == 6) begin
      if (word[29:0] != 30'h0)
        error($sformatf("u_tt0 slot %0d holds %012h with reserved bits set", slot, word));
      if (!word[30])
        matched = 1;
    end
    r = slot_first[slot];
    while (!matched && r >= 0) begin
      logic [95:0] track;
      track = track_of(r);
      if (macro == 6)
        matched = (word & ~48'h8000_0000) == track[47:0];
      else
        matched = word == track[95:48];
      r = next_same_slot[r];
    end
    if (!matched)
      error($sformatf("u_tt%0d slot %0d holds %012h, which no report of that slot shows", macro - 6, slot, word));
  endtask

  // a line-buffer word that holds one value in both buffers over a window of the video is read
  // from u_lb0 and u_lb1 in turn while cells stream through the labeler
  task automatic probe_line_buffer();
    logic [63:0] data;
    logic [31:0] status;
    logic [63:0] want;
    int first;
    int stop;
    int address;
    int macro;
    int reads;
    real start_ns;
    for (int p = 1; p <= probe_count && probing; p++) begin
      first = int'(probes[p][127:104]);
      stop = int'(probes[p][103:80]);
      address = int'(probes[p][79:64]);
      want = probes[p][63:0];
      while (probing && video.playing && video.index < first)
        #500;
      reads = 0;
      macro = 1;
      start_ns = $realtime;
      while (probing && video.playing && video.index < stop) begin
        spi.write(MEM_ADDR, {1'b1, 3'b000, 4'(macro), 15'h0, 9'(address)});
        spi.read(MEM_DATA_LO, data[31:0]);
        data[63:32] = 32'h0;
        if (want[63:32] != 32'h0)
          spi.read(MEM_DATA_HI, data[63:32]);
        spi.read(STATUS, status);
        if (status[5:4] != 2'b01)
          error($sformatf("STATUS %08h after a line-buffer read in traffic", status));
        if (data !== want)
          error($sformatf("line buffer %0d word %0d reads %016h in traffic, expected %016h", macro - 1, address,
                          data, want));
        reads++;
        macro = 3 - macro;
      end
      if (!probing)
        break;
      if (reads < int'(($realtime - start_ns) / 20000.0))
        error($sformatf("only %0d line-buffer reads in %0.0f ns of traffic", reads, $realtime - start_ns));
      probe_reads += reads;
      probe_windows++;
    end
    probe_active = 0;
  endtask

  // the moment records of the listed labels, read from u_ma0 and u_ma1 once the case is over
  task automatic check_moments(input string what);
    logic [63:0] low;
    logic [63:0] high;
    int label;
    if (moment_count == 0)
      return;
    for (int m = 1; m <= moment_count; m++) begin
      label = int'(moments[m][136:128]);
      posted_read_idle(4, label, 1, low);
      posted_read_idle(5, label, 1, high);
      if ({high, low} !== moments[m][127:0])
        error($sformatf("%s: label %0d holds moment record %032h, expected %032h", what, label, {high, low},
                        moments[m][127:0]));
    end
    $display("%0.3f ns %s: %0d moment records read", $realtime, what, moment_count);
  endtask

  task automatic probe_start();
    probe_reads = 0;
    probe_windows = 0;
    if (probe_count == 0)
      return;
    probing = 1;
    probe_active = 1;
    fork
      probe_line_buffer();
    join_none
    #0;
  endtask

  task automatic probe_stop(input string what);
    if (probe_count == 0)
      return;
    while (probe_active)
      #100;
    probing = 0;
    if (probe_windows != probe_count)
      error($sformatf("%s: %0d of %0d line-buffer windows read", what, probe_windows, probe_count));
    $display("%0.3f ns %s: %0d line-buffer words read in traffic", $realtime, what, probe_reads);
  endtask

  // the slots that the reports name and a few others, against the last report of each slot
  task automatic check_track_table(input string what);
    logic [63:0] data;
    logic [95:0] track;
    logic [95:0] want;
    logic [95:0] other;
    logic [31:0] high;
    int live;
    int last;
    bit moved;
    live = 0;
    for (int s = 0; s < 256; s++) begin
      if (slot_last[s] < 0 && random_below(16) != 0)
        continue;
      last = slot_last[s];
      want = (last >= 0) ? track_of(last) : 96'h0;
      posted_read_idle(6, s, 0, data);
      if (data[29:0] != 30'h0)
        error($sformatf("%s: u_tt0 slot %0d has reserved bits set (%08h)", what, s, data[31:0]));
      if (data[30]) begin
        live++;
        spi.read(MEM_DATA_HI, high);
        track[47:0] = {high[15:0], data[31:0]} & ~48'h8000_0000;
        posted_read_idle(7, s, 1, data);
        track[95:48] = data[47:0];
        if (last < 0 || track != want)
          error($sformatf("%s: slot %0d holds %024h, its last report shows %024h", what, s, track, want));
      end else if (want[30]) begin
        // the track must have moved out, shown by a later report of another slot
        moved = 0;
        for (int r = last + 1; r < receiver.expected_records && !moved; r++) begin
          other = track_of(r);
          if (receiver.expected[3 * r][31:28] == 4'd5 && other[95:40] == want[95:40])
            moved = 1;
        end
        if (!moved)
          error($sformatf("%s: slot %0d is empty, but its last report shows a live track", what, s));
      end
    end
    $display("%0.3f ns %s: track table read, %0d valid slots", $realtime, what, live);
  endtask

  // association time of each round with records, read after its last record and before the
  // sweep word that starts the next round. Every batch streams its 48 candidates.
  task automatic watch_rounds();
    logic [31:0] last;
    logic [31:0] longest;
    logic [31:0] longest_before;
    int following;
    int made;
    int made_before;
    int batches;
    watch_active = 1;
    made_before = 0;
    longest_before = 32'h0;
    for (int r = 0; r < round_count && watching; r++) begin
      following = int'(rounds[r + 1][63:40]);
      made = int'(rounds[r + 1][39:24]);
      batches = int'(rounds[r + 1][23:16]);
      if (rounds[r + 1][15:8] == 8'h0 || made == made_before) begin
        made_before = made;
        continue;
      end
      made_before = made;
      assoc_rounds++;
      while (watching && receiver.received < made)
        #200;
      if (!watching)
        break;

      // a visit that makes no record can still be running when the last record arrives
      #2000;
      if (video.index >= following)
        continue;
      spi.read(ASSOC_LAST, last);
      spi.read(ASSOC_MAX, longest);
      if (video.index >= following)
        continue;
      assoc_checks++;
      if (last < CANDIDATES * batches)
        error($sformatf("round %0d: ASSOC_LAST %0d is below %0d cycles for %0d batches", r, last,
                        CANDIDATES * batches, batches));
      if (last > longest)
        error($sformatf("round %0d: ASSOC_LAST %0d is above ASSOC_MAX %0d", r, last, longest));
      if (longest < longest_before)
        error($sformatf("round %0d: ASSOC_MAX fell from %0d to %0d", r, longest_before, longest));
      longest_before = longest;
    end
    watch_active = 0;
  endtask

  task automatic watch_start();
    if (!assoc_watch)
      return;
    assoc_checks = 0;
    assoc_rounds = 0;
    watching = 1;
    fork
      watch_rounds();
    join_none
    #0;
  endtask

  task automatic watch_stop(input string what);
    if (!assoc_watch)
      return;
    watching = 0;
    while (watch_active)
      #100;
    $display("%0.3f ns %s: association time read after %0d of %0d rounds with records", $realtime, what,
             assoc_checks, assoc_rounds);
    assoc_checks_run += assoc_checks;
    assoc_rounds_run += assoc_rounds;
  endtask

  // playing a case
  task automatic start_case(input string name);
    load_case(name);
    extend_watchdog(real'(meta[0][31:0]) * vid_period_ns * 1.5 + 4.0e6);
    receiver.expect_case();
    video.start();
    watch_start();
    probe_start();
  endtask

  // records may trail the video by a few rounds, so the wait ends 300 us after the last one
  task automatic wait_reports(input string what);
    real limit;
    int seen;
    seen = receiver.received;
    limit = $realtime + 3.0e5;
    while (receiver.received < receiver.expected_records && $realtime < limit) begin
      #1000;
      if (receiver.received != seen) begin
        seen = receiver.received;
        limit = $realtime + 3.0e5;
      end
    end
    if (receiver.received < receiver.expected_records)
      error($sformatf("%s: %0d of %0d records received", what, receiver.received, receiver.expected_records));
    #(quiet_ns);
    while (receiver.in_record())
      #100;
  endtask

  task automatic finish_case(input string what);
    video.wait_done();
    probe_stop(what);
    wait_reports(what);
    watch_stop(what);
    poll_stop();
    check_counters(what);
    check_moments(what);
  endtask

  task automatic play_case(input string name, input bit tracks);
    start_case(name);
    poll_start(tracks);
    finish_case(name);
  endtask

  // resets
  task automatic power_on();
    // rst_n falls after time 0, so that every asynchronous reset sees an edge
    #5.0;
    rst_n = 1'b0;
    #(reset_ns + 10.0);
    receiver.enabled = 1;
    checks_on = 1;
    if (irq !== 1'b0)
      error("irq is not low in reset");
    #50;
    rst_n = 1'b1;
    irq_allowed = 0;
    clear_baseline();
    scratch = 32'h0;
    wait_ready(2.0e5, "power-on");
    expect_reg(STATUS, 32'h1, "STATUS after power-on");
  endtask

  // rst_n at its minimum length, with a video word and a frame in the first cycle after it
  task automatic pulse_rst(input bit first_frame);
    real release_ns;
    receiver.allow_short = 1;
    rst_n = 1'b0;
    $display("%0.3f ns rst_n asserted for %0.0f ns", $realtime, reset_ns);
    release_ns = $realtime + reset_ns;
    video.send_at(SWEEP_WORD, HIT_CELL, vid_edge_after(release_ns));
    #(reset_ns);
    rst_n = 1'b1;
    video.abort();
    clear_baseline();
    scratch = 32'h0;
    if (first_frame) begin
      #(period_ns / 2.0);
      expect_reg(ID, ID_VALUE, "first frame after rst_n");
    end
  endtask

  // waits until three to six transfers of a record are in while a sweep is in progress
  task automatic wait_mid_traffic(output bit found);
    int target;
    found = 0;
    target = 3 + random_below(4);
    while (!found && video.playing) begin
      @(posedge clk);
      if (receiver.transfer >= target && receiver.transfer <= 6 && video.mid_sweep())
        found = 1;
    end
    if (!found)
      error({case_name, ": no moment with a record and a sweep in progress"});
  endtask

  task automatic hold_frame_at(input int edge_number);
    spi.hold_edge = edge_number;
    while (!(spi.in_frame && spi.edges == edge_number - 1))
      #1;
  endtask

  // returns once the frame waits before the edge
  task automatic hold_frame_until(input int edge_number);
    hold_frame_at(edge_number);
    while (!spi.holding)
      #1;
  endtask

  task automatic write_control_held(input logic [31:0] value);
    fork
      spi.write(CONTROL, value);
    join_none
    hold_frame_at(40);
  endtask

  task automatic wait_spi_idle();
    while (spi.busy)
      #10;
  endtask

  // runs
  task automatic test_workload();
    logic [31:0] longest;
    logic [31:0] last;
    power_on();
    play_case("workload", 1);
    spi.read(ASSOC_MAX, longest);
    spi.read(ASSOC_LAST, last);
    $display("FIGURE assoc_cycles %0d", longest);
    if (longest > ASSOC_BOUND)
      error($sformatf("ASSOC_MAX %0d is above the bound of %0d cycles", longest, ASSOC_BOUND));
    if (longest == 0)
      error("ASSOC_MAX is 0 after the workload");
    if (last > longest)
      error($sformatf("ASSOC_LAST %0d is above ASSOC_MAX %0d", last, longest));
    $display("%0.3f ns %0d STATUS polls, %0d track words read in traffic", $realtime, polls, tt_checks);
  endtask

  task automatic test_plain(input string name, input bit tracks);
    power_on();
    play_case(name, tracks);
  endtask

  task automatic test_idle();
    power_on();
    play_case("idle", 0);
    if (receiver.total != 0 || receiver.edges != 0)
      error($sformatf("idle: %0d records and %0d rpt_clk edges", receiver.total, receiver.edges));
  endtask

  task automatic test_tracks();
    power_on();
    play_case("tracks", 0);
    check_track_table("tracks");
    pulse_rst(1);
    wait_ready(2.0e5, "tracks");
    receiver.allow_short = 0;
    play_case("clutter", 0);
  endtask

  task automatic test_reset_rst();
    bit found;
    int transfers;
    int discarded;
    logic [31:0] status;
    power_on();
    discarded = receiver.discarded;
    spi.write(IRQ_ENABLE, 32'h7);
    irq_allowed = 1;
    spi.write(GATE, 32'h0000_1000);
    start_case("short_a");
    wait_mid_traffic(found);
    #(random_fraction() * 2.0 * period_ns);
    transfers = receiver.transfer;
    fork
      begin
        #(3.0 * 2.0 * period_ns);
        receiver.expect_nothing();
      end
    join_none
    pulse_rst(1);
    spi.read(STATUS, status);
    if (status != 32'h0)
      error($sformatf("STATUS %08h during the initialization walk", status));
    spi.write(GATE, 32'h00ab_cdef);
    expect_reg(GATE, 32'h00ab_cdef, "GATE written in the walk");
    spi.write(GATE, GATE_RESET);
    expect_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
    irq_allowed = 0;
    if (irq !== 1'b0)
      error("irq is high after rst_n");
    wait_ready(2.0e5, "reset_rst");
    expect_reg(STATUS, 32'h1, "STATUS after the walk");
    if (receiver.discarded - discarded != 1)
      error($sformatf("%0d records discarded at the reset, expected 1", receiver.discarded - discarded));
    else if (receiver.last_discard_length < transfers || receiver.last_discard_length > transfers + 1)
      error($sformatf("record cut after %0d transfers, %0d were received when rst_n fell",
                      receiver.last_discard_length, transfers));
    receiver.allow_short = 0;
    play_case("short_b", 0);
  endtask

  task automatic test_reset_soft();
    bit found;
    int transfers;
    int early;
    int discarded;
    logic [31:0] value;
    logic [31:0] interrupts;
    power_on();
    discarded = receiver.discarded;
    spi.write(IRQ_ENABLE, 32'h6);
    irq_allowed = 1;
    scratch = 32'h0300_0155;
    spi.write(MEM_ADDR, scratch);
    start_case("short_a");
    read_baseline("before soft reset");

    // the write's last data edge is held until a record and a sweep are both in progress
    spi.read(IRQ_STATUS, interrupts);
    write_control_held(32'h1);
    wait_mid_traffic(found);
    transfers = receiver.transfer;
    receiver.allow_short = 1;
    spi.hold_edge = 0;
    wait_spi_idle();
    video.stop_at_sweep = 1;
    expect_bits(CONTROL, 32'h1, 32'h1, "CONTROL in the soft reset");
    expect_bits(STATUS, 32'h1, 32'h0, "STATUS in the soft reset");
    wait_ready(2.0e5, "reset_soft");
    receiver.expect_nothing();
    expect_reg(CONTROL, 32'h0, "CONTROL after the soft reset");
    expect_bits(IRQ_STATUS, interrupts, interrupts, "IRQ_STATUS after the soft reset");
    video.wait_done();
    if (receiver.discarded - discarded != 1)
      error($sformatf("%0d records discarded at the soft reset, expected 1", receiver.discarded - discarded));
    else if (receiver.last_discard_length < transfers)
      error($sformatf("record cut after %0d transfers, %0d were received before the reset",
                      receiver.last_discard_length, transfers));

    // cells before the first sweep word after the walk are counted
    read_baseline("after soft reset");
    early = (video.cells_since_sweep + 5 <= 2048);
    for (int i = 0; i < 5; i++)
      video.send(HIT_CELL);
    #2000;
    spi.read(COUNTERS + 7'd1, value);
    if (early && value != baseline[1] + 5)
      error($sformatf("CELLS_EARLY is %0d after 5 cells, expected %0d", value, baseline[1] + 5));
    read_baseline("after early cells");

    expect_reg(GATE, GATE_RESET, "GATE after soft reset");
    expect_reg(IRQ_ENABLE, 32'h6, "IRQ_ENABLE after soft reset");
    expect_reg(MEM_ADDR, scratch, "MEM_ADDR after soft reset");
    expect_bits(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after early cells");
    receiver.allow_short = 0;
    play_case("short_b", 0);
  endtask

  task automatic test_reset_spi();
    logic [31:0] value;
    logic [31:0] want;
    power_on();
    start_case("short_a");

    // write frames cut after every number of edges, in traffic
    for (int stop = 0; stop <= 47; stop++) begin
      want = (32'h0a00_0000 | (32'(stop) << 24) | 32'(stop * 11 + 1)) & MEM_ADDR_MASK;
      if (want == scratch)
        want ^= 32'h0000_0100;
      if (stop <= 40)
        spi.write_cut(MEM_ADDR, want, stop);
      else
        spi.write_long(MEM_ADDR, want, 24'(random32()), stop - 40);
      if (stop >= 40)
        scratch = want;
      expect_reg(MEM_ADDR, scratch, $sformatf("MEM_ADDR after a write cut at edge %0d", stop));
    end

    // bits after the last data byte of a read are ignored and give 0
    spi.read_long(ID, 16, value);
    if (value != ID_VALUE)
      error($sformatf("read of ID with trailing bits gives %08h", value));

    // read frames cut short, and the frame after each
    for (int stop = 1; stop <= 47; stop += 3) begin
      spi.read_cut(ID, stop, value);
      if (stop > 16) begin
        want = ID_VALUE & ~((33'h1_0000_0000 >> (stop - 16)) - 1);
        if (value != want)
          error($sformatf("read of ID cut at edge %0d gives %08h, expected %08h", stop, value, want));
      end
      expect_reg(ID, ID_VALUE, $sformatf("ID after a read cut at edge %0d", stop));
    end
    finish_case("short_a under spi_cs_n resets");
    expect_reg(MEM_ADDR, scratch, "MEM_ADDR after traffic");

    // frames in rst_n
    receiver.allow_short = 1;
    rst_n = 1'b0;
    spi.write(MEM_ADDR, 32'h0100_0011);
    spi.read(ID, value);
    if (value != 32'h0)
      error($sformatf("read in rst_n gives %08h", value));
    #(reset_ns);
    rst_n = 1'b1;
    scratch = 32'h0;
    expect_reg(MEM_ADDR, 32'h0, "MEM_ADDR after a write in rst_n");

    // a write in progress when rst_n rises is ignored
    rst_n = 1'b0;
    #(reset_ns / 2.0);
    fork
      spi.write(MEM_ADDR, 32'h0200_0022);
    join_none
    #(reset_ns / 2.0);
    rst_n = 1'b1;
    wait_spi_idle();
    expect_reg(MEM_ADDR, 32'h0, "MEM_ADDR after a write across the end of rst_n");

    // a read in progress when rst_n rises is ignored, from a frame that began before rst_n
    fork
      spi.read(ID, fork_value);
    join_none
    #100;
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    wait_spi_idle();
    if (fork_value != 32'h0)
      error($sformatf("read across rst_n gives %08h", fork_value));
    expect_reg(ID, ID_VALUE, "ID after a read across rst_n");

    // rst_n rises after each of the first seven edges of a read frame, which runs whole or ends
    // in the data bytes that the rest of it seems to have. The bits after that edge form a read
    // of GATE, which is served from the first edge after the rise. The whole frame ends before
    // the last bits of GATE, the cut ones before its data. The next frames must read ID and GATE
    // as they are.
    for (int edge_number = 1; edge_number <= 7; edge_number++)
      for (int cut = 0; cut < 3; cut++) begin
        logic [47:0] bits;
        int stop;
        bits = 48'h8000_0000_0000;
        bits[47 - edge_number -: 8] = {1'b1, GATE};
        stop = (cut == 0) ? 48 : edge_number + 12 + 4 * cut;
        want = (cut == 0) ? GATE_RESET >> edge_number : 32'h0;
        rst_n = 1'b0;
        #(reset_ns / 2.0);
        fork
          spi.read_bits(bits, stop, fork_value);
        join_none
        hold_frame_at(edge_number + 1);
        #(reset_ns);
        rst_n = 1'b1;
        #(period_ns / 2.0);
        spi.hold_edge = 0;
        wait_spi_idle();
        if (fork_value != expected("spi_rise_frame", want))
          error($sformatf("read with rst_n rising after edge %0d, cut at %0d, gives %08h, expected %08h", edge_number,
                          stop, fork_value, want));
        expect_reg(ID, ID_VALUE, $sformatf("ID after rst_n rose at edge %0d of a frame", edge_number));
        expect_reg(GATE, GATE_RESET, $sformatf("GATE after rst_n rose at edge %0d of a frame", edge_number));
      end

    // first frame after rst_n, a write and then a read
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    #(period_ns / 2.0);
    spi.write(MEM_ADDR, 32'h0500_0155);
    expect_reg(MEM_ADDR, 32'h0500_0155, "MEM_ADDR written in the first frame after rst_n");
    scratch = 32'h0500_0155;

    // first frame after rst_n, a read
    pulse_rst(1);
    expect_reg(MEM_ADDR, 32'h0, "MEM_ADDR after rst_n");
    wait_ready(2.0e5, "reset_spi");
    receiver.allow_short = 0;
    receiver.expect_nothing();
    play_case("short_b", 0);
  endtask

  // a reset in one short case, followed by the other one played exactly
  task automatic combo_iteration(input int iteration, input int kind);
    string background;
    string follow;
    bit with_rst;
    bit with_soft;
    bit with_cs;
    int target;
    int stop;
    int cycles;
    logic [31:0] value;
    background = (iteration % 2 == 0) ? "short_a" : "short_b";
    follow = (iteration % 2 == 0) ? "short_b" : "short_a";
    with_rst = kind inside {0, 1, 4, 5, 7};
    with_soft = kind inside {2, 5, 6, 7};
    with_cs = kind inside {3, 4, 6, 7};

    // every case starts from a reset
    if (!fresh) begin
      pulse_rst(1);
      wait_ready(2.0e5, "combo");
      receiver.allow_short = 0;
      receiver.expect_nothing();
    end
    fresh = 0;
    start_case(background);
    target = 1 + random_below(int'(meta[0][31:0]) * 7 / 10);
    while (video.index < target && video.playing)
      @(posedge vid_clk);
    $display("%0.3f ns combo %0d: kind %0d (rst_n %0d, soft %0d, spi_cs_n %0d) at line %0d of %s", $realtime,
             iteration, kind, with_rst, with_soft, with_cs, video.index, background);

    case (kind)
      0: begin
        // phase against a video word on its way into the core
        @(video.driven);
        #(random_fraction() * (vid_period_ns + 3.0 * period_ns));
        pulse_rst(1);
      end
      1: begin
        // one of the cycles of an SPI handshake
        cycles = random_below(12);
        if (random_below(2) == 0) begin
          value = {4'h0, 4'(random_below(16)), 15'h0, 9'(random32())} & MEM_ADDR_MASK;
          fork
            spi.write(MEM_ADDR, value);
          join_none
          hold_frame_at(40);
          spi.hold_edge = 0;
          #(1.0 + real'(cycles) * period_ns + random_fraction() * period_ns);
        end else begin
          fork
            spi.read(ID, fork_value);
          join_none
          hold_frame_at(9 + random_below(8));
          spi.hold_edge = 0;
          #(1.0 + real'(cycles) * period_ns + random_fraction() * period_ns);
        end
        pulse_rst(0);
        wait_spi_idle();
        expect_reg(ID, ID_VALUE, "ID after rst_n in a frame");
      end
      2: begin
        write_control_held(32'h1);
        @(video.driven);
        #(random_fraction() * vid_period_ns);
        receiver.allow_short = 1;
        spi.hold_edge = 0;
        wait_spi_idle();
      end
      3: begin
        stop = 1 + random_below(47);
        value = {4'h0, 4'(random_below(16)), 15'h0, 9'(random32())} & MEM_ADDR_MASK;
        if (value == scratch)
          value ^= 32'h1;
        if (stop <= 40)
          spi.write_cut(MEM_ADDR, value, stop);
        else
          spi.write_long(MEM_ADDR, value, 24'(random32()), stop - 40);
        if (stop >= 40)
          scratch = value;
        expect_reg(MEM_ADDR, scratch, $sformatf("MEM_ADDR after a write cut at edge %0d", stop));
      end
      4: begin
        stop = 1 + random_below(39);
        fork
          spi.write_cut(MEM_ADDR, 32'h0700_0077, stop);
        join_none
        hold_frame_at(stop);
        spi.hold_edge = 0;
        #(5.0 + random_fraction() * period_ns);
        pulse_rst(0);
        wait_spi_idle();
        expect_reg(ID, ID_VALUE, "ID after rst_n and spi_cs_n");
      end
      5, 7: begin
        write_control_held(32'h1);
        receiver.allow_short = 1;
        spi.hold_edge = 0;
        cycles = random_below(16);
        #(1.0 + real'(cycles) * period_ns + random_fraction() * period_ns);
        if (kind == 7) begin
          fork
            begin
              wait_spi_idle();
              spi.write_cut(MEM_ADDR, 32'h0600_0066, 1);
            end
          join_none
        end
        pulse_rst(0);
        wait_spi_idle();
        expect_reg(ID, ID_VALUE, "ID after rst_n in a soft reset");
      end
      6: begin
        stop = 1 + random_below(47);
        value = {4'h0, 4'(random_below(16)), 15'h0, 9'(random32())} & MEM_ADDR_MASK;
        if (value == scratch)
          value ^= 32'h1;
        receiver.allow_short = 1;
        spi.write(CONTROL, 32'h1);
        if (stop <= 40)
          spi.write_cut(MEM_ADDR, value, stop);
        else
          spi.write_long(MEM_ADDR, value, 24'(random32()), stop - 40);
        if (stop >= 40)
          scratch = value;
      end
      default: ;
    endcase

    if (with_rst) begin
      video.abort();
      wait_ready(2.0e5, "combo");
      receiver.expect_nothing();
      expect_reg(GATE, GATE_RESET, "GATE after rst_n");
      expect_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    end else if (with_soft) begin
      video.stop_at_sweep = 1;
      wait_ready(2.0e5, "combo");
      receiver.expect_nothing();
      video.wait_done();
      read_baseline("combo soft reset");
    end else begin
      finish_case({background, " under spi_cs_n"});
      expect_reg(MEM_ADDR, scratch, "MEM_ADDR after the case");
      return;
    end
    expect_reg(MEM_ADDR, scratch, "MEM_ADDR after the reset");
    receiver.allow_short = 0;
    play_case(follow, 0);
  endtask

  // random video, random frames and a random rst_n before the first iteration
  task automatic random_start();
    logic [31:0] value;
    receiver.ignore = 1;
    receiver.allow_short = 1;
    irq_allowed = 1;
    noise_on = 1;
    fork
      begin
        while (noise_on)
          video.send(16'(random32()) & 16'h3fff);
      end
    join_none
    for (int i = 0; i < 6; i++) begin
      value = random32();
      if (random_below(2) == 0)
        spi.write_cut(7'(random32()), value, 1 + random_below(40));
      else
        spi.write(7'(random_below(16)), value);
    end
    #(random_fraction() * 5000.0);
    noise_on = 0;
    #(2.0 * vid_period_ns);
    pulse_rst(1);
    irq_allowed = 0;
    wait_ready(2.0e5, "random start");
    if (irq !== 1'b0)
      error("irq is high after rst_n");
    receiver.ignore = 0;
    receiver.expect_nothing();
    receiver.allow_short = 0;
  endtask

  // rst_n alone is placed against video words and SPI handshakes, the rest in combinations
  task automatic test_reset_combo();
    int kinds [0:5] = '{0, 1, 4, 5, 6, 7};
    power_on();
    random_start();
    fresh = 1;
    for (int i = 0; i < iterations; i++)
      combo_iteration(i, kinds[(i + seed) % 6]);
  endtask

  task automatic run_bist(input logic [31:0] control, input logic [31:0] result, input string what);
    logic [31:0] status;
    real limit;
    spi.write(IRQ_STATUS, 32'h7);
    spi.write(CONTROL, control);
    expect_bits(CONTROL, 32'h2, 32'h2, {what, ": CONTROL while BIST runs"});
    spi.read(STATUS, status);
    if (status[2:0] != 3'b010)
      error($sformatf("%s: STATUS %08h after the start", what, status));
    limit = $realtime + 1.0e6;
    extend_watchdog(1.2e6);
    while (!status[2] && $realtime < limit) begin
      spi.read(STATUS, status);
      if (!status[2] && status[1:0] != 2'b10)
        error($sformatf("%s: STATUS %08h while BIST runs", what, status));
    end
    if (!status[2])
      error({what, ": BIST did not end"});
    if (status[1])
      error({what, ": BIST busy and done together"});
    if (status[3] != (result == 32'h0))
      error($sformatf("%s: STATUS %08h, pass should be %0d", what, status, result == 32'h0));
    expect_reg(BIST_RESULT, result, {what, ": BIST_RESULT"});
    expect_bits(IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS after BIST"});
    expect_irq(1'b1, {what, ": irq after BIST"});
    spi.write(IRQ_STATUS, 32'h1);
    expect_bits(IRQ_STATUS, 32'h1, 32'h0, {what, ": IRQ_STATUS cleared"});
    expect_irq(1'b0, {what, ": irq cleared"});
    wait_ready(2.0e5, what);
    expect_bits(STATUS, 32'h0f, {28'h0, result == 32'h0, 3'b101}, {what, ": STATUS after the walk"});
    expect_bits(CONTROL, 32'h3, 32'h0, {what, ": CONTROL after BIST"});
  endtask

  task automatic test_bist();
    int injected [0:3] = '{1, 3, 7, 9};
    bit found;
    logic [63:0] data;
    logic [31:0] status;
    power_on();
    spi.write(IRQ_ENABLE, 32'h1);
    irq_allowed = 1;
    run_bist(32'h2, 32'h0, "BIST");
    foreach (injected[i])
      run_bist(32'h2 | (32'(injected[i]) << 4), 32'h1 << (injected[i] - 1),
               $sformatf("BIST injecting into macro %0d", injected[i]));
    run_bist(32'h3, 32'h0, "BIST with soft reset written too");

    // BIST start in a soft reset is ignored
    run_bist(32'h62, 32'h20, "BIST injecting into macro 6");
    spi.write(CONTROL, 32'h1);
    spi.write(CONTROL, 32'h2);
    for (int i = 0; i < 8; i++) begin
      spi.read(STATUS, status);
      if (status[1])
        error("BIST started in a soft reset");
    end
    wait_ready(2.0e5, "soft reset");
    expect_reg(BIST_RESULT, 32'h20, "BIST_RESULT after a start in a soft reset");

    // BIST in traffic
    start_case("short_b");
    wait_mid_traffic(found);
    receiver.allow_short = 1;
    video.stop_at_sweep = 1;
    run_bist(32'h2, 32'h0, "BIST in traffic");
    receiver.expect_nothing();
    video.wait_done();

    // every macro is 0 after March C- and the walk
    for (int macro = 1; macro <= 9; macro++)
      for (int i = 0; i < 3; i++) begin
        int address;
        address = (i == 0) ? 0 : (i == 1) ? 1 + random_below(200) : ((macro == 6 || macro == 7) ? 255 : 511);
        posted_read(macro, address, data);
        if (data != 64'h0)
          error($sformatf("macro %0d word %0d holds %016h after BIST", macro, address, data));
      end

    // rst_n in the middle of a BIST run
    spi.write(CONTROL, 32'h2);
    #(10000.0 + random_fraction() * 20000.0);
    pulse_rst(1);
    wait_ready(2.0e5, "rst_n in BIST");
    expect_reg(STATUS, 32'h1, "STATUS after rst_n in BIST");
    expect_reg(BIST_RESULT, 32'h0, "BIST_RESULT after rst_n in BIST");
    expect_reg(CONTROL, 32'h0, "CONTROL after rst_n in BIST");
    irq_allowed = 0;
    receiver.allow_short = 0;
    play_case("short_a", 0);
  endtask

  // every address up to 0x1f, and one in eight above with both ends
  function automatic bit address_sampled(input int address);
    return address < 32 || address == 127 || address % 8 == 5;
  endfunction

  task automatic test_spi_regs();
    logic [31:0] value;
    logic [31:0] want;
    logic [63:0] data;
    logic [95:0] track;
    int live_slot;
    power_on();

    // reset values
    for (int a = 0; a < 128; a++) begin
      if (!address_sampled(a))
        continue;
      case (a)
        ID:       want = ID_VALUE;
        STATUS:   want = 32'h1;
        GATE:     want = GATE_RESET;
        REVISION: want = REVISION_VALUE;
        default:  want = 32'h0;
      endcase
      expect_reg(7'(a), want, "reset value");
    end

    // read-only and unused addresses ignore writes
    for (int a = 0; a < 128; a++)
      if (address_sampled(a) && !(a inside {CONTROL, GATE, IRQ_STATUS, IRQ_ENABLE, MEM_ADDR}))
        spi.write(7'(a), 32'hffff_ffff);
    for (int a = 0; a < 128; a++) begin
      if (!address_sampled(a))
        continue;
      case (a)
        ID:       want = ID_VALUE;
        STATUS:   want = 32'h1;
        GATE:     want = GATE_RESET;
        REVISION: want = REVISION_VALUE;
        default:  want = 32'h0;
      endcase
      expect_reg(7'(a), want, "after writes of ones");
    end

    // revision is read-only
    for (int i = 0; i < 3; i++) begin
      want = (i == 0) ? 32'h0 : (i == 1) ? ~REVISION_VALUE : 32'h0000_220f;
      spi.write(REVISION, want);
      expect_reg(REVISION, REVISION_VALUE, $sformatf("REVISION after a write of %08h", want));
    end
    expect_reg(ID, ID_VALUE, "ID after writes of REVISION");

    // read-write registers
    for (int i = 0; i < 4; i++) begin
      want = (i == 0) ? 32'hffff_ffff : (i == 1) ? 32'h0 : (i == 2) ? 32'h5a5a_a5a5 : 32'ha5a5_5a5a;
      spi.write(GATE, want);
      expect_reg(GATE, want, "GATE");
    end
    spi.write(GATE, GATE_RESET);
    for (int i = 0; i < 8; i++) begin
      spi.write(IRQ_ENABLE, 32'(i));
      expect_reg(IRQ_ENABLE, 32'(i), "IRQ_ENABLE");
    end
    spi.write(IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 3; i++) begin
      want = (i == 0) ? MEM_ADDR_MASK : (i == 1) ? 32'h0500_00aa : 32'h0a00_0155;
      spi.write(MEM_ADDR, want);
      expect_reg(MEM_ADDR, want, "MEM_ADDR");
    end
    spi.write(MEM_ADDR, 32'h0);
    spi.write(CONTROL, 32'h0000_00f0);
    expect_reg(CONTROL, 32'h0000_00f0, "CONTROL injection field");
    spi.write(CONTROL, 32'h0);
    expect_reg(CONTROL, 32'h0, "CONTROL");
    spi.write(IRQ_STATUS, 32'hffff_ffff);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_reg(STATUS, 32'h1, "STATUS after register writes");

    // interrupt from an error counter
    irq_allowed = 1;
    spi.write(IRQ_ENABLE, 32'h2);
    video.send(HIT_CELL);
    #1000;
    expect_reg(COUNTERS + 7'd1, 32'h1, "CELLS_EARLY after a cell before any sweep word");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after an error count");
    expect_irq(1'b1, "irq with bit 1 enabled");
    spi.write(IRQ_STATUS, 32'h5);
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing other bits");
    spi.write(IRQ_ENABLE, 32'h5);
    expect_irq(1'b0, "irq with bit 1 disabled");
    spi.write(IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "irq enabled again");
    spi.write(IRQ_STATUS, 32'h2);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    expect_irq(1'b0, "irq cleared");
    baseline[1] = 32'h1;

    // posted reads after the walk
    for (int macro = 1; macro <= 9; macro++) begin
      posted_read(macro, 0, data);
      if (macro <= 7 && data != 64'h0)
        error($sformatf("macro %0d word 0 holds %016h after the walk", macro, data));
      posted_read(macro, (macro == 6 || macro == 7) ? 255 : 511, data);
      if (macro <= 7 && data != 64'h0)
        error($sformatf("macro %0d last word holds %016h after the walk", macro, data));
    end
    expect_bits(STATUS, 32'h30, 32'h10, "STATUS after posted reads");

    // traffic with the round interrupt, and track reads while association runs
    spi.write(IRQ_ENABLE, 32'h4);
    start_case("short_a");
    poll_start(1);
    fork_done = 0;
    fork
      begin
        for (int i = 0; i < 8 && video.playing; i++) begin
          while (!receiver.in_record() && video.playing)
            @(posedge clk);
          if (video.playing && receiver.received < receiver.expected_records) begin
            poll_stop();
            check_tt_live(6 + i % 2, int'(receiver.expected[3 * receiver.received][27:20]));
            poll_start(1);
          end
          while (receiver.in_record())
            @(posedge clk);
        end
        fork_done = 1;
      end
    join_none
    video.wait_done();
    while (!fork_done)
      #1000;
    finish_case("short_a");
    wait_spi_idle();
    if (receiver.expected_records > 0) begin
      expect_bits(IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after rounds");
      expect_irq(1'b1, "irq after rounds");
    end
    spi.write(IRQ_STATUS, 32'h4);
    expect_bits(IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS round bit cleared");
    spi.write(IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "irq disabled");
    irq_allowed = 0;
    check_track_table("short_a");

    // an invalid macro number clears the data at once
    live_slot = -1;
    for (int s = 0; s < 256 && live_slot < 0; s++)
      if (slot_last[s] >= 0) begin
        track = track_of(slot_last[s]);
        if (track[30])
          live_slot = s;
      end
    for (int n = 0; n < 16; n++)
      if (n == 0 || n >= 10) begin
        if (live_slot >= 0)
          posted_read(7, live_slot, data);
        posted_read(n, 5, data);
        if (data != 64'h0)
          error($sformatf("posted read of macro number %0d gives %016h", n, data));
      end

    // every macro after traffic
    for (int macro = 1; macro <= 9; macro++)
      posted_read(macro, 1 + random_below(250), data);

    // read-only counters after traffic
    for (int i = 0; i < 16; i++)
      spi.write(COUNTERS + 7'(i), 32'h0);
    for (int i = 0; i < 16; i++)
      expect_reg(COUNTERS + 7'(i), counter_values[i], {counter_names[i], " after a write"});
    expect_reg(ID, ID_VALUE, "ID at the end");
    expect_reg(REVISION, REVISION_VALUE, "REVISION at the end");
    expect_reg(7'h7f, 32'h0, "unused address at the end");
  endtask

  // reset runs
  function automatic logic [63:0] expected(input string id, input logic [63:0] value);
    return (broken == id) ? value ^ 64'h1 : value;
  endfunction

  function automatic int expected_int(input string id, input int value);
    return (broken == id) ? value + 1 : value;
  endfunction

  function automatic bit bad(input bit failed, input string id);
    return failed ^ (broken == id);
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      ID:       return ID_VALUE;
      STATUS:   return 32'h1;
      GATE:     return GATE_RESET;
      REVISION: return REVISION_VALUE;
      default:  return 32'h0;
    endcase
  endfunction

  task automatic snapshot();
    for (int a = 0; a < 32; a++)
      spi.read(7'(a), registers[a]);
  endtask

  task automatic expect_reset_values(input string id, input string what);
    for (int a = 0; a < 32; a++)
      expect_reg(7'(a), expected(id, reset_value(a)), what);
  endtask

  // transfer index of a record on rpt_d
  function automatic logic [11:0] transfer_of(input int record, input int index);
    logic [31:0] word;
    int w;
    w = index / 3;
    word = receiver.expected[3 * record + w][31:0];
    case (index % 3)
      0:       return {w == 0, 2'(w), 1'b0, word[31:24]};
      1:       return word[23:12];
      default: return word[11:0];
    endcase
  endfunction

  always @(posedge rpt_clk)
    if (bad(rpt_quiet, "quiet_clk"))
      error("rpt_clk rose in reset or in the initialization walk");

  always @(posedge rpt_valid)
    if (bad(rpt_quiet, "quiet_valid"))
      error("rpt_valid rose in reset or in the initialization walk");

  always @(rpt_d)
    if (bad(rpt_quiet && rpt_d !== 12'h0, "quiet_data"))
      error("rpt_d is not 0 in reset or in the initialization walk");

  // clk edges, numbered from the release of the last reset as the interface chapter counts them
  always @(posedge clk) begin
    clk_total++;
    reset_edge++;
    clk_rise_ns = $realtime;
    if (reset_edge == mark_edge)
      mark_ns = $realtime;
    -> clk_counted;
  end

  always @(negedge clk)
    clk_fall_ns = $realtime;

  task automatic count_edges_from_here(input int mark);
    reset_edge = 0;
    mark_edge = mark;
    mark_ns = -1.0;
  endtask

  task automatic wait_edge(input int number);
    while (reset_edge < number)
      @(clk_counted);
  endtask

  // rpt_clk rises on even edges in func mode and on odd ones in test mode. rpt_valid and rpt_d
  // change on the falling clk edge while rpt_clk is high in func mode, and on the rising clk edge
  // on which rpt_clk falls in test mode.
  always @(posedge rpt_clk) begin
    rpt_rises++;
    if (phase_watch != 0) begin
      phase_rises++;
      if (bad($realtime != clk_rise_ns, "phase_edge"))
        error($sformatf("rpt_clk rose %0.3f ns after a rising clk edge", $realtime - clk_rise_ns));
      else if (reset_edge % 2 != expected_int("phase", (phase_watch == 1) ? 0 : 1) % 2)
        error($sformatf("rpt_clk rose on clk edge %0d after the reset, in %s mode", reset_edge,
                        (phase_watch == 1) ? "func" : "test"));
    end
  end

  always @(negedge rpt_clk)
    rpt_fall_ns = $realtime;

  always @(rpt_valid or rpt_d) begin
    if (phase_watch == 1 && bad($realtime != clk_fall_ns || rpt_clk !== 1'b1, "phase_launch"))
      error($sformatf("rpt_valid or rpt_d changed %0.3f ns after a falling clk edge, rpt_clk %b",
                      $realtime - clk_fall_ns, rpt_clk));
    if (phase_watch == 2) begin
      #0.001;
      if (bad(clk_rise_ns != rpt_fall_ns || $realtime - rpt_fall_ns > 0.002, "mode_launch"))
        error("rpt_valid or rpt_d changed away from a rising clk edge on which rpt_clk fell");
    end
  end

  // video cells as the chip samples them
  always @(posedge video_clock)
    if (cell_log && vid_valid === 1'b1 && vid_sweep === 1'b0)
      cell_ns.push_back($realtime);

  task automatic start_cells(input bit sweep);
    noise_sweep = sweep;
    noise_on = 1;
    fork
      begin
        if (noise_sweep)
          video.send(SWEEP_WORD);
        while (noise_on)
          video.send(16'h1000);
      end
    join_none
  endtask

  task automatic stop_cells();
    noise_on = 0;
    #(3.0 * vid_period_ns);
    cell_log = 0;
  endtask

  // a logged cell is taken if its write into the FIFO, on the vid_clk edge after the one that
  // samples it, falls after the marked clk edge; a write within 50 ps of that edge may go either way
  task automatic expect_cells_taken(input string id, input int counted, input string what);
    int least;
    int most;
    real write_ns;
    least = 0;
    most = 0;
    if (mark_ns < 0.0)
      error($sformatf("%s: clk edge %0d was not reached", what, mark_edge));
    foreach (cell_ns[i]) begin
      write_ns = cell_ns[i] + vid_period_ns;
      if (write_ns > mark_ns + 0.05)
        least++;
      if (write_ns > mark_ns - 0.05)
        most++;
    end
    if (counted < expected_int(id, least) || counted > most)
      error($sformatf("%s: %0d cells taken, expected %0d to %0d of %0d sampled", what, counted, least, most,
                      cell_ns.size()));
    else
      $display("%0.3f ns %s: %0d of %0d cells taken, the first of them cell %0d of the log", $realtime, what, counted,
               cell_ns.size(), cell_ns.size() - counted + 1);
  endtask

  // the transfers of a cut record against the record that was due
  task automatic check_cut(input string id, input string what, input int discarded, input int record);
    if (receiver.discarded == discarded)
      return;
    if (bad(receiver.discarded > discarded + 1, "cut_count"))
      error($sformatf("%s: %0d records cut", what, receiver.discarded - discarded));
    for (int i = 0; i < receiver.last_discard_length; i++)
      if (receiver.parts[i] !== 12'(expected(id, 32'(transfer_of(record, i)))))
        error($sformatf("%s: transfer %0d of the cut record %0d is %03h, expected %03h", what, i, record,
                        receiver.parts[i], transfer_of(record, i)));
  endtask

  // rst_n at its minimum length during a record. No rpt_clk edge follows, rpt_clk is low from the
  // next clk edge, and rpt_valid and rpt_d hold until the third edge clears them.
  task automatic cut_by_rst(input string id, input string what);
    int rises;
    int discarded;
    int record;
    real fall_ns;
    logic        valid;
    logic [11:0] data;
    rises = rpt_rises;
    discarded = receiver.discarded;
    record = receiver.received;
    receiver.allow_short = 1;
    rst_n = 1'b0;
    fall_ns = $realtime;
    valid = rpt_valid;
    data = rpt_d;
    count_edges_from_here(-1);
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      wait_edge(edge_number);
      #1.0;
      if (bad(rpt_clk !== 1'b0, {id, "_clk"}))
        error($sformatf("%s: rpt_clk is %b after clk edge %0d in rst_n", what, rpt_clk, edge_number));
      if (edge_number < 3 && bad(rpt_valid !== valid || rpt_d !== data, {id, "_hold"}))
        error($sformatf("%s: rpt_valid %b and rpt_d %03h changed before clk edge 3 in rst_n, from %b and %03h", what,
                        rpt_valid, rpt_d, valid, data));
      if (edge_number == 3 && (rpt_valid !== 1'b0 || rpt_d !== 12'(expected({id, "_pins"}, 64'h0))))
        error($sformatf("%s: rpt_valid %b and rpt_d %03h after clk edge 3 in rst_n", what, rpt_valid, rpt_d));
    end
    if (bad(irq !== 1'b0, {id, "_irq"}))
      error($sformatf("%s: irq is %b in rst_n", what, irq));
    rpt_quiet = 1;
    #(fall_ns + reset_ns - $realtime);
    rst_n = 1'b1;
    video.abort();
    clear_baseline();
    scratch = 32'h0;
    if (rpt_rises - rises != expected_int({id, "_edges"}, 0))
      error($sformatf("%s: rpt_clk rose %0d times after rst_n fell", what, rpt_rises - rises));
    if (bad(receiver.received != record, {id, "_record"}))
      error($sformatf("%s: a record ended after rst_n fell", what));
    check_cut({id, "_data"}, what, discarded, record);
  endtask

  // the whole video of a case is played after each reset, so a wait for the walk comes first
  task automatic restart_case(input string name, input string what);
    wait_ready(2.0e5, what);
    rpt_quiet = 0;
    receiver.allow_short = 0;
    receiver.expect_nothing();
    start_case(name);
  endtask

  // registers away from their reset values, a BIST result, live tracks and a landed posted read
  task automatic make_state(input string what);
    logic [63:0] data;
    spi.write(IRQ_ENABLE, 32'h1);
    irq_allowed = 1;
    run_bist(32'h32, 32'h4, {what, ": BIST injecting into macro 3"});
    play_case("quick", 0);
    posted_read_idle(6, 128, 1, data);
    spi.write(GATE, 32'h0002_4681);
    spi.write(IRQ_ENABLE, 32'h6);
    spi.write(MEM_ADDR, 32'h0700_0012);
    spi.write(CONTROL, 32'h0000_0090);
    snapshot();
    if (bad(registers[STATUS] != 32'h15 || registers[MEM_DATA_LO] == 32'h0 || registers[COUNTERS] == 32'h0
            || registers[TRACKS_LIVE] != 32'h2 || irq !== 1'b1, "alone_state"))
      error($sformatf("%s: STATUS %08h, MEM_DATA_LO %08h, SWEEPS %0d, TRACKS_LIVE %0d, irq %b before the reset",
                      what, registers[STATUS], registers[MEM_DATA_LO], registers[COUNTERS],
                      registers[TRACKS_LIVE], irq));
  endtask

  task automatic expect_tracks_empty(input string id, input string what);
    logic [63:0] data;
    for (int slot = 128; slot < 130; slot++)
      for (int macro = 6; macro <= 7; macro++) begin
        posted_read_idle(macro, slot, 1, data);
        if (data != expected(id, 64'h0))
          error($sformatf("%s: u_tt%0d slot %0d holds %012h", what, macro - 6, slot, data));
      end
  endtask

  task automatic test_reset_alone();
    logic [63:0] data;
    logic [31:0] want;
    logic [95:0] track;
    power_on();

    // rst_n at its minimum length clears every register and the track table
    make_state("rst_n alone");
    rst_n = 1'b0;
    #(reset_ns / 2.0);
    if (bad(irq !== 1'b0 || rpt_clk !== 1'b0 || rpt_valid !== 1'b0 || spi_miso !== 1'b0, "alone_rst_pins"))
      error($sformatf("irq %b, rpt_clk %b, rpt_valid %b, spi_miso %b in rst_n", irq, rpt_clk, rpt_valid, spi_miso));
    #(reset_ns / 2.0);
    rst_n = 1'b1;
    clear_baseline();
    scratch = 32'h0;
    expect_bits(STATUS, 32'h3f, expected("alone_rst_walk", 32'h0), "STATUS in the walk after rst_n");
    wait_ready(2.0e5, "rst_n alone");
    irq_allowed = 0;
    expect_reset_values("alone_rst", "after rst_n alone");
    expect_tracks_empty("alone_rst_tracks", "after rst_n alone");
    play_case("quick", 0);

    // soft reset clears the pipeline and leaves the host registers and counters
    make_state("soft reset alone");
    spi.write(CONTROL, 32'h0000_0091);
    expect_bits(CONTROL, 32'h1, expected("alone_soft_during", 32'h1), "CONTROL in the soft reset");
    expect_bits(STATUS, 32'h1, expected("alone_soft_during", 32'h0), "STATUS in the soft reset");
    wait_ready(2.0e5, "soft reset alone");
    for (int a = 0; a < 32; a++) begin
      if (a == ASSOC_LAST || a == ASSOC_MAX)
        continue;
      want = (a == CONTROL) ? 32'h0000_0090 : (a == TRACKS_LIVE) ? 32'h0 : registers[a];
      expect_reg(7'(a), expected("alone_soft", want), "after soft reset alone");
    end
    if (bad(irq !== 1'b1, "alone_soft_irq"))
      error("irq fell at the soft reset");
    expect_tracks_empty("alone_soft_tracks", "after soft reset alone");
    for (int i = 0; i <= 12; i++)
      baseline[i] = registers[COUNTERS + i];
    play_case("quick", 0);

    // spi_cs_n cuts frames and leaves everything else
    make_state("spi_cs_n alone");
    spi.write_cut(CONTROL, 32'h1, 39);
    spi.write_cut(GATE, 32'h0000_0fff, 1);
    spi.write_cut(GATE, 32'h0000_0fff, 8);
    spi.write_cut(IRQ_STATUS, 32'h4, 9);
    spi.write_cut(IRQ_ENABLE, 32'h0, 39);
    spi.write_cut(MEM_ADDR, 32'h8100_0001, 20);
    spi.read_cut(MEM_DATA_LO, 30, want);
    spi.read_cut(ID, 8, want);
    for (int a = 0; a < 32; a++)
      expect_reg(7'(a), expected("alone_cs", registers[a]), "after spi_cs_n alone");
    for (int slot = 128; slot < 130; slot++) begin
      track = track_of(slot_last[slot]);
      posted_read_idle(6, slot, 1, data);
      if (bad(data[47:0] != (track[47:0] | 48'h8000_0000), "alone_cs_tracks"))
        error($sformatf("u_tt0 slot %0d holds %012h after spi_cs_n alone", slot, data[47:0]));
      posted_read_idle(7, slot, 1, data);
      if (data[47:0] != 48'(expected("alone_cs_tracks", 64'(track[95:48]))))
        error($sformatf("u_tt1 slot %0d holds %012h after spi_cs_n alone", slot, data[47:0]));
    end
    spi.write(IRQ_ENABLE, 32'h0);
    irq_allowed = 0;
  endtask

  // each reset with a video sweep, a record and a frame in flight
  task automatic test_reset_traffic();
    bit found;
    int transfers;
    int discarded;
    int record;
    int rises;
    logic        valid;
    logic [11:0] data;
    power_on();

    // rst_n: the held frame is ignored, the record is cut, everything is cleared
    spi.write(MEM_ADDR, 32'h0600_0061);
    start_case("quick");
    fork
      spi.write(MEM_ADDR, 32'h0500_0052);
    join_none
    hold_frame_at(24);
    wait_mid_traffic(found);
    #1.0;
    cut_by_rst("traffic_rst", "rst_n in traffic");
    spi.hold_edge = 0;
    wait_spi_idle();
    expect_reg(MEM_ADDR, expected("traffic_rst_frame", 32'h0), "MEM_ADDR after rst_n in a frame");
    restart_case("quick", "rst_n in traffic");
    finish_case("quick after rst_n in traffic");

    // soft reset: the frame after the one that starts it is served
    pulse_rst(0);
    wait_ready(2.0e5, "before soft reset in traffic");
    receiver.allow_short = 0;
    scratch = 32'h0300_0033;
    spi.write(MEM_ADDR, scratch);
    read_baseline("before soft reset in traffic");
    start_case("quick");
    write_control_held(32'h1);
    wait_mid_traffic(found);
    #1.0;
    transfers = receiver.transfer;
    discarded = receiver.discarded;
    record = receiver.received;
    receiver.allow_short = 1;
    spi.hold_edge = 0;
    video.stop_at_sweep = 1;

    // rpt_clk is low from edge 6, and rpt_valid and rpt_d hold from edge 5 until edge 8 clears them
    @(spi.rising);
    count_edges_from_here(-1);
    wait_edge(5);
    #1.0;
    valid = rpt_valid;
    data = rpt_d;
    rises = rpt_rises;
    for (int edge_number = 6; edge_number <= 8; edge_number++) begin
      wait_edge(edge_number);
      #1.0;
      if (bad(rpt_clk !== 1'b0, "traffic_soft_clk"))
        error($sformatf("rpt_clk is %b after edge %0d of a soft reset", rpt_clk, edge_number));
      if (edge_number < 8 && bad(rpt_valid !== valid || rpt_d !== data, "traffic_soft_hold"))
        error($sformatf("rpt_valid %b and rpt_d %03h changed after edge 5 of a soft reset, from %b and %03h",
                        rpt_valid, rpt_d, valid, data));
      if (edge_number == 8 && (rpt_valid !== 1'b0 || rpt_d !== 12'(expected("traffic_soft_pins", 64'h0))))
        error($sformatf("rpt_valid %b and rpt_d %03h after edge 8 of a soft reset", rpt_valid, rpt_d));
    end
    rpt_quiet = 1;
    wait_spi_idle();
    spi.write(MEM_ADDR, 32'h0400_0044);
    expect_reg(MEM_ADDR, expected("traffic_soft_frame", 32'h0400_0044), "MEM_ADDR written in the soft reset");
    scratch = 32'h0400_0044;
    wait_ready(2.0e5, "soft reset in traffic");
    rpt_quiet = 0;
    if (bad(rpt_rises != rises, "traffic_soft_edges"))
      error($sformatf("rpt_clk rose %0d times after edge 5 of a soft reset", rpt_rises - rises));
    video.wait_done();
    if (bad(receiver.discarded != discarded + 1 || receiver.last_discard_length < transfers, "traffic_soft_cut"))
      error($sformatf("soft reset in traffic: %0d records cut, the last after %0d transfers, %0d were in",
                      receiver.discarded - discarded, receiver.last_discard_length, transfers));
    check_cut("traffic_soft_data", "soft reset in traffic", discarded, record);
    read_baseline("after soft reset in traffic");
    receiver.allow_short = 0;
    receiver.expect_nothing();
    play_case("quick", 0);
    expect_reg(MEM_ADDR, expected("traffic_soft_after", scratch), "MEM_ADDR after soft reset in traffic");

    // spi_cs_n: the cut frame leaves the record and the video alone
    pulse_rst(0);
    wait_ready(2.0e5, "before spi_cs_n in traffic");
    receiver.allow_short = 0;
    receiver.expect_nothing();
    start_case("quick");
    fork
      spi.write_cut(MEM_ADDR, 32'h0700_0077, 23);
    join_none
    hold_frame_at(23);
    wait_mid_traffic(found);
    spi.hold_edge = 0;
    wait_spi_idle();
    expect_reg(MEM_ADDR, expected("traffic_cs", scratch), "MEM_ADDR after a frame cut in traffic");
    finish_case("quick under a cut frame");
  endtask

  // video, frames and reports at the first chance after each reset
  task automatic test_reset_first();
    logic [31:0] value;
    power_on();

    // rst_n: words at the first vid_clk edge are dropped uncounted, and a frame whose spi_cs_n
    // falls in rst_n is served if its first spi_sclk edge follows the rise
    receiver.allow_short = 1;
    rst_n = 1'b0;
    video.send_at(16'h3123, HIT_CELL, vid_edge_after($realtime + reset_ns));
    #(reset_ns - 15.0);
    fork
      spi.write(MEM_ADDR, 32'h0400_0044);
    join_none
    #15.0;
    rst_n = 1'b1;
    clear_baseline();
    wait_spi_idle();
    expect_reg(MEM_ADDR, expected("first_rst_frame", 32'h0400_0044), "MEM_ADDR written by a frame that began in rst_n");
    spi.write(MEM_ADDR, 32'h0500_0055);
    expect_reg(MEM_ADDR, expected("first_rst_next", 32'h0500_0055), "MEM_ADDR written straight after");
    scratch = 32'h0500_0055;
    wait_ready(2.0e5, "first after rst_n");
    for (int i = 0; i < 5; i++)
      expect_reg(COUNTERS + 7'(i), expected("first_rst_video", 32'h0), "video counter after words in the walk");
    receiver.allow_short = 0;
    play_case("quick", 0);

    // soft reset: the next frame follows after 40 ns, and cells run through the reset and the walk
    start_cells(1);
    #(20.0 * vid_period_ns);
    read_baseline("before soft reset with cells");
    fork
      spi.write(CONTROL, 32'h1);
    join_none
    hold_frame_until(40);
    @(clk_counted);
    #1.0;
    cell_ns.delete();
    cell_log = 1;
    spi.hold_edge = 0;
    @(spi.rising);
    count_edges_from_here(531);
    spi.write(MEM_ADDR, 32'h0600_0066);
    scratch = 32'h0600_0066;
    expect_bits(CONTROL, 32'h1, expected("first_soft_control", 32'h1), "CONTROL straight after the soft reset write");
    expect_reg(MEM_ADDR, expected("first_soft_frame", scratch), "MEM_ADDR written in the soft reset");
    wait_ready(2.0e5, "first after soft reset");
    #(30.0 * vid_period_ns);
    stop_cells();
    spi.read(COUNTERS + 7'd1, value);
    expect_cells_taken("first_soft_video", int'(value - baseline[1]), "cells after a soft reset");
    read_baseline("after soft reset with cells");
    play_case("quick", 0);

    // spi_cs_n: the frame after a cut one, 40 ns later
    spi.read_cut(ID, 20, value);
    expect_reg(GATE, expected("first_cs_read", GATE_RESET), "GATE straight after a cut read");
    spi.write_cut(MEM_ADDR, 32'h0700_0077, 39);
    expect_reg(MEM_ADDR, expected("first_cs_write", scratch), "MEM_ADDR straight after a cut write");
  endtask

  // the first video word and the phase of rpt_clk after resets released at both parities of clk
  task automatic test_reset_phase();
    logic [31:0] value;
    power_on();

    // rst_n released early or late in a clk period, after an even or odd count of clk edges
    for (int i = 0; i < 4; i++) begin
      receiver.allow_short = 1;
      start_cells(0);
      rst_n = 1'b0;
      #(reset_ns);
      @(clk_counted);
      if (clk_total % 2 != i % 2)
        @(clk_counted);
      #(period_ns * ((i < 2) ? 0.2 : 0.7));
      cell_ns.delete();
      cell_log = 1;
      rst_n = 1'b1;
      count_edges_from_here(513);
      clear_baseline();
      scratch = 32'h0;
      $display("%0.3f ns rst_n released after clk edge %0d", $realtime, clk_total);
      wait_ready(2.0e5, "rst_n with cells");
      #(20.0 * vid_period_ns);
      stop_cells();
      spi.read(COUNTERS + 7'd1, value);
      expect_cells_taken("phase_rst_video", int'(value), "cells after rst_n");
      baseline[1] = value;
      receiver.allow_short = 0;
      receiver.expect_nothing();
      phase_rises = 0;
      phase_watch = 1;
      play_case("quick", 0);
      phase_watch = 0;
      if (bad(phase_rises == 0, "phase_records"))
        error("no rpt_clk edge after rst_n");
    end

    // soft reset, with the 32nd data bit of its write sampled after an even or odd count of edges
    for (int i = 0; i < 2; i++) begin
      start_cells(1);
      #(10.0 * vid_period_ns);
      read_baseline("before soft reset with cells");
      fork
        spi.write(CONTROL, 32'h1);
      join_none
      hold_frame_until(40);
      @(clk_counted);
      if (clk_total % 2 != i % 2)
        @(clk_counted);
      #1.0;
      cell_ns.delete();
      cell_log = 1;
      spi.hold_edge = 0;
      @(spi.rising);
      count_edges_from_here(531);
      $display("%0.3f ns soft reset written after clk edge %0d", $realtime, clk_total);
      wait_spi_idle();
      wait_ready(2.0e5, "soft reset with cells");
      #(20.0 * vid_period_ns);
      stop_cells();
      spi.read(COUNTERS + 7'd1, value);
      expect_cells_taken("phase_soft_video", int'(value - baseline[1]), "cells after a soft reset");
      read_baseline("after soft reset with cells");
      phase_rises = 0;
      phase_watch = 1;
      play_case("quick", 0);
      phase_watch = 0;
      if (bad(phase_rises == 0, "phase_records"))
        error("no rpt_clk edge after a soft reset");
    end
  endtask

  // capture in test mode at 25 MHz, where rst_n changes only while clk is stopped
  task automatic test_mode_reset();
    clk_stop = 1;
    while (clk !== 1'b0 || $realtime - clk_fall_ns < 40.0)
      #1;
    rst_n = 1'b0;
    #0.01;
    if (rpt_clk !== 1'b0 || rpt_valid !== 1'b0 || rpt_d !== 12'(expected("mode_clear", 64'h0)))
      error($sformatf("rpt_clk %b, rpt_valid %b, rpt_d %03h as rst_n falls in test mode", rpt_clk, rpt_valid, rpt_d));
    #(reset_ns);
    rst_n = 1'b1;
    count_edges_from_here(-1);
    #40.0;
  endtask

  // one frame from edge 1, bit i of the frame sampled on clk edge i
  task automatic test_mode_frame(input logic [47:0] bits, input logic [31:0] data, input bit read);
    logic want;
    spi.drive_mosi(bits[47]);
    clk_stop = 0;
    for (int edge_number = 1; edge_number <= 60; edge_number++) begin
      wait_edge(edge_number);
      #2.0;
      spi.drive_mosi((edge_number < 48) ? bits[47 - edge_number] : 1'b0);
      want = (read && edge_number >= 16 && edge_number <= 47) ? data[47 - edge_number] : 1'b0;
      if (spi_miso !== (want ^ (broken == "mode_frame" && edge_number == 20)))
        error($sformatf("spi_miso is %b after clk edge %0d of a test-mode frame, expected %b", spi_miso, edge_number,
                        want));
    end
  endtask

  task automatic test_mode_pins();
    real func_period_ns;
    power_on();
    func_period_ns = period_ns;
    clk_stop = 1;
    while (clk !== 1'b0)
      #1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    period_ns = 40.0;
    receiver.period_ns = period_ns;
    video.stride = 4;
    irq_allowed = 0;
    receiver.allow_short = 1;

    // a read of ID with spi_cs_n high, served from edge 1
    test_mode_reset();
    test_mode_frame({1'b1, ID, 40'h0}, ID_VALUE, 1);

    // a write of IRQ_ENABLE bit 1 and a cell sampled on edge 509, which is dropped. The source
    // drives a word 5 ns after the edge before the one that samples it.
    test_mode_reset();
    test_mode_frame({1'b0, IRQ_ENABLE, 32'h2, 8'h0}, 32'h0, 0);
    wait_edge(508);
    #1.0;
    video.send(HIT_CELL);
    wait_edge(700);
    if (bad(irq !== 1'b0, "mode_early"))
      error("irq rose after a cell sampled on edge 509 in test mode");

    // the same with the cell on edge 510, which is taken and counted as early
    test_mode_reset();
    test_mode_frame({1'b0, IRQ_ENABLE, 32'h2, 8'h0}, 32'h0, 0);
    irq_allowed = 1;
    wait_edge((broken == "mode_video") ? 508 : 509);
    #1.0;
    video.send(HIT_CELL);
    wait_edge(700);
    if (irq !== 1'b1)
      error("irq did not rise after a cell sampled on edge 510 in test mode");
    irq_allowed = 0;

    // a case from edge 521, with rpt_clk and the launch at the pins
    test_mode_reset();
    irq_allowed = 1;
    test_mode_frame(48'h0, 32'h0, 0);
    wait_edge(520);
    #1.0;
    receiver.allow_short = 0;
    receiver.expect_case();
    phase_rises = 0;
    phase_watch = 2;
    start_case("quick");
    while (receiver.received < 1 || receiver.transfer < 4)
      @(clk_counted);
    phase_watch = 0;
    if (bad(phase_rises == 0, "mode_records"))
      error("no rpt_clk edge in test mode");

    // rst_n clears the report pins at once, with clk stopped in the record
    receiver.allow_short = 1;
    video.abort();
    test_mode_reset();

    // back to func mode
    clk_stop = 1;
    while (clk !== 1'b0)
      #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    period_ns = func_period_ns;
    receiver.period_ns = period_ns;
    video.stride = 1;
    #(reset_ns);
    clk_stop = 0;
    #(reset_ns);
    rst_n = 1'b1;
    irq_allowed = 0;
    clear_baseline();
    scratch = 32'h0;
    wait_ready(2.0e5, "after test mode");
    expect_reset_values("mode_exit", "after test mode");
    receiver.allow_short = 0;
    receiver.expect_nothing();
    play_case("quick", 0);
  endtask

  // resets at their minimum lengths together
  task automatic test_reset_min();
    logic [31:0] value;
    power_on();

    // rst_n falls as spi_cs_n rises after a write, and the next frame starts in rst_n
    spi.write(MEM_ADDR, 32'h0100_0011);
    fork
      begin
        spi.write(MEM_ADDR, 32'h0200_0022);
        spi.read(ID, fork_value);
      end
    join_none
    @(posedge spi_cs_n);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    clear_baseline();
    wait_spi_idle();
    if (fork_value != expected("min_rst_cs", 32'h0))
      error($sformatf("read that started in rst_n gives %08h", fork_value));
    expect_reg(ID, expected("min_rst_cs_next", ID_VALUE), "ID after rst_n and spi_cs_n");
    expect_reg(MEM_ADDR, expected("min_rst_cs_write", 32'h0), "MEM_ADDR after rst_n and spi_cs_n");
    wait_ready(2.0e5, "rst_n with spi_cs_n");

    // rst_n in each part of a soft reset
    for (int delay = 0; delay < 24; delay += 5) begin
      receiver.allow_short = 1;
      spi.write(GATE, 32'h0000_2000);
      fork
        spi.write(CONTROL, 32'h1);
      join_none
      hold_frame_at(40);
      spi.hold_edge = 0;
      @(spi.rising);
      repeat (delay)
        @(posedge clk);
      #1.0;
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      clear_baseline();
      wait_spi_idle();
      expect_reg(GATE, expected("min_rst_soft", GATE_RESET), "GATE after rst_n in a soft reset");
      wait_ready(2.0e5, "rst_n in a soft reset");
      expect_reg(CONTROL, expected("min_rst_soft_after", 32'h0), "CONTROL after rst_n in a soft reset");
      expect_reg(STATUS, expected("min_rst_soft_after", 32'h1), "STATUS after rst_n in a soft reset");
    end

    // all three: rst_n falls as the soft reset write's spi_cs_n rises, the next frame starts in it
    fork
      begin
        spi.write(CONTROL, 32'h1);
        spi.write(MEM_ADDR, 32'h0300_0033);
      end
    join_none
    @(posedge spi_cs_n);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    clear_baseline();
    wait_spi_idle();
    expect_reg(MEM_ADDR, expected("min_all", 32'h0), "MEM_ADDR after all three resets");
    wait_ready(2.0e5, "all three resets");
    expect_reset_values("min_all_regs", "after all three resets");
    receiver.allow_short = 0;
    receiver.expect_nothing();
    play_case("quick", 0);
  endtask

  // rst_n in each half of each clk cycle of two records, and in each cycle of SPI frames
  task automatic test_reset_cycles();
    power_on();
    for (int half = 0; half < 48; half++) begin
      restart_case("quick", "rst_n in a record");
      @(posedge rpt_clk);
      #(real'(half) * period_ns / 2.0 + 1.0);
      cut_by_rst("cycles_report", $sformatf("rst_n %0d half cycles into a record", half));
    end
    restart_case("quick", "after rst_n in records");
    finish_case("quick after rst_n in records");

    // write frames, with rst_n after each edge and in the clk cycles after the last. The bits
    // after the rise of rst_n are a frame of their own, a read of ID at some points, so spi_miso
    // is not checked in these frames.
    spi.check_miso = 0;
    for (int point = 0; point < 40 + 16; point++) begin
      fork_data = 32'h0003_0000 | 32'(point);
      fork
        spi.write(GATE, fork_data);
      join_none
      while (!spi.in_frame)
        #1;
      if (point <= 40) begin
        while (spi.edges < point)
          @(spi.rising);
        #((point % 2 == 0) ? 10.0 : 30.0);
      end else begin
        while (spi.edges < 40)
          @(spi.rising);
        repeat (point - 40)
          @(posedge clk);
        #1.0;
      end
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      wait_spi_idle();
      expect_reg(GATE, expected("cycles_write", GATE_RESET), $sformatf("GATE after rst_n at point %0d of a write", point));
    end
    spi.check_miso = 1;

    // read frames, with rst_n after each edge and in the clk cycles after the command byte
    for (int point = 0; point < 48 + 16; point++) begin
      logic [31:0] want;
      int kept;
      fork
        spi.read(ID, fork_value);
      join_none
      while (!spi.in_frame)
        #1;
      if (point <= 48) begin
        while (spi.edges < point)
          @(spi.rising);
        #((point % 2 == 0) ? 10.0 : 30.0);
        kept = (point <= 16) ? 0 : point - 16;
      end else begin
        while (spi.edges < 8)
          @(spi.rising);
        repeat (point - 48)
          @(posedge clk);
        #1.0;
        kept = 0;
      end
      want = (kept == 0) ? 32'h0 : ID_VALUE & ~((33'h1_0000_0000 >> kept) - 1);
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      wait_spi_idle();
      if (fork_value != expected("cycles_read", want))
        error($sformatf("read of ID with rst_n at point %0d gives %08h, expected %08h", point, fork_value, want));
      expect_reg(GATE, expected("cycles_read_next", GATE_RESET), $sformatf("GATE after rst_n at point %0d of a read", point));
    end
    wait_ready(2.0e5, "after rst_n in frames");
    clear_baseline();
    receiver.expect_nothing();
    play_case("quick", 0);
  endtask

  // the design starts from the simulator's random state, and only a reset of minimum length follows
  task automatic test_reset_random();
    logic [63:0] data;
    #5.0;
    rst_n = 1'b0;
    #(reset_ns - 0.01);
    if (bad(rpt_clk !== 1'b0 || rpt_valid !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0, "random_pins"))
      error($sformatf("rpt_clk %b, rpt_valid %b, irq %b, spi_miso %b at the end of rst_n", rpt_clk, rpt_valid, irq,
                      spi_miso));
    rpt_quiet = 1;
    #0.01;
    rst_n = 1'b1;
    receiver.enabled = 1;
    checks_on = 1;
    clear_baseline();

    // spi_cs_n has been low since time zero, so the first frame starts without a fall of it
    #(period_ns / 2.0);
    expect_reg(ID, expected("random_select", ID_VALUE), "first frame, spi_cs_n low from time zero");
    expect_bits(STATUS, 32'h3f, expected("random_walk", 32'h0), "STATUS in the walk from a random start");
    spi.write(GATE, 32'h00c3_5a1e);
    expect_reg(GATE, expected("random_select_write", 32'h00c3_5a1e), "GATE written after the first frame");
    spi.write(GATE, GATE_RESET);
    wait_ready(2.0e5, "random start");
    expect_reset_values("random_regs", "after rst_n from a random start");
    for (int macro = 1; macro <= 7; macro++)
      for (int i = 0; i < 2; i++) begin
        posted_read_idle(macro, (i == 0) ? 0 : (macro == 6 || macro == 7) ? 255 : 511, 1, data);
        if (data != expected("random_walk_macros", 64'h0))
          error($sformatf("macro %0d word %0d holds %016h after a random start", macro, i, data));
      end
    rpt_quiet = 0;
    play_case("quick", 0);
  endtask

  // frames in a long rst_n, and spi_cs_n held low through rst_n
  bit select_watch = 0;
  int late_edges = 0;
  logic [63:0] late_bits = 64'h0;

  always @(spi_miso or posedge spi_sclk)
    if (select_watch && rst_n === 1'b0 && bad(spi_miso !== 1'b0, "select_rst_miso"))
      error($sformatf("spi_miso is %b in rst_n, after spi_sclk edge %0d of a frame", spi_miso, spi.edges));

  // the workaround of a board with the first revision: spi_cs_n high for 40 ns before the first frame
  task automatic raise_select(input string what);
    logic [31:0] want;
    #(period_ns / 2.0);
    spi.drive_select(1'b1);
    #40.0;
    expect_reg(ID, expected("select_raised", ID_VALUE), {"ID, ", what});
    want = 32'h0055_0000 | (random32() & 32'hffff);
    spi.write(GATE, want);
    expect_reg(GATE, expected("select_raised_write", want), {"GATE written, ", what});
    spi.write(GATE, GATE_RESET);
  endtask

  task automatic test_reset_select();
    logic [31:0] value;

    // a write and a read wholly in rst_n, spi_cs_n rising before rst_n does
    receiver.allow_short = 1;
    rst_n = 1'b0;
    select_watch = 1;
    #(reset_ns / 2.0);
    spi.write(GATE, 32'h00a5_a5a5);
    spi.read(GATE, value);
    if (bad(value != 32'h0, "select_rst_read"))
      error($sformatf("read of GATE in rst_n gives %08h", value));
    #(reset_ns / 2.0);
    rst_n = 1'b1;
    select_watch = 0;
    clear_baseline();
    #(period_ns / 2.0);
    expect_reg(GATE, expected("select_rst_write", GATE_RESET), "GATE after a write in rst_n");
    expect_reg(ID, expected("select_rst_next", ID_VALUE), "ID after frames in rst_n");

    // spi_cs_n low through rst_n after no frame, a whole frame, and one or two edges in rst_n
    for (int history = 0; history < 4; history++) begin
      string what;
      select_watch = 1;
      case (history)
        0: begin
          what = "after spi_cs_n fell before rst_n";
          spi.drive_select(1'b0);
          #40.0;
          rst_n = 1'b0;
        end
        1: begin
          what = "after a whole frame with spi_cs_n left low";
          spi.keep_select = 1;
          spi.read(ID, value);
          spi.keep_select = 0;
          if (bad(value != ID_VALUE, "select_kept"))
            error($sformatf("read of ID that leaves spi_cs_n low gives %08h", value));
          rst_n = 1'b0;
        end
        default: begin
          what = $sformatf("after %0d spi_sclk edges in rst_n", history - 1);
          rst_n = 1'b0;
          #(reset_ns / 2.0);
          spi.keep_select = 1;
          spi.read_cut(ID, history - 1, value);
          spi.keep_select = 0;
        end
      endcase
      #(reset_ns);
      rst_n = 1'b1;
      select_watch = 0;
      clear_baseline();

      // the first frame needs no rise of spi_cs_n on this revision
      #(period_ns / 2.0);
      expect_reg(ID, expected("select_low_first", ID_VALUE), {"ID with spi_cs_n still low, ", what});
      raise_select(what);
    end

    // frames across the rise of rst_n: edges in rst_n are not counted, and the edges after the
    // rise are a frame from its first bit
    for (int late = 1; late <= 16; late += 5) begin
      logic [31:0] want;
      want = 32'h0066_0000 | 32'(late);
      late_edges = late;
      late_bits = {random32(), random32()};
      fork_data = want;
      rst_n = 1'b0;
      select_watch = 1;
      #(reset_ns / 2.0);
      fork
        spi.write_late(late_edges, late_bits, GATE, fork_data);
      join_none
      hold_frame_until(late + 1);
      #(reset_ns);
      rst_n = 1'b1;
      select_watch = 0;
      clear_baseline();
      #(period_ns / 2.0);
      spi.hold_edge = 0;
      wait_spi_idle();
      expect_reg(GATE, expected("select_late_write", want), $sformatf("GATE written after %0d edges in rst_n", late));

      late_bits = {random32(), random32()};
      rst_n = 1'b0;
      select_watch = 1;
      #(reset_ns / 2.0);
      fork
        spi.read_late(late_edges, late_bits, ID, fork_value);
      join_none
      hold_frame_until(late + 1);
      #(reset_ns);
      rst_n = 1'b1;
      select_watch = 0;
      clear_baseline();
      #(period_ns / 2.0);
      spi.hold_edge = 0;
      wait_spi_idle();
      if (bad(fork_value != ID_VALUE, "select_late_read"))
        error($sformatf("read of ID after %0d edges in rst_n gives %08h", late, fork_value));
    end
    expect_reg(GATE, expected("select_late_after", GATE_RESET), "GATE after the frames across rst_n");

    wait_ready(2.0e5, "reset_select");
    receiver.allow_short = 0;
    receiver.expect_nothing();
  endtask

  // plots of hit areas against the centre of mass of their cells. The amplitudes have a generator
  // and seed of their own, so the random cases repeat whatever +seed gives.
  int unsigned amplitude_state = 32'h2545_f491;

  function automatic logic [7:0] next_amplitude();
    amplitude_state ^= amplitude_state << 13;
    amplitude_state ^= amplitude_state >> 17;
    amplitude_state ^= amplitude_state << 5;
    return amplitude_state[7:0];
  endfunction

  // words from one sweep word to the next, for a sweep of N cells and at most one plot at its
  // start. vid_clk may run 1,000 ppm fast, so the count covers the gap at that rate.
  function automatic int sweep_words(input int cells);
    int gap;
    int words;
    gap = ((4 * cells > 56) ? 4 * cells : 56) + 64;
    words = int'($ceil(real'(gap) * 1.001 / 4.0));
    return (words < cells + 17) ? cells + 17 : words;
  endfunction

  task automatic put_idle(input int words);
    for (int i = 0; i < words; i++)
      video.put(16'h0000);
  endtask

  // Sweep k has its hits from range first_hit - slope k on. The break names of a case start with id.
  task automatic plot_case(input string name, input string id, input int sweeps, input int first_az,
                           input int cells, input int first_hit, input int hits, input int slope,
                           input bit random_amplitude);
    real sum_w;
    real sum_wr;
    real sum_wz;
    real centre_range;
    real centre_az;
    real angle;
    real want_x;
    real want_y;
    real distance;
    real tolerance;
    real limit;
    logic [95:0] record;
    int seen_x;
    int seen_y;
    int lowest_hit;
    int range_length;
    int sweep_gap;
    int close_gap;

    // case against the rules of the range cells and labeling
    lowest_hit = first_hit - slope * (sweeps - 1);
    range_length = first_hit + hits - lowest_hit;
    if (sweeps - 1 >= 512)
      fatal($sformatf("plot %s: azimuth extent %0d reaches the forced close at 512", name, sweeps - 1));
    if (lowest_hit < 0 || first_hit + hits > cells || cells > 2048)
      fatal($sformatf("plot %s: hits from %0d to %0d do not fit sweeps of %0d cells", name, lowest_hit,
                      first_hit + hits - 1, cells));
    if (ppm > 1000.0)
      fatal($sformatf("plot %s: vid_clk runs %0.0f ppm fast, above the limit of 1,000", name, ppm));
    sweep_gap = ((4 * cells > 56) ? 4 * cells : 56) + 64;
    close_gap = 56 + 64;
    if (real'(sweep_words(cells)) * vid_period_ns < real'(sweep_gap) * period_ns
        || real'(sweep_words(0)) * vid_period_ns < real'(close_gap) * period_ns
        || sweep_words(cells) - 1 - cells < 16)
      fatal($sformatf("plot %s: %0d and %0d words a sweep leave less than %0d and %0d cycles or 16 idle words",
                      name, sweep_words(cells), sweep_words(0), sweep_gap, close_gap));

    // video, with the true sums taken from the cells as they are put
    video.clear();
    sum_w = 0.0;
    sum_wr = 0.0;
    sum_wz = 0.0;
    for (int k = 0; k < sweeps; k++) begin
      int start;
      start = first_hit - slope * k;
      video.put(SWEEP_WORD | 16'((first_az + k) % 4096));
      for (int r = 0; r < cells; r++)
        if (r >= start && r < start + hits) begin
          logic [7:0] amplitude;
          amplitude = random_amplitude ? next_amplitude() : 8'd254;
          video.put(16'h1100 | 16'(amplitude));
          sum_w += real'(amplitude) + 1.0;
          sum_wr += (real'(amplitude) + 1.0) * real'(r);
          sum_wz += (real'(amplitude) + 1.0) * real'(k);
        end else
          video.put(16'h1000);
      put_idle(sweep_words(cells) - 1 - cells);
    end
    for (int i = 0; i < 3; i++) begin
      video.put(SWEEP_WORD | 16'((first_az + sweeps + i) % 4096));
      put_idle(sweep_words(0) - 1);
    end

    centre_range = sum_wr / sum_w;
    centre_az = real'(first_az) + sum_wz / sum_w;
    angle = centre_az * 2.0 * 3.14159265358979 / 4096.0;
    want_x = 8.0 * centre_range * $sin(angle);
    want_y = 8.0 * centre_range * $cos(angle);
    tolerance = (0.01 * real'(range_length) > 1.0) ? 0.01 * real'(range_length) : 1.0;

    // the plot starts a track, whose NEW report carries its position
    receiver.captured.delete();
    receiver.capture = 1;
    extend_watchdog(real'(video.count) * vid_period_ns * 1.5 + 1.0e6);
    video.start();
    video.wait_done();
    limit = $realtime + 5.0e5;
    while (receiver.captured.size() == 0 && $realtime < limit)
      #1000;
    #(quiet_ns);
    while (receiver.in_record())
      #100;
    receiver.capture = 0;

    if (bad(receiver.captured.size() != 1, {id, "_records"}))
      error($sformatf("plot %s: %0d records, expected one NEW", name, receiver.captured.size()));
    if (receiver.captured.size() == 0)
      return;
    record = receiver.captured[0];
    if (bad(record[95:92] != 4'd1, {id, "_type"}))
      error($sformatf("plot %s: first record has type %0d, expected 1 (NEW)", name, record[95:92]));
    seen_x = int'($signed(record[63:48]));
    seen_y = int'($signed(record[47:32]));
    distance = $sqrt((real'(seen_x) - want_x) * (real'(seen_x) - want_x)
                     + (real'(seen_y) - want_y) * (real'(seen_y) - want_y)) / 8.0;
    $display("%0.3f ns plot %s: centre range %0.3f azimuth %0.3f, expected x %0.2f y %0.2f, seen x %0d y %0d",
             $realtime, name, centre_range, centre_az, want_x, want_y, seen_x, seen_y);
    $display("%0.3f ns plot %s: distance %0.3f cells, tolerance %0.2f", $realtime, name, distance, tolerance);
    if (bad(distance > tolerance, {id, "_distance"}))
      error($sformatf("plot %s is %0.3f cells from the centre of mass, tolerance %0.2f", name, distance, tolerance));

    expect_reg(COUNTERS + 7'd0, expected({id, "_counters"}, 32'(sweeps + 3)), {"SWEEPS after plot ", name});
    expect_reg(COUNTERS + 7'd3, 32'h0, {"VIDEO_OVERFLOW after plot ", name});
    expect_reg(COUNTERS + 7'd5, 32'h0, {"LABELS_EXHAUSTED after plot ", name});
    expect_reg(COUNTERS + 7'd6, 32'h0, {"MERGES_REFUSED after plot ", name});
    expect_reg(COUNTERS + 7'd7, 32'h0, {"FORCED_CLOSES after plot ", name});
    expect_reg(COUNTERS + 7'd8, 32'h1, {"PLOTS after plot ", name});
  endtask

  task automatic next_plot_case();
    pulse_rst(0);
    wait_ready(2.0e5, "plot case");
    receiver.allow_short = 0;
  endtask

  task automatic test_plot_centroid();
    power_on();
    plot_case("30 sweeps", "plot", 30, 1000, 1400, 1300, 100, 0, 0);
    next_plot_case();
    plot_case("10 sweeps", "plot", 10, 1000, 1400, 1300, 100, 0, 0);
    next_plot_case();
    plot_case("random amplitudes", "plot", 30, 3000, 1100, 1000, 100, 0, 1);
  endtask

  task automatic test_plot_rain();
    power_on();
    plot_case("rain", "plot", 200, 2000, 1024, 0, 1024, 0, 1);
  endtask

  // each run starts one cell lower than the run before, so every sweep's new label is absorbed
  task automatic test_plot_slant();
    power_on();
    plot_case("slant", "plot_slant", 300, 1000, 1400, 1300, 100, 1, 0);
  endtask

  // STATUS read with its sampling edge stepped across the end of BIST. Every run starts 1 ns
  // after a rising clk edge, so a read placed a whole number of periods later samples on one edge
  // of clk and the next read on the edge after it.
  real bist_start_ns = 0.0;

  task automatic start_bist_on_edge();
    @(posedge clk);
    #1.0;
    bist_start_ns = $realtime;
    spi.write(CONTROL, 32'h2);
  endtask

  task automatic read_status_at(input int cycles, output logic [31:0] status);
    #(bist_start_ns + real'(cycles) * period_ns - $realtime);
    spi.read(STATUS, status);
  endtask

  task automatic test_bist_status();
    logic [31:0] status;
    real before_ns;
    real after_ns;
    real limit;
    int low;
    int high;
    int middle;
    int busy_reads;
    int done_reads;
    bit done_seen;
    int reads [logic [31:0]];
    power_on();
    extend_watchdog(5.0e6);

    // first poll, frame after frame
    start_bist_on_edge();
    status = 32'h0;
    before_ns = 0.0;
    after_ns = 0.0;
    limit = $realtime + 1.0e6;
    while (!status[2] && $realtime < limit) begin
      after_ns = $realtime - bist_start_ns;
      spi.read(STATUS, status);
      if (!status[2])
        before_ns = after_ns;
    end
    if (!status[2])
      fatal("bist_status: BIST did not end");

    // the first start, in whole periods, whose read shows done
    low = int'($floor(before_ns / period_ns)) - 1;
    high = int'($ceil(after_ns / period_ns)) + 1;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      wait_ready(2.0e5, "bist_status");
      start_bist_on_edge();
      read_status_at(middle, status);
      if (status[2])
        high = middle;
      else
        low = middle;
    end
    $display("%0.3f ns bist_status: first read that shows done starts %0d clk periods after the CONTROL write",
             $realtime, high);

    // 48 reads, one period apart, from 24 periods before that start
    busy_reads = 0;
    done_reads = 0;
    done_seen = 0;
    for (int step = 0; step < 48; step++) begin
      int offset;
      offset = high - 24 + step;
      wait_ready(2.0e5, "bist_status");
      start_bist_on_edge();
      read_status_at(offset, status);
      if (reads.exists(status))
        reads[status]++;
      else
        reads[status] = 1;
      if (bad(!status[1] && !status[2], "bist_status_state"))
        error($sformatf("bist_status: read at %0d periods shows STATUS %08h, neither BIST busy nor done", offset,
                        status));
      if (bad(status[2] && !status[3], "bist_status_pass"))
        error($sformatf("bist_status: read at %0d periods shows STATUS %08h, done without pass", offset, status));
      if (bad(status[0], "bist_status_ready"))
        error($sformatf("bist_status: read at %0d periods shows STATUS %08h, ready in BIST", offset, status));
      if (bad(done_seen && !status[2], "bist_status_order"))
        error($sformatf("bist_status: read at %0d periods shows STATUS %08h after an earlier read showed done",
                        offset, status));
      done_seen |= status[2];
      busy_reads += (status[1] && !status[2]);
      done_reads += status[2];
    end
    foreach (reads[value])
      $display("%0.3f ns bist_status: STATUS %08h in %0d of 48 reads", $realtime, value, reads[value]);
    if (bad(busy_reads == 0 || done_reads == 0, "bist_status_span"))
      error($sformatf("bist_status: %0d reads show busy and %0d done, so the reads do not span the end",
                      busy_reads, done_reads));

    wait_ready(2.0e5, "bist_status");
    expect_reg(BIST_RESULT, 32'h0, "BIST_RESULT after the stepped reads");
    expect_bits(STATUS, 32'h0f, 32'h0d, "STATUS after the stepped reads");
  endtask

  // These runs start from processes of their own. The sign-off's simulator inlines every task
  // into the process that calls it, and the sequencer's process would take many minutes to compile.
  int apart = 0;

  task automatic run_apart(input int number);
    apart = number;
    while (apart != 0)
      #100;
  endtask

  initial begin
    while (apart != 1)
      #100;
    test_reset_alone();
    apart = 0;
  end

  initial begin
    while (apart != 2)
      #100;
    test_reset_traffic();
    apart = 0;
  end

  initial begin
    while (apart != 3)
      #100;
    test_reset_first();
    apart = 0;
  end

  initial begin
    while (apart != 4)
      #100;
    test_reset_min();
    apart = 0;
  end

  initial begin
    while (apart != 5)
      #100;
    test_reset_cycles();
    apart = 0;
  end

  initial begin
    while (apart != 6)
      #100;
    test_reset_random();
    apart = 0;
  end

  initial begin
    while (apart != 7)
      #100;
    test_reset_phase();
    apart = 0;
  end

  initial begin
    while (apart != 8)
      #100;
    test_mode_pins();
    apart = 0;
  end

  initial begin
    while (apart != 9)
      #100;
    test_reset_select();
    apart = 0;
  end

  initial begin
    while (apart != 10)
      #100;
    test_plot_centroid();
    apart = 0;
  end

  initial begin
    while (apart != 11)
      #100;
    test_plot_rain();
    apart = 0;
  end

  initial begin
    while (apart != 12)
      #100;
    test_bist_status();
    apart = 0;
  end

  initial begin
    while (apart != 13)
      #100;
    test_plot_slant();
    apart = 0;
  end

  // a run that follows another in the same simulation starts from quiet pins
  task automatic settle();
    poll_stop();
    spi.hold_edge = 0;
    wait_spi_idle();
    video.abort();
    video.stop_at_sweep = 0;
    while (receiver.in_record())
      #100;
    #(4.0 * period_ns);
    receiver.allow_short = 0;
    receiver.expect_nothing();
    irq_allowed = 1;
    rpt_quiet = 0;
    fresh = 0;
  endtask

  // sequencer
  initial begin
    string names [$];
    int    start;
    string name;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 8.68;
    if ($value$plusargs("reset_ns=%f", reset_ns) == 0)
      reset_ns = 140.0;
    if ($value$plusargs("test=%s", test) == 0)
      test = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("cases=%s", cases_dir) == 0)
      cases_dir = "tests/cases";
    if ($value$plusargs("iterations=%d", iterations) == 0)
      iterations = 6;
    if ($value$plusargs("max_errors=%d", max_errors) == 0)
      max_errors = 25;
    if ($value$plusargs("break=%s", broken) == 0)
      broken = "";
    trace = $test$plusargs("trace");
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
    if (random_state == 0)
      random_state = 1;

    // vid_clk runs fast by the largest offset in the workload, slow or near nominal elsewhere
    case (test)
      "workload": ppm = 1000.0;
      "partial":  ppm = -700.0;
      "shapes":   ppm = 250.0;
      "tracks":   ppm = -150.0;
      default:    ppm = 400.0 - real'(random_below(800));
    endcase
    if ($value$plusargs("ppm=%f", ppm) == 0)
      ;
    vid_period_ns = 4.0 * period_ns / (1.0 + ppm * 1.0e-6);
    vid_phase_ns = 1.0 + random_fraction() * vid_period_ns;
    receiver.period_ns = period_ns;
    video.period_ns = vid_period_ns;
    $display("grodno_tb %s: clk %0.3f ns, vid_clk %0.4f ns (%0.0f ppm), rst_n low %0.3f ns, seed %0d", test,
             period_ns, vid_period_ns, ppm, reset_ns, seed);

    fork
      run_clk();
      run_vid_clk();
      run_watchdog();
    join_none

    // +test= may name several runs, played one after the other
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[n]) begin
      test = names[n];
      if (n > 0)
        settle();
      assoc_watch = test inside {"workload", "partial", "shapes", "tracks"};
      assoc_checks_run = 0;
      assoc_rounds_run = 0;
      case (test)
        "workload":      test_workload();
        "partial":       test_plain("partial", 1);
        "idle":          test_idle();
        "reset_rst":     test_reset_rst();
        "reset_soft":    test_reset_soft();
        "reset_spi":     test_reset_spi();
        "reset_combo":   test_reset_combo();
        "spi_regs":      test_spi_regs();
        "bist":          test_bist();
        "video_errors":  test_plain("video_errors", 0);
        "shapes":        test_plain("shapes", 0);
        "tracks":        test_tracks();
        "reset_alone":   run_apart(1);
        "reset_traffic": run_apart(2);
        "reset_first":   run_apart(3);
        "reset_min":     run_apart(4);
        "reset_cycles":  run_apart(5);
        "reset_random":  run_apart(6);
        "reset_phase":   run_apart(7);
        "test_mode":     run_apart(8);
        "reset_select":  run_apart(9);
        "plot_centroid": run_apart(10);
        "plot_rain":     run_apart(11);
        "bist_status":   run_apart(12);
        "plot_slant":    run_apart(13);
        default:         error({"unknown test ", test});
      endcase
      if (assoc_watch && assoc_checks_run == 0)
        error($sformatf("association time read after none of %0d rounds with records", assoc_rounds_run));
      receiver.final_check();
      $display("%0.3f ns %s done: %0d records, %0d discarded", $realtime, test, receiver.total,
               receiver.discarded);
    end
    if (irq_allowed == 0 && irq !== 1'b0)
      error("irq is high at the end");
    finish_run();
  end

endmodule
