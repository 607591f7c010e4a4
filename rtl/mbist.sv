module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [3:0]  inject,
  output logic        busy,
  output logic        done,
  output logic [8:0]  result,

  output logic [15:0] bist_cmd_lb0,
  output logic [15:0] bist_cmd_lb1,
  output logic [15:0] bist_cmd_mt,
  output logic [15:0] bist_cmd_ma0,
  output logic [15:0] bist_cmd_ma1,
  output logic [15:0] bist_cmd_tt0,
  output logic [15:0] bist_cmd_tt1,
  output logic [15:0] bist_cmd_pf,
  output logic [15:0] bist_cmd_rf,
  input  logic        bist_fail_lb0,
  input  logic        bist_fail_lb1,
  input  logic        bist_fail_mt,
  input  logic        bist_fail_ma0,
  input  logic        bist_fail_ma1,
  input  logic        bist_fail_tt0,
  input  logic        bist_fail_tt1,
  input  logic        bist_fail_pf,
  input  logic        bist_fail_rf,

  output logic        clock_request
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } state_t;

  logic        gated_clk;
  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  count;
  logic [8:0]  select;
  logic [8:0]  fail;
  logic [15:0] command;
  logic [15:0] command_next;

  logic        single;
  logic        descending;
  logic        op_write;
  logic        op_background;
  logic        op_invert;
  logic        element_end;
  logic        march_end;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign single        = (element == 3'd0) | (element == 3'd5);
  assign descending    = (element == 3'd3) | (element == 3'd4);
  assign op_write      = (element == 3'd0) | second;
  assign op_background = ((element == 3'd2) | (element == 3'd4)) ? ~second : (second & ~single);
  assign op_invert     = (element == 3'd1) & second;
  assign element_end   = (single | second) & (count == 9'd511);
  assign march_end     = element_end & (element == 3'd5);

  // command to the local stage of each wrapper (bist_cmd)
  //   15     enable, drives A_BIST_EN
  //   14     access, drives A_BIST_MEN
  //   13     write (1) or read (0)
  //   12     background, the value of every data bit written or expected on a read
  //   11     invert data bit 0 of a write, for fault injection
  //   10:9   reserved, 0
  //   8:0    word address (the 256-word wrappers skip addresses 256 to 511)
  // a read is compared in the wrapper three cycles after its command, and a mismatch
  // comes back as a one-cycle bist_fail pulse a cycle later. the wrapper stays out of
  // the pipeline reset while bit 15 is set, so bit 15 is held for six cycles after the
  // last access.
  always_comb begin
    command_next = '0;
    case (state)
      ENTER, LEAVE: begin
        command_next[15] = 1'b1;
      end
      MARCH: begin
        command_next[15]  = 1'b1;
        command_next[14]  = 1'b1;
        command_next[13]  = op_write;
        command_next[12]  = op_background;
        command_next[11]  = op_invert;
        command_next[8:0] = descending ? ~count : count;
      end
      default: ;
    endcase
  end

  assign clock_request = busy | start | done;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      wait_count <= '0;
      element    <= '0;
      second     <= 1'b0;
      count      <= '0;
      select     <= '0;
      fail       <= '0;
      result     <= '0;
      command    <= '0;
    end else begin
      done    <= 1'b0;
      command <= command_next;
      fail    <= {bist_fail_rf, bist_fail_pf, bist_fail_tt1, bist_fail_tt0, bist_fail_ma1,
                  bist_fail_ma0, bist_fail_mt, bist_fail_lb1, bist_fail_lb0};
      if (busy) begin
        result <= result | fail;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SETTLE;
            busy       <= 1'b1;
            wait_count <= '0;
            result     <= '0;
            select     <= 9'(1) << (inject - 4'd1);
            if (inject == 4'd0 || inject > 4'd9) begin
              select <= '0;
            end
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state      <= ENTER;
            wait_count <= '0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd1) begin
            state   <= MARCH;
            element <= '0;
            second  <= 1'b0;
            count   <= '0;
          end
        end
        MARCH: begin
          if (single | second) begin
            second <= 1'b0;
            count  <= count + 9'd1;
            if (element_end) begin
              element <= element + 3'd1;
            end
            if (march_end) begin
              state      <= LEAVE;
              wait_count <= '0;
            end
          end else begin
            second <= 1'b1;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd5) begin
            state      <= DRAIN;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd9) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // per-macro commands, fault injection on the named macro only
  assign bist_cmd_lb0 = {command[15:12], command[11] & select[0], command[10:0]};
  assign bist_cmd_lb1 = {command[15:12], command[11] & select[1], command[10:0]};
  assign bist_cmd_mt  = {command[15:12], command[11] & select[2], command[10:0]};
  assign bist_cmd_ma0 = {command[15:12], command[11] & select[3], command[10:0]};
  assign bist_cmd_ma1 = {command[15:12], command[11] & select[4], command[10:0]};
  assign bist_cmd_tt0 = {command[15:12], command[11] & select[5], command[10:0]};
  assign bist_cmd_tt1 = {command[15:12], command[11] & select[6], command[10:0]};
  assign bist_cmd_pf  = {command[15:12], command[11] & select[7], command[10:0]};
  assign bist_cmd_rf  = {command[15:12], command[11] & select[8], command[10:0]};

endmodule
