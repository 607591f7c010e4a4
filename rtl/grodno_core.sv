module grodno_core #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vid_clk,
  input  logic        vid_valid,
  input  logic        vid_sweep,
  input  logic [11:0] vid_d,

  output logic        rpt_clk,
  output logic        rpt_valid,
  output logic [11:0] rpt_d,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [3:0]  metal_revision
);

  // clocks and resets
  logic                   vid_clk_muxed;
  logic                   spi_clk_muxed;
  logic                   core_rst_n;
  logic                   vid_rst_n;
  logic                   pipe_rst_n;
  logic                   init_walk;
  logic [8:0]             init_addr;
  logic                   pipe_ready;
  logic                   soft_busy;
  logic                   soft_reset_start;

  // video cells
  logic                   cell_valid;
  logic                   cell_sweep;
  logic [11:0]            cell_az;
  logic [10:0]            cell_range;
  logic                   cell_hit;
  logic [7:0]             cell_amp;
  logic                   cell_ready;

  // labeler to moment accumulator
  logic                   cmd_valid;
  logic                   cmd_new;
  logic                   cmd_read;
  logic                   cmd_merge;
  logic                   cmd_keep_previous;
  logic [8:0]             cmd_label;
  logic [8:0]             cmd_read_label;
  logic [10:0]            cmd_range;
  logic [7:0]             cmd_amp;
  logic [11:0]            cmd_az;
  logic                   cmd_parity;
  logic                   forced_valid;
  logic [8:0]             forced_label;
  logic                   forced_parity;
  logic                   close_valid;
  logic                   close_marker;
  logic [8:0]             close_label;
  logic [11:0]            close_az;
  logic                   close_ready;

  // moment records
  logic                   rec_valid;
  logic                   rec_marker;
  logic [127:0]           rec_data;
  logic [11:0]            rec_az;
  logic                   rec_ready;

  // plot queue
  logic                   pq_wr_valid;
  logic [31:0]            pq_wr_word;
  logic                   pq_wr_ready;
  logic [9:0]             pq_count;
  logic                   pq_rd_req;
  logic [8:0]             pq_rd_offset;
  logic                   pq_rd_valid;
  logic [31:0]            pq_rd_word;
  logic                   pq_release;
  logic [9:0]             pq_release_words;

  // association and track table
  logic [31:0]            gate;
  logic                   candidate_req;
  logic [7:0]             candidate_slot;
  logic                   candidate_grant;
  logic [95:0]            table_rdata;
  logic                   table_write;
  logic                   stream_active;
  logic                   result_start;
  logic [LANES-1:0]       result_decided;
  logic [LANES-1:0]       result_update;
  logic [LANES-1:0]       result_new;
  logic [LANES-1:0][7:0]  result_slot;
  logic [LANES-1:0][15:0] result_x;
  logic [LANES-1:0][15:0] result_y;
  logic [3:0]             result_sector;
  logic                   filter_idle;
  logic                   manager_idle;
  logic [15:0]            free_slots;
  logic                   maintenance_start;
  logic [3:0]             maintenance_sector;
  logic                   manager_req;
  logic                   manager_write;
  logic [7:0]             manager_slot;
  logic [95:0]            manager_wdata;
  logic                   manager_grant;
  logic                   manager_report;
  logic [75:0]            manager_report_data;
  logic [2:0]             report_free;

  // reports
  logic                   rep_valid;
  logic [95:0]            rep_record;
  logic                   rep_ready;
  logic                   rq_valid;
  logic [31:0]            rq_word;
  logic                   rq_first;
  logic                   rq_pop;

  // host interface
  logic                   reg_write;
  logic                   reg_read;
  logic [6:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   host_rd_req;
  logic [3:0]             host_rd_macro;
  logic [8:0]             host_rd_addr;
  logic                   host_rd_done;
  logic [63:0]            host_rd_data;
  logic                   labeler_rd_done;
  logic [63:0]            labeler_rd_data;
  logic                   moment_rd_done;
  logic [63:0]            moment_rd_data;
  logic                   plot_rd_done;
  logic [63:0]            plot_rd_data;
  logic                   track_rd_done;
  logic [63:0]            track_rd_data;
  logic                   report_rd_done;
  logic [63:0]            report_rd_data;

  // events
  logic                   ev_sweep;
  logic                   ev_cell_early;
  logic                   ev_cell_late;
  logic                   ev_video_overflow;
  logic                   ev_malformed;
  logic                   ev_label_exhausted;
  logic                   ev_merge_refused;
  logic                   ev_forced_close;
  logic                   ev_plot;
  logic                   ev_init_refused;
  logic                   ev_move_blocked;
  logic                   ev_track_lost;
  logic                   ev_report_dropped;
  logic                   ev_round_done;
  logic [15:0]            assoc_cycles;
  logic [8:0]             tracks_live;

  // memory bist
  logic                   bist_start;
  logic [3:0]             bist_inject;
  logic                   bist_busy;
  logic                   bist_done;
  logic [8:0]             bist_result;
  logic [15:0]            bist_cmd_lb0;
  logic [15:0]            bist_cmd_lb1;
  logic [15:0]            bist_cmd_mt;
  logic [15:0]            bist_cmd_ma0;
  logic [15:0]            bist_cmd_ma1;
  logic [15:0]            bist_cmd_tt0;
  logic [15:0]            bist_cmd_tt1;
  logic [15:0]            bist_cmd_pf;
  logic [15:0]            bist_cmd_rf;
  logic                   bist_fail_lb0;
  logic                   bist_fail_lb1;
  logic                   bist_fail_mt;
  logic                   bist_fail_ma0;
  logic                   bist_fail_ma1;
  logic                   bist_fail_tt0;
  logic                   bist_fail_tt1;
  logic                   bist_fail_pf;
  logic                   bist_fail_rf;

  // branch clocks
  logic                   labeler_clk;
  logic                   centroid_clk;
  logic                   assoc_clk;
  logic                   track_clk;
  logic                   queue_clk;
  logic                   host_clk;
  logic                   pipeline_test_enable;
  logic                   video_request;
  logic                   labeler_request;
  logic                   moment_request;
  logic                   centroid_request;
  logic                   assoc_request;
  logic                   filter_request;
  logic                   manager_request;
  logic                   plot_request;
  logic                   report_request;
  logic                   tx_request;
  logic                   spi_request;
  logic                   regs_request;
  logic                   bist_request;

  clock_reset u_clock_reset (
    .clk              (clk),
    .vid_clk          (vid_clk),
    .spi_sclk         (spi_sclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .soft_reset_start (soft_reset_start),
    .bist_busy        (bist_busy),
    .vid_clk_muxed    (vid_clk_muxed),
    .spi_clk_muxed    (spi_clk_muxed),
    .core_rst_n       (core_rst_n),
    .vid_rst_n        (vid_rst_n),
    .pipe_rst_n       (pipe_rst_n),
    .init_walk        (init_walk),
    .init_addr        (init_addr),
    .pipe_ready       (pipe_ready),
    .soft_busy        (soft_busy)
  );

  // while rst_n holds the core in reset the pipeline's gates pass clk and its macros stay
  // disabled, as in scan shift. a random start can leave the pipeline reset low from time
  // zero, and a simulator then sees no reset edge, so the registers take it on these edges.
  assign pipeline_test_enable = scan_en | ~core_rst_n;

  // branch gates, one for each unit group. A unit's clock request covers the enables of all
  // its own gates, so every register keeps its edges.
  clock_gate u_labeler_branch_gate (
    .clk         (clk),
    .enable      (video_request | labeler_request | moment_request),
    .test_enable (pipeline_test_enable),
    .gated_clk   (labeler_clk)
  );

  clock_gate u_centroid_branch_gate (
    .clk         (clk),
    .enable      (centroid_request),
    .test_enable (pipeline_test_enable),
    .gated_clk   (centroid_clk)
  );

  clock_gate u_assoc_branch_gate (
    .clk         (clk),
    .enable      (assoc_request),
    .test_enable (pipeline_test_enable),
    .gated_clk   (assoc_clk)
  );

  clock_gate u_track_branch_gate (
    .clk         (clk),
    .enable      (filter_request | manager_request),
    .test_enable (pipeline_test_enable),
    .gated_clk   (track_clk)
  );

  clock_gate u_queue_branch_gate (
    .clk         (clk),
    .enable      (plot_request | report_request | tx_request),
    .test_enable (pipeline_test_enable),
    .gated_clk   (queue_clk)
  );

  clock_gate u_host_branch_gate (
    .clk         (clk),
    .enable      (spi_request | regs_request | bist_request),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  video_rx u_video_rx (
    .clk               (labeler_clk),
    .free_clk          (clk),
    .rst_n             (pipe_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .init_walk         (init_walk),
    .vid_clk           (vid_clk_muxed),
    .vid_rst_n         (vid_rst_n),
    .vid_valid         (vid_valid),
    .vid_sweep         (vid_sweep),
    .vid_d             (vid_d),
    .cell_valid        (cell_valid),
    .cell_sweep        (cell_sweep),
    .cell_az           (cell_az),
    .cell_range        (cell_range),
    .cell_hit          (cell_hit),
    .cell_amp          (cell_amp),
    .cell_ready        (cell_ready),
    .ev_sweep          (ev_sweep),
    .ev_cell_early     (ev_cell_early),
    .ev_cell_late      (ev_cell_late),
    .ev_video_overflow (ev_video_overflow),
    .ev_malformed      (ev_malformed),
    .clock_request     (video_request)
  );

  labeler u_labeler (
    .clk                (labeler_clk),
    .rst_n              (pipe_rst_n),
    .scan_en            (pipeline_test_enable),
    .init_walk          (init_walk),
    .init_addr          (init_addr),
    .cell_valid         (cell_valid),
    .cell_sweep         (cell_sweep),
    .cell_az            (cell_az),
    .cell_range         (cell_range),
    .cell_hit           (cell_hit),
    .cell_amp           (cell_amp),
    .cell_ready         (cell_ready),
    .cmd_valid          (cmd_valid),
    .cmd_new            (cmd_new),
    .cmd_read           (cmd_read),
    .cmd_merge          (cmd_merge),
    .cmd_keep_previous  (cmd_keep_previous),
    .cmd_label          (cmd_label),
    .cmd_read_label     (cmd_read_label),
    .cmd_range          (cmd_range),
    .cmd_amp            (cmd_amp),
    .cmd_az             (cmd_az),
    .cmd_parity         (cmd_parity),
    .forced_valid       (forced_valid),
    .forced_label       (forced_label),
    .forced_parity      (forced_parity),
    .close_valid        (close_valid),
    .close_marker       (close_marker),
    .close_label        (close_label),
    .close_az           (close_az),
    .close_ready        (close_ready),
    .host_rd_req        (host_rd_req),
    .host_rd_macro      (host_rd_macro),
    .host_rd_addr       (host_rd_addr),
    .host_rd_done       (labeler_rd_done),
    .host_rd_data       (labeler_rd_data),
    .bist_cmd_lb0       (bist_cmd_lb0),
    .bist_cmd_lb1       (bist_cmd_lb1),
    .bist_cmd_mt        (bist_cmd_mt),
    .bist_fail_lb0      (bist_fail_lb0),
    .bist_fail_lb1      (bist_fail_lb1),
    .bist_fail_mt       (bist_fail_mt),
    .ev_label_exhausted (ev_label_exhausted),
    .ev_merge_refused   (ev_merge_refused),
    .clock_request      (labeler_request)
  );

  moment_acc u_moment_acc (
    .clk               (labeler_clk),
    .rst_n             (pipe_rst_n),
    .scan_en           (pipeline_test_enable),
    .init_walk         (init_walk),
    .init_addr         (init_addr),
    .cmd_valid         (cmd_valid),
    .cmd_new           (cmd_new),
    .cmd_read          (cmd_read),
    .cmd_merge         (cmd_merge),
    .cmd_keep_previous (cmd_keep_previous),
    .cmd_label         (cmd_label),
    .cmd_read_label    (cmd_read_label),
    .cmd_range         (cmd_range),
    .cmd_amp           (cmd_amp),
    .cmd_az            (cmd_az),
    .cmd_parity        (cmd_parity),
    .forced_valid      (forced_valid),
    .forced_label      (forced_label),
    .forced_parity     (forced_parity),
    .close_valid       (close_valid),
    .close_marker      (close_marker),
    .close_label       (close_label),
    .close_az          (close_az),
    .close_ready       (close_ready),
    .rec_valid         (rec_valid),
    .rec_marker        (rec_marker),
    .rec_data          (rec_data),
    .rec_az            (rec_az),
    .rec_ready         (rec_ready),
    .host_rd_req       (host_rd_req),
    .host_rd_macro     (host_rd_macro),
    .host_rd_addr      (host_rd_addr),
    .host_rd_done      (moment_rd_done),
    .host_rd_data      (moment_rd_data),
    .bist_cmd_ma0      (bist_cmd_ma0),
    .bist_cmd_ma1      (bist_cmd_ma1),
    .bist_fail_ma0     (bist_fail_ma0),
    .bist_fail_ma1     (bist_fail_ma1),
    .ev_forced_close   (ev_forced_close),
    .clock_request     (moment_request)
  );

  centroid u_centroid (
    .clk           (centroid_clk),
    .rst_n         (pipe_rst_n),
    .scan_en       (pipeline_test_enable),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_marker    (rec_marker),
    .rec_data      (rec_data),
    .rec_az        (rec_az),
    .pq_wr_valid   (pq_wr_valid),
    .pq_wr_word    (pq_wr_word),
    .pq_wr_ready   (pq_wr_ready),
    .ev_plot       (ev_plot),
    .clock_request (centroid_request)
  );

  plot_queue u_plot_queue (
    .clk              (queue_clk),
    .rst_n            (pipe_rst_n),
    .scan_en          (pipeline_test_enable),
    .pq_wr_valid      (pq_wr_valid),
    .pq_wr_word       (pq_wr_word),
    .pq_wr_ready      (pq_wr_ready),
    .pq_count         (pq_count),
    .pq_rd_req        (pq_rd_req),
    .pq_rd_offset     (pq_rd_offset),
    .pq_rd_valid      (pq_rd_valid),
    .pq_rd_word       (pq_rd_word),
    .pq_release       (pq_release),
    .pq_release_words (pq_release_words),
    .host_rd_req      (host_rd_req),
    .host_rd_macro    (host_rd_macro),
    .host_rd_addr     (host_rd_addr),
    .host_rd_done     (plot_rd_done),
    .host_rd_data     (plot_rd_data),
    .bist_cmd_pf      (bist_cmd_pf),
    .bist_fail_pf     (bist_fail_pf),
    .clock_request    (plot_request)
  );

  assoc #(
    .LANES (LANES)
  ) u_assoc (
    .clk                (assoc_clk),
    .rst_n              (pipe_rst_n),
    .scan_en            (pipeline_test_enable),
    .init_walk          (init_walk),
    .gate               (gate),
    .pq_count           (pq_count),
    .pq_rd_valid        (pq_rd_valid),
    .pq_rd_word         (pq_rd_word),
    .pq_rd_req          (pq_rd_req),
    .pq_rd_offset       (pq_rd_offset),
    .pq_release         (pq_release),
    .pq_release_words   (pq_release_words),
    .candidate_req      (candidate_req),
    .candidate_slot     (candidate_slot),
    .candidate_grant    (candidate_grant),
    .table_rdata        (table_rdata),
    .table_write        (table_write),
    .stream_active      (stream_active),
    .result_start       (result_start),
    .result_decided     (result_decided),
    .result_update      (result_update),
    .result_new         (result_new),
    .result_slot        (result_slot),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_sector      (result_sector),
    .filter_idle        (filter_idle),
    .manager_idle       (manager_idle),
    .free_slots         (free_slots),
    .maintenance_start  (maintenance_start),
    .maintenance_sector (maintenance_sector),
    .ev_round_done      (ev_round_done),
    .assoc_cycles       (assoc_cycles),
    .clock_request      (assoc_request)
  );

  track_filter #(
    .LANES (LANES)
  ) u_track_filter (
    .clk                 (track_clk),
    .rst_n               (pipe_rst_n),
    .scan_en             (pipeline_test_enable),
    .init_walk           (init_walk),
    .init_addr           (init_addr),
    .candidate_req       (candidate_req),
    .candidate_slot      (candidate_slot),
    .candidate_grant     (candidate_grant),
    .stream_active       (stream_active),
    .table_rdata         (table_rdata),
    .table_write         (table_write),
    .result_start        (result_start),
    .result_decided      (result_decided),
    .result_update       (result_update),
    .result_slot         (result_slot),
    .result_x            (result_x),
    .result_y            (result_y),
    .filter_idle         (filter_idle),
    .manager_req         (manager_req),
    .manager_write       (manager_write),
    .manager_slot        (manager_slot),
    .manager_wdata       (manager_wdata),
    .manager_grant       (manager_grant),
    .manager_report      (manager_report),
    .manager_report_data (manager_report_data),
    .report_free         (report_free),
    .round_done          (ev_round_done),
    .rep_valid           (rep_valid),
    .rep_record          (rep_record),
    .rep_ready           (rep_ready),
    .host_rd_req         (host_rd_req),
    .host_rd_macro       (host_rd_macro),
    .host_rd_addr        (host_rd_addr),
    .host_rd_done        (track_rd_done),
    .host_rd_data        (track_rd_data),
    .bist_cmd_tt0        (bist_cmd_tt0),
    .bist_fail_tt0       (bist_fail_tt0),
    .bist_cmd_tt1        (bist_cmd_tt1),
    .bist_fail_tt1       (bist_fail_tt1),
    .clock_request       (filter_request)
  );

  track_mgr #(
    .LANES (LANES)
  ) u_track_mgr (
    .clk                 (track_clk),
    .rst_n               (pipe_rst_n),
    .scan_en             (pipeline_test_enable),
    .init_walk           (init_walk),
    .result_start        (result_start),
    .result_new          (result_new),
    .result_x            (result_x),
    .result_y            (result_y),
    .result_sector       (result_sector),
    .filter_idle         (filter_idle),
    .manager_idle        (manager_idle),
    .free_slots          (free_slots),
    .maintenance_start   (maintenance_start),
    .maintenance_sector  (maintenance_sector),
    .manager_req         (manager_req),
    .manager_write       (manager_write),
    .manager_slot        (manager_slot),
    .manager_wdata       (manager_wdata),
    .manager_grant       (manager_grant),
    .table_rdata         (table_rdata),
    .manager_report      (manager_report),
    .manager_report_data (manager_report_data),
    .report_free         (report_free),
    .ev_init_refused     (ev_init_refused),
    .ev_move_blocked     (ev_move_blocked),
    .ev_track_lost       (ev_track_lost),
    .tracks_live         (tracks_live),
    .clock_request       (manager_request)
  );

  report_queue u_report_queue (
    .clk               (queue_clk),
    .rst_n             (pipe_rst_n),
    .scan_en           (pipeline_test_enable),
    .rep_valid         (rep_valid),
    .rep_record        (rep_record),
    .rep_ready         (rep_ready),
    .ev_report_dropped (ev_report_dropped),
    .rq_valid          (rq_valid),
    .rq_word           (rq_word),
    .rq_first          (rq_first),
    .rq_pop            (rq_pop),
    .host_rd_req       (host_rd_req),
    .host_rd_macro     (host_rd_macro),
    .host_rd_addr      (host_rd_addr),
    .host_rd_done      (report_rd_done),
    .host_rd_data      (report_rd_data),
    .bist_cmd_rf       (bist_cmd_rf),
    .bist_fail_rf      (bist_fail_rf),
    .clock_request     (report_request)
  );

  report_tx u_report_tx (
    .clk           (queue_clk),
    .free_clk      (clk),
    .rst_n         (pipe_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .init_walk     (init_walk),
    .rq_valid      (rq_valid),
    .rq_word       (rq_word),
    .rq_first      (rq_first),
    .rq_pop        (rq_pop),
    .rpt_clk       (rpt_clk),
    .rpt_valid     (rpt_valid),
    .rpt_d         (rpt_d),
    .clock_request (tx_request)
  );

  // host interface
  spi_slave u_spi_slave (
    .clk           (host_clk),
    .free_clk      (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .spi_clk       (spi_clk_muxed),
    .spi_rst_n     (rst_n),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .miso          (spi_miso),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .clock_request (spi_request)
  );

  // the owners answer only for their own macros, so the read bus is an or
  assign host_rd_done = labeler_rd_done | moment_rd_done | plot_rd_done | track_rd_done | report_rd_done;
  assign host_rd_data = labeler_rd_data | moment_rd_data | plot_rd_data | track_rd_data | report_rd_data;

  host_regs u_host_regs (
    .clk                (host_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .soft_reset_start   (soft_reset_start),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject),
    .soft_busy          (soft_busy),
    .pipe_ready         (pipe_ready),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .gate               (gate),
    .irq                (irq),
    .ev_sweep           (ev_sweep),
    .ev_cell_early      (ev_cell_early),
    .ev_cell_late       (ev_cell_late),
    .ev_video_overflow  (ev_video_overflow),
    .ev_malformed       (ev_malformed),
    .ev_label_exhausted (ev_label_exhausted),
    .ev_merge_refused   (ev_merge_refused),
    .ev_forced_close    (ev_forced_close),
    .ev_plot            (ev_plot),
    .ev_init_refused    (ev_init_refused),
    .ev_move_blocked    (ev_move_blocked),
    .ev_track_lost      (ev_track_lost),
    .ev_report_dropped  (ev_report_dropped),
    .ev_round_done      (ev_round_done),
    .assoc_cycles       (assoc_cycles),
    .tracks_live        (tracks_live),
    .host_rd_req        (host_rd_req),
    .host_rd_macro      (host_rd_macro),
    .host_rd_addr       (host_rd_addr),
    .host_rd_done       (host_rd_done),
    .host_rd_data       (host_rd_data),
    .metal_revision     (metal_revision),
    .clock_request      (regs_request)
  );

  mbist u_mbist (
    .clk           (host_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .inject        (bist_inject),
    .busy          (bist_busy),
    .done          (bist_done),
    .result        (bist_result),
    .bist_cmd_lb0  (bist_cmd_lb0),
    .bist_cmd_lb1  (bist_cmd_lb1),
    .bist_cmd_mt   (bist_cmd_mt),
    .bist_cmd_ma0  (bist_cmd_ma0),
    .bist_cmd_ma1  (bist_cmd_ma1),
    .bist_cmd_tt0  (bist_cmd_tt0),
    .bist_cmd_tt1  (bist_cmd_tt1),
    .bist_cmd_pf   (bist_cmd_pf),
    .bist_cmd_rf   (bist_cmd_rf),
    .bist_fail_lb0 (bist_fail_lb0),
    .bist_fail_lb1 (bist_fail_lb1),
    .bist_fail_mt  (bist_fail_mt),
    .bist_fail_ma0 (bist_fail_ma0),
    .bist_fail_ma1 (bist_fail_ma1),
    .bist_fail_tt0 (bist_fail_tt0),
    .bist_fail_tt1 (bist_fail_tt1),
    .bist_fail_pf  (bist_fail_pf),
    .bist_fail_rf  (bist_fail_rf),
    .clock_request (bist_request)
  );

endmodule
