// March C- memory BIST for all eleven SRAMs in parallel through their BIST ports. The
// sequencer runs the six March elements once with background 0 and once with
// 0x5555_5555_5555_5555, one operation per cycle. Each macro group (one macro row as
// placed) gets the operation from its own broadcast register, and compares its read data
// two cycles later against its own copy of the expected pattern.
module wfc_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          bist_request,
  output logic          bist_exited,
  output logic          bist_mode_q,

  output logic [3:0]       bist_men,
  output logic [3:0]       bist_wen,
  output logic [3:0]       bist_ren,
  output logic [3:0][9:0]  bist_addr,
  output logic [3:0][1:0]  bist_pattern,

  input  logic [703:0]  macro_rdata,

  output logic          bist_done,
  output logic          bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    DONE,
    LEAVE,
    EXIT
  } state_t;

  // Macro groups as placed: IBUF, frame buffers, layer states, gains
  localparam int GROUPS = 4;
  localparam int MACROS = 11;

  function automatic int group_of(input int macro);
    if (macro == 0) begin
      return 0;
    end else if (macro < 5) begin
      return 1;
    end else if (macro < 7) begin
      return 2;
    end
    return 3;
  endfunction

  logic gated_clk;

  state_t      state_q;
  logic        background_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [9:0]  addr_q;
  logic [1:0]  leave_q;
  logic [2:0]  drain_q;
  logic        exited_q;
  logic        done_q;
  logic        fail_q;

  logic [GROUPS-1:0]      bcast_men_q;
  logic [GROUPS-1:0]      bcast_wen_q;
  logic [GROUPS-1:0]      bcast_ren_q;
  logic [9:0]             bcast_addr_q [GROUPS];
  logic [1:0]             bcast_din_q [GROUPS];
  logic [1:0]             bcast_pattern_q [GROUPS];

  logic [GROUPS-1:0]      check_d1_q;
  logic [GROUPS-1:0]      check_d2_q;
  logic [1:0]             pattern_d1_q [GROUPS];
  logic [1:0]             pattern_d2_q [GROUPS];
  logic [MACROS-1:0]      mismatch_q;

  logic       op_valid;
  logic       op_read;
  logic       op_value;
  logic       op_up;
  logic       last_op;
  logic       last_addr;
  logic [1:0] op_pattern;

  // Sequencer clock runs while BIST is requested or still winding down
  wfc_clock_gate u_cg (
    .clk         (clk),
    .enable      (bist_request | (state_q != IDLE) | exited_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 any r0
  always_comb begin
    op_up    = (element_q < 3'd3) | (element_q == 3'd5);
    op_read  = 1'b0;
    op_value = 1'b0;
    case (element_q)
      3'd0: begin
        op_read  = 1'b0;
        op_value = 1'b0;
      end
      3'd1, 3'd3: begin
        op_read  = !second_q;
        op_value = second_q;
      end
      3'd2, 3'd4: begin
        op_read  = !second_q;
        op_value = !second_q;
      end
      default: begin
        op_read  = 1'b1;
        op_value = 1'b0;
      end
    endcase
  end

  assign op_valid   = (state_q == RUN) & bist_request;
  assign last_addr  = op_up ? (addr_q == 10'd1023) : (addr_q == 10'd0);
  assign last_op    = last_addr & ((element_q == 3'd0) | (element_q == 3'd5) | second_q);

  // Odd and even data bits of the pattern, with 0x5555 for value 0 in background 1
  assign op_pattern = {op_value, op_value ^ background_q};

  // Sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      background_q <= 1'b0;
      element_q    <= '0;
      second_q     <= 1'b0;
      addr_q       <= '0;
      leave_q      <= '0;
      drain_q      <= '0;
      exited_q     <= 1'b0;
      done_q       <= 1'b0;
      fail_q       <= 1'b0;
      bist_mode_q  <= 1'b0;
    end else begin
      exited_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (bist_request) begin
            state_q <= ENTER;
          end
        end

        // Enables are low in this cycle and the next, around the edge that sets A_BIST_EN
        ENTER: begin
          bist_mode_q  <= 1'b1;
          background_q <= 1'b0;
          element_q    <= '0;
          second_q     <= 1'b0;
          addr_q       <= '0;
          state_q      <= SETTLE;
        end

        SETTLE: begin
          state_q <= RUN;
        end

        RUN: begin
          if (last_op) begin
            second_q <= 1'b0;
            if (element_q == 3'd5) begin
              element_q    <= '0;
              addr_q       <= '0;
              background_q <= 1'b1;
              if (background_q) begin
                drain_q <= '0;
                state_q <= DRAIN;
              end
            end else begin
              element_q <= element_q + 3'd1;
              addr_q    <= ((element_q == 3'd2) | (element_q == 3'd3)) ? 10'd1023 : 10'd0;
            end
          end else if ((element_q == 3'd0) | (element_q == 3'd5) | second_q) begin
            second_q <= 1'b0;
            addr_q   <= op_up ? addr_q + 10'd1 : addr_q - 10'd1;
          end else begin
            second_q <= 1'b1;
          end
        end

        // Last compares land four cycles after the last read leaves the sequencer
        DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd4) begin
            done_q  <= 1'b1;
            state_q <= DONE;
          end
        end

        DONE: begin
        end

        // Broadcast enables are low for two cycles before A_BIST_EN falls and one after
        LEAVE: begin
          leave_q <= leave_q + 2'd1;
          if (leave_q == 2'd1) begin
            bist_mode_q <= 1'b0;
          end
          if (leave_q == 2'd2) begin
            state_q <= EXIT;
          end
        end

        EXIT: begin
          exited_q <= 1'b1;
          done_q   <= 1'b0;
          fail_q   <= 1'b0;
          state_q  <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      if (!bist_request && (state_q != IDLE) && (state_q != LEAVE) && (state_q != EXIT)) begin
        leave_q <= '0;
        state_q <= LEAVE;
      end

      if ((state_q != EXIT) && (|mismatch_q)) begin
        fail_q <= 1'b1;
      end
    end
  end

  // Broadcast registers and expected data, one copy per macro group
  // The write data is the two-bit pattern repeated over the word, so each group registers
  // only those two bits and fans them out to its own row.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bcast_men_q[g]     <= 1'b0;
        bcast_wen_q[g]     <= 1'b0;
        bcast_ren_q[g]     <= 1'b0;
        bcast_addr_q[g]    <= '0;
        bcast_din_q[g]     <= '0;
        bcast_pattern_q[g] <= '0;
        check_d1_q[g]      <= 1'b0;
        check_d2_q[g]      <= 1'b0;
        pattern_d1_q[g]    <= '0;
        pattern_d2_q[g]    <= '0;
      end else begin
        bcast_men_q[g]     <= op_valid;
        bcast_wen_q[g]     <= op_valid & !op_read;
        bcast_ren_q[g]     <= op_valid & op_read;
        bcast_addr_q[g]    <= op_valid ? addr_q : '0;
        bcast_din_q[g]     <= (op_valid & !op_read) ? op_pattern : '0;
        bcast_pattern_q[g] <= op_pattern;
        check_d1_q[g]      <= bcast_ren_q[g];
        check_d2_q[g]      <= check_d1_q[g];
        pattern_d1_q[g]    <= bcast_pattern_q[g];
        pattern_d2_q[g]    <= pattern_d1_q[g];
      end
    end

    assign bist_men[g]     = bcast_men_q[g];
    assign bist_wen[g]     = bcast_wen_q[g];
    assign bist_ren[g]     = bcast_ren_q[g];
    assign bist_addr[g]    = bcast_addr_q[g];
    assign bist_pattern[g] = bcast_din_q[g];
  end

  // Comparators
  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch_q[m] <= 1'b0;
      end else begin
        mismatch_q[m] <= check_d2_q[group_of(m)]
                         & (|(macro_rdata[64*m +: 64] ^ {32{pattern_d2_q[group_of(m)]}}));
      end
    end
  end

  assign bist_exited = exited_q;
  assign bist_done   = done_q;
  assign bist_fail   = fail_q;

endmodule
