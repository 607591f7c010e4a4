module report_tx (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        init_walk,

  input  logic        rq_valid,
  input  logic [31:0] rq_word,
  input  logic        rq_first,
  output logic        rq_pop,

  output logic        rpt_clk,
  output logic        rpt_valid,
  output logic [11:0] rpt_d,

  output logic        clock_request
);

  logic        clk_inverted;
  logic        divider_clk;
  logic        launch_clk;
  logic        launch_gated_clk;
  logic        control_clk;
  logic        word_clk;

  logic        request_meta;
  logic        request_sync;
  logic        tx_rst_q;
  logic        tx_rst_n;

  logic        parity;
  logic        rpt_launch;
  logic        tick;
  logic        clock_on;

  logic        sending;
  logic [1:0]  word_index;
  logic [1:0]  part;
  logic [1:0]  tail;
  logic        last_transfer;
  logic        start;
  logic        fetch;
  logic [31:0] word;
  logic        next_valid;
  logic [11:0] next_d;
  logic [11:0] transfer;
  logic        control_active;
  logic        launch_active;

  // test clocks
  // the dividers and the reset delay stay on the free-running clock, because a gate would
  // move the phase of rpt_clk and hold up the reset of the output registers
  assign clk_inverted = ~free_clk;

  clock_mux u_divider_mux (
    .clk0    (clk_inverted),
    .clk1    (free_clk),
    .select  (test_mode),
    .clk_out (divider_clk)
  );

  clock_mux u_launch_mux (
    .clk0    (rpt_launch),
    .clk1    (free_clk),
    .select  (test_mode),
    .clk_out (launch_clk)
  );

  // reset of the output registers, taken on a clk edge
  // the pipeline reset stops the sequencer at once, which lets rpt_clk finish its high
  // phase and stay low. the output registers follow three edges later through these
  // flops, which carry no reset so that the delay also holds while rst_n is low.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge free_clk) begin
    request_meta <= rst_n;
    request_sync <= request_meta;
    tx_rst_q     <= request_sync;
  end
  /* verilator lint_on SYNCASYNCNET */

  reset_mux u_reset_bypass (
    .functional_rst_n (tx_rst_q),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (tx_rst_n)
  );

  // rpt_clk and rpt_launch dividers
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  always_ff @(posedge divider_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rpt_launch <= 1'b0;
    end else begin
      rpt_launch <= parity;
    end
  end

  // transfers are loaded on the edges where rpt_clk rises
  assign tick          = ~parity;
  assign clock_on      = sending | (tail != 2'd0);
  assign last_transfer = (word_index == 2'd2) & (part == 2'd2);
  assign start         = parity & ~sending & rq_valid & rq_first & ~init_walk;
  assign fetch         = start | (parity & sending & (part == 2'd0) & (word_index != 2'd0));

  always_comb begin
    case (part)
      2'd0:    transfer = {word_index == 2'd0, word_index, 1'b0, word[31:24]};
      2'd1:    transfer = word[23:12];
      default: transfer = word[11:0];
    endcase
  end

  assign control_active = clock_on | rq_valid | rq_pop | rpt_clk | next_valid;
  assign clock_request  = control_active;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rpt_clk <= 1'b0;
    end else begin
      rpt_clk <= clock_on & tick;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_pop     <= 1'b0;
      sending    <= 1'b0;
      word_index <= '0;
      part       <= '0;
      tail       <= '0;
      next_valid <= 1'b0;
      next_d     <= '0;
    end else begin
      rq_pop <= fetch;
      if (start) begin
        sending    <= 1'b1;
        word_index <= '0;
        part       <= '0;
      end
      if (tick) begin
        if (sending) begin
          next_valid <= 1'b1;
          next_d     <= transfer;
          if (part == 2'd2) begin
            part       <= '0;
            word_index <= word_index + 2'd1;
          end else begin
            part <= part + 2'd1;
          end
          if (last_transfer) begin
            sending <= 1'b0;
            tail    <= 2'd2;
          end
        end else begin
          next_valid <= 1'b0;
          next_d     <= '0;
          if (tail != 2'd0) begin
            tail <= tail - 2'd1;
          end
        end
      end
    end
  end

  // word hold
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= rq_word;
    end
  end

  // output registers on rpt_launch
  assign launch_active = clock_on | next_valid;

  clock_gate u_launch_gate (
    .clk         (launch_clk),
    .enable      (launch_active),
    .test_enable (scan_en),
    .gated_clk   (launch_gated_clk)
  );

  always_ff @(posedge launch_gated_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rpt_valid <= 1'b0;
      rpt_d     <= '0;
    end else begin
      rpt_valid <= next_valid;
      rpt_d     <= next_d;
    end
  end

endmodule
