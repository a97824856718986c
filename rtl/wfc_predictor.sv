// Two-layer Kalman predictor over the 2,048 half-plane modes m = 32u + v, one mode per
// 4-cycle slot in increasing m. Each slot reads the spectrum value, both layer states and the
// gain record of one mode, and one pipelined complex multiplier forms K1*e and K2*e of that mode
// and R1*a1 and R2*a2 of the mode before. The new states go back to ST0 and ST1 as half-word
// writes, and the prediction with its conjugate (or the Nyquist zero) goes to FA in natural order.
// Between passes the unit serves the gain table port and clears ST and GN.
module wfc_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  input  logic         clear_start,
  output logic         clear_done,

  input  logic         table_request,
  input  logic         table_write,
  input  logic [10:0]  table_mode,
  input  logic [127:0] table_wdata,
  output logic         table_ack,
  output logic [127:0] table_rdata,

  output logic         fb0_men,
  output logic         fb0_wen,
  output logic         fb0_ren,
  output logic [9:0]   fb0_addr,
  output logic [63:0]  fb0_din,
  output logic [63:0]  fb0_bm,
  input  logic [63:0]  fb0_rdata,

  output logic         fb1_men,
  output logic         fb1_wen,
  output logic         fb1_ren,
  output logic [9:0]   fb1_addr,
  output logic [63:0]  fb1_din,
  output logic [63:0]  fb1_bm,
  input  logic [63:0]  fb1_rdata,

  output logic         fa0_men,
  output logic         fa0_wen,
  output logic         fa0_ren,
  output logic [9:0]   fa0_addr,
  output logic [63:0]  fa0_din,
  output logic [63:0]  fa0_bm,

  output logic         fa1_men,
  output logic         fa1_wen,
  output logic         fa1_ren,
  output logic [9:0]   fa1_addr,
  output logic [63:0]  fa1_din,
  output logic [63:0]  fa1_bm,

  output logic         st0_men,
  output logic         st0_wen,
  output logic         st0_ren,
  output logic [9:0]   st0_addr,
  output logic [63:0]  st0_din,
  output logic [63:0]  st0_bm,
  input  logic [63:0]  st0_rdata,

  output logic         st1_men,
  output logic         st1_wen,
  output logic         st1_ren,
  output logic [9:0]   st1_addr,
  output logic [63:0]  st1_din,
  output logic [63:0]  st1_bm,
  input  logic [63:0]  st1_rdata,

  output logic         gn0_men,
  output logic         gn0_wen,
  output logic         gn0_ren,
  output logic [9:0]   gn0_addr,
  output logic [63:0]  gn0_din,
  output logic [63:0]  gn0_bm,
  input  logic [63:0]  gn0_rdata,

  output logic         gn1_men,
  output logic         gn1_wen,
  output logic         gn1_ren,
  output logic [9:0]   gn1_addr,
  output logic [63:0]  gn1_din,
  output logic [63:0]  gn1_bm,
  input  logic [63:0]  gn1_rdata,

  output logic         gn2_men,
  output logic         gn2_wen,
  output logic         gn2_ren,
  output logic [9:0]   gn2_addr,
  output logic [63:0]  gn2_din,
  output logic [63:0]  gn2_bm,
  input  logic [63:0]  gn2_rdata,

  output logic         gn3_men,
  output logic         gn3_wen,
  output logic         gn3_ren,
  output logic [9:0]   gn3_addr,
  output logic [63:0]  gn3_din,
  output logic [63:0]  gn3_bm,
  input  logic [63:0]  gn3_rdata
);

  // Cycle numbers below are values of count_q. Mode m issues its reads with the count at 4m,
  // and its last write, the FA mirror value, is presented while the count is 4m + 19.
  localparam logic [13:0] PASS_LAST   = 14'd8207;
  localparam logic [13:0] CLEAR_LAST  = 14'd1024;
  localparam logic [13:0] STEP_FIRST  = 14'd5;
  localparam logic [13:0] STEP_LAST   = 14'd8196;
  localparam logic [31:0] LFSR_SEED   = 32'hACE1_2345;
  localparam logic [31:0] LFSR_TAPS   = 32'hA300_0000;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Pass and clear sequencing
  logic        running_q;
  logic        clearing_q;
  logic [13:0] count_q;
  logic        done_q;
  logic        clear_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      clearing_q   <= 1'b0;
      count_q      <= '0;
      done_q       <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      done_q       <= 1'b0;
      clear_done_q <= 1'b0;
      if (running_q) begin
        if (count_q == PASS_LAST) begin
          running_q <= 1'b0;
          count_q   <= '0;
          done_q    <= 1'b1;
        end else begin
          count_q <= count_q + 14'd1;
        end
      end else if (clearing_q) begin
        if (count_q == CLEAR_LAST) begin
          clearing_q   <= 1'b0;
          count_q      <= '0;
          clear_done_q <= 1'b1;
        end else begin
          count_q <= count_q + 14'd1;
        end
      end else if (clear_start) begin
        clearing_q <= 1'b1;
      end else if (start) begin
        running_q <= 1'b1;
      end
    end
  end

  assign done       = done_q;
  assign clear_done = clear_done_q;

  // Slot decode
  logic [11:0] slot;
  logic [1:0]  phase;
  logic        walk_read;
  logic        state1_store;
  logic        late_store;
  logic        mirror_store;
  logic        clear_write;
  logic [10:0] read_mode;
  logic [10:0] state1_mode;
  logic [10:0] store_mode;

  assign slot        = count_q[13:2];
  assign phase       = count_q[1:0];
  assign read_mode   = slot[10:0];
  assign state1_mode = read_mode - 11'd3;
  assign store_mode  = read_mode - 11'd4;

  assign walk_read    = running_q && !slot[11] && (phase == 2'd0);
  assign state1_store = running_q && (phase == 2'd3) && (slot >= 12'd3) && (slot <= 12'd2050);
  assign late_store   = running_q && (phase == 2'd1) && (slot >= 12'd4) && (slot <= 12'd2051);
  assign mirror_store = running_q && (phase == 2'd2) && (slot >= 12'd4) && (slot <= 12'd2051);
  assign clear_write  = clearing_q && !count_q[10];

  // Dither generator
  logic [31:0] lfsr_q;
  logic [31:0] lfsr_next;
  logic        lfsr_step;

  assign lfsr_next = {1'b0, lfsr_q[31:1]} ^ (lfsr_q[0] ? LFSR_TAPS : 32'd0);
  assign lfsr_step = running_q && (count_q >= STEP_FIRST) && (count_q <= STEP_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q <= LFSR_SEED;
    end else if (lfsr_step) begin
      lfsr_q <= lfsr_next;
    end
  end

  // Datapath clock
  logic gated_clk;

  wfc_clock_gate u_cg (
    .clk         (clk),
    .enable      (running_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Read capture
  // The reads of mode m land in the wrappers' dout registers with the count at 4m + 3.
  // FB holds mode (u, v) at (bitrev6(u), bitrev6(v)), so the bank is v[0] ^ u[0], and the
  // value sits in half 0 because bitrev6(v)[0] = v[5] = 0 for v < 32.
  logic        capture;
  logic        fb_bank;
  logic [9:0]  fb_word;
  logic [31:0] spectrum_q;
  logic [31:0] state1_q;
  logic [31:0] state2_q;
  logic [31:0] k1_q;
  logic [31:0] k2_q;
  logic [31:0] r1_q;
  logic [31:0] r2_q;

  assign capture = (phase == 2'd3) && !slot[11];
  assign fb_bank = read_mode[5] ^ read_mode[0];
  assign fb_word = {read_mode[5], read_mode[6], read_mode[7], read_mode[8], read_mode[9],
                    read_mode[10], read_mode[1], read_mode[2], read_mode[3], read_mode[4]};

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      spectrum_q <= fb_bank ? fb1_rdata[31:0] : fb0_rdata[31:0];
      state1_q   <= read_mode[0] ? st0_rdata[63:32] : st0_rdata[31:0];
      state2_q   <= read_mode[0] ? st1_rdata[63:32] : st1_rdata[31:0];
      k1_q       <= read_mode[10] ? gn2_rdata[31:0] : gn0_rdata[31:0];
      k2_q       <= read_mode[10] ? gn2_rdata[63:32] : gn0_rdata[63:32];
      r1_q       <= read_mode[10] ? gn3_rdata[31:0] : gn1_rdata[31:0];
      r2_q       <= read_mode[10] ? gn3_rdata[63:32] : gn1_rdata[63:32];
    end
  end

  // Innovation
  logic signed [19:0] innovation_re;
  logic signed [19:0] innovation_im;
  logic [31:0]        innovation_q;

  assign innovation_re = 20'(signed'(spectrum_q[15:0])) - 20'(signed'(state1_q[15:0]))
                         - 20'(signed'(state2_q[15:0]));
  assign innovation_im = 20'(signed'(spectrum_q[31:16])) - 20'(signed'(state1_q[31:16]))
                         - 20'(signed'(state2_q[31:16]));

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd0) begin
      innovation_q <= {saturate(innovation_im), saturate(innovation_re)};
    end
  end

  // Rotation and dither hold
  // R1 and R2 of mode m enter the multiplier eight and nine cycles after capture, past the
  // next capture, so R2 needs a second stage. d2 and d3 wait one slot for the rotation products.
  logic [31:0] r1_hold_q;
  logic [31:0] r2_hold_q;
  logic [31:0] r2_late_q;
  logic [27:0] dither2_q;
  logic [27:0] dither3_q;

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd3) begin
      r1_hold_q <= r1_q;
      r2_hold_q <= r2_q;
      dither2_q <= lfsr_next[27:0];
    end
    if (phase == 2'd0) begin
      r2_late_q <= r2_hold_q;
      dither3_q <= lfsr_next[27:0];
    end
  end

  // Multiplier operands
  // Phase 1 and 2 take K1*e and K2*e of the newest mode, phase 3 and 0 take R1*a1 and R2*a2
  // of the mode before. The state addend goes in above the dither, since
  // s + floor((x + d) / 2^14) = floor((x + {s, d}) / 2^14).
  logic [31:0]        layer1_q;
  logic [31:0]        layer2_q;
  logic [31:0]        operand_gain;
  logic [31:0]        operand_value;
  logic [29:0]        operand_offset_re;
  logic [29:0]        operand_offset_im;
  logic signed [15:0] gain_re_q;
  logic signed [15:0] gain_im_q;
  logic signed [15:0] value_re_q;
  logic signed [15:0] value_im_q;
  logic signed [29:0] offset_re_q;
  logic signed [29:0] offset_im_q;

  always_comb begin
    case (phase)
      2'd1: begin
        operand_gain      = k1_q;
        operand_value     = innovation_q;
        operand_offset_re = {state1_q[15:0], lfsr_next[13:0]};
        operand_offset_im = {state1_q[31:16], lfsr_next[27:14]};
      end
      2'd2: begin
        operand_gain      = k2_q;
        operand_value     = innovation_q;
        operand_offset_re = {state2_q[15:0], lfsr_next[13:0]};
        operand_offset_im = {state2_q[31:16], lfsr_next[27:14]};
      end
      2'd3: begin
        operand_gain      = r1_hold_q;
        operand_value     = layer1_q;
        operand_offset_re = {16'd0, dither2_q[13:0]};
        operand_offset_im = {16'd0, dither2_q[27:14]};
      end
      default: begin
        operand_gain      = r2_late_q;
        operand_value     = layer2_q;
        operand_offset_re = {16'd0, dither3_q[13:0]};
        operand_offset_im = {16'd0, dither3_q[27:14]};
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    gain_re_q   <= operand_gain[15:0];
    gain_im_q   <= operand_gain[31:16];
    value_re_q  <= operand_value[15:0];
    value_im_q  <= operand_value[31:16];
    offset_re_q <= operand_offset_re;
    offset_im_q <= operand_offset_im;
  end

  // Partial products
  // A whole 16x16 product with its carry chain leaves almost no slack at the slow corner, so
  // each product is split at the value's byte boundary and the two 16x8 halves are added back
  // in the sum stage.
  logic signed [8:0]  value_re_low;
  logic signed [8:0]  value_im_low;
  logic signed [7:0]  value_re_high;
  logic signed [7:0]  value_im_high;
  logic signed [23:0] rr_high_q;
  logic signed [23:0] rr_low_q;
  logic signed [23:0] ii_high_q;
  logic signed [23:0] ii_low_q;
  logic signed [23:0] ri_high_q;
  logic signed [23:0] ri_low_q;
  logic signed [23:0] ir_high_q;
  logic signed [23:0] ir_low_q;
  logic signed [29:0] offset_re_p_q;
  logic signed [29:0] offset_im_p_q;

  assign value_re_low  = {1'b0, value_re_q[7:0]};
  assign value_im_low  = {1'b0, value_im_q[7:0]};
  assign value_re_high = value_re_q[15:8];
  assign value_im_high = value_im_q[15:8];

  always_ff @(posedge gated_clk) begin
    rr_high_q     <= gain_re_q * value_re_high;
    rr_low_q      <= gain_re_q * value_re_low;
    ii_high_q     <= gain_im_q * value_im_high;
    ii_low_q      <= gain_im_q * value_im_low;
    ri_high_q     <= gain_re_q * value_im_high;
    ri_low_q      <= gain_re_q * value_im_low;
    ir_high_q     <= gain_im_q * value_re_high;
    ir_low_q      <= gain_im_q * value_re_low;
    offset_re_p_q <= offset_re_q;
    offset_im_p_q <= offset_im_q;
  end

  // Sums, floor by 2^14
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [19:0] scaled_re_q;
  logic signed [19:0] scaled_im_q;

  assign sum_re = (34'(rr_high_q) <<< 8) + 34'(rr_low_q) - (34'(ii_high_q) <<< 8) - 34'(ii_low_q)
                  + 34'(offset_re_p_q);
  assign sum_im = (34'(ri_high_q) <<< 8) + 34'(ri_low_q) + (34'(ir_high_q) <<< 8) + 34'(ir_low_q)
                  + 34'(offset_im_p_q);

  always_ff @(posedge gated_clk) begin
    scaled_re_q <= sum_re[33:14];
    scaled_im_q <= sum_im[33:14];
  end

  // Saturation
  logic [31:0] result_q;

  always_ff @(posedge gated_clk) begin
    result_q <= {saturate(scaled_im_q), saturate(scaled_re_q)};
  end

  // Layer values and new states
  // With the count at 4m + 9 and 4m + 10 the result holds a1 and a2 of mode m, at 4m + 15
  // and 4m + 16 it holds s1' and s2'.
  logic [31:0]        next_state1_q;
  logic [31:0]        next_state2_q;
  logic [31:0]        prediction_q;
  logic signed [19:0] prediction_re;
  logic signed [19:0] prediction_im;

  assign prediction_re = 20'(signed'(next_state1_q[15:0])) + 20'(signed'(result_q[15:0]));
  assign prediction_im = 20'(signed'(next_state1_q[31:16])) + 20'(signed'(result_q[31:16]));

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd1) begin
      layer1_q <= result_q;
    end
    if (phase == 2'd2) begin
      layer2_q <= result_q;
    end
    if (phase == 2'd3) begin
      next_state1_q <= result_q;
    end
    if (phase == 2'd0) begin
      next_state2_q <= result_q;
      prediction_q  <= {saturate(prediction_im), saturate(prediction_re)};
    end
  end

  // FA addresses
  // The prediction goes to (u, v), bank u[5], word m[10:1], half v[0], with the count at
  // 4m + 18. The mirror goes to ((64 - u) mod 64, 64 - v), or the zero to (u, 32) when
  // v = 0, one cycle later. Both have c[4:0] = (-v) mod 32 and bank ~r[5].
  logic [5:0]  store_u;
  logic [4:0]  store_v;
  logic        nyquist;
  logic [5:0]  mirror_row;
  logic [4:0]  mirror_column;
  logic [15:0] mirror_im;
  logic        fa_write;
  logic        fa_bank;
  logic [9:0]  fa_word;
  logic        fa_half;
  logic [31:0] fa_value;

  assign store_u       = store_mode[10:5];
  assign store_v       = store_mode[4:0];
  assign nyquist       = (store_v == 5'd0);
  assign mirror_row    = nyquist ? store_u : 6'd0 - store_u;
  assign mirror_column = 5'd0 - store_v;
  assign mirror_im     = (prediction_q[31:16] == 16'h8000) ? 16'h7FFF
                                                             : 16'd0 - prediction_q[31:16];

  always_comb begin
    fa_write = late_store || mirror_store;
    if (late_store) begin
      fa_bank  = store_u[5];
      fa_word  = store_mode[10:1];
      fa_half  = store_v[0];
      fa_value = prediction_q;
    end else begin
      fa_bank  = !mirror_row[5];
      fa_word  = {mirror_row, mirror_column[4:1]};
      fa_half  = store_v[0];
      fa_value = nyquist ? 32'd0 : {mirror_im, prediction_q[15:0]};
    end
  end

  // Frame buffer requests
  // Requests are zero whenever no access is issued, because the frame buffer ports OR the
  // bundles of all clients.
  logic        fb0_read_q;
  logic        fb1_read_q;
  logic [9:0]  fb0_addr_q;
  logic [9:0]  fb1_addr_q;
  logic        fa0_write_q;
  logic        fa1_write_q;
  logic [9:0]  fa0_addr_q;
  logic [9:0]  fa1_addr_q;
  logic [31:0] fa0_din_q;
  logic [31:0] fa1_din_q;
  logic [1:0]  fa0_bm_q;
  logic [1:0]  fa1_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb0_read_q  <= 1'b0;
      fb1_read_q  <= 1'b0;
      fb0_addr_q  <= '0;
      fb1_addr_q  <= '0;
      fa0_write_q <= 1'b0;
      fa1_write_q <= 1'b0;
      fa0_addr_q  <= '0;
      fa1_addr_q  <= '0;
      fa0_din_q   <= '0;
      fa1_din_q   <= '0;
      fa0_bm_q    <= '0;
      fa1_bm_q    <= '0;
    end else begin
      fb0_read_q  <= walk_read && !fb_bank;
      fb1_read_q  <= walk_read && fb_bank;
      fb0_addr_q  <= (walk_read && !fb_bank) ? fb_word : '0;
      fb1_addr_q  <= (walk_read && fb_bank) ? fb_word : '0;
      fa0_write_q <= fa_write && !fa_bank;
      fa1_write_q <= fa_write && fa_bank;
      fa0_addr_q  <= (fa_write && !fa_bank) ? fa_word : '0;
      fa1_addr_q  <= (fa_write && fa_bank) ? fa_word : '0;
      fa0_din_q   <= (fa_write && !fa_bank) ? fa_value : '0;
      fa1_din_q   <= (fa_write && fa_bank) ? fa_value : '0;
      fa0_bm_q    <= (fa_write && !fa_bank) ? {fa_half, !fa_half} : 2'b00;
      fa1_bm_q    <= (fa_write && fa_bank) ? {fa_half, !fa_half} : 2'b00;
    end
  end

  assign fb0_men  = fb0_read_q;
  assign fb0_wen  = 1'b0;
  assign fb0_ren  = fb0_read_q;
  assign fb0_addr = fb0_addr_q;
  assign fb0_din  = '0;
  assign fb0_bm   = '0;

  assign fb1_men  = fb1_read_q;
  assign fb1_wen  = 1'b0;
  assign fb1_ren  = fb1_read_q;
  assign fb1_addr = fb1_addr_q;
  assign fb1_din  = '0;
  assign fb1_bm   = '0;

  assign fa0_men  = fa0_write_q;
  assign fa0_wen  = fa0_write_q;
  assign fa0_ren  = 1'b0;
  assign fa0_addr = fa0_addr_q;
  assign fa0_din  = {fa0_din_q, fa0_din_q};
  assign fa0_bm   = {{32{fa0_bm_q[1]}}, {32{fa0_bm_q[0]}}};

  assign fa1_men  = fa1_write_q;
  assign fa1_wen  = fa1_write_q;
  assign fa1_ren  = 1'b0;
  assign fa1_addr = fa1_addr_q;
  assign fa1_din  = {fa1_din_q, fa1_din_q};
  assign fa1_bm   = {{32{fa1_bm_q[1]}}, {32{fa1_bm_q[0]}}};

  // State requests
  // Modes 2k and 2k+1 share a word. Each mode reads and writes only its own half with the
  // bit mask, so the order of one mode's write against its neighbour's read does not matter.
  // Reads are presented at count 4m + 1, ST0 writes at 4m + 16 and ST1 writes at 4m + 18,
  // so a macro never sees two requests in one cycle.
  logic        st0_men_q;
  logic        st0_wen_q;
  logic        st0_ren_q;
  logic [9:0]  st0_addr_q;
  logic [31:0] st0_din_q;
  logic [1:0]  st0_bm_q;
  logic        st1_men_q;
  logic        st1_wen_q;
  logic        st1_ren_q;
  logic [9:0]  st1_addr_q;
  logic [31:0] st1_din_q;
  logic [1:0]  st1_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st0_men_q  <= 1'b0;
      st0_wen_q  <= 1'b0;
      st0_ren_q  <= 1'b0;
      st0_addr_q <= '0;
      st0_din_q  <= '0;
      st0_bm_q   <= '0;
    end else if (clear_write) begin
      st0_men_q  <= 1'b1;
      st0_wen_q  <= 1'b1;
      st0_ren_q  <= 1'b0;
      st0_addr_q <= count_q[9:0];
      st0_din_q  <= '0;
      st0_bm_q   <= 2'b11;
    end else if (walk_read) begin
      st0_men_q  <= 1'b1;
      st0_wen_q  <= 1'b0;
      st0_ren_q  <= 1'b1;
      st0_addr_q <= read_mode[10:1];
      st0_din_q  <= '0;
      st0_bm_q   <= 2'b00;
    end else if (state1_store) begin
      st0_men_q  <= 1'b1;
      st0_wen_q  <= 1'b1;
      st0_ren_q  <= 1'b0;
      st0_addr_q <= state1_mode[10:1];
      st0_din_q  <= result_q;
      st0_bm_q   <= {state1_mode[0], !state1_mode[0]};
    end else begin
      st0_men_q  <= 1'b0;
      st0_wen_q  <= 1'b0;
      st0_ren_q  <= 1'b0;
      st0_addr_q <= '0;
      st0_din_q  <= '0;
      st0_bm_q   <= 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1_men_q  <= 1'b0;
      st1_wen_q  <= 1'b0;
      st1_ren_q  <= 1'b0;
      st1_addr_q <= '0;
      st1_din_q  <= '0;
      st1_bm_q   <= '0;
    end else if (clear_write) begin
      st1_men_q  <= 1'b1;
      st1_wen_q  <= 1'b1;
      st1_ren_q  <= 1'b0;
      st1_addr_q <= count_q[9:0];
      st1_din_q  <= '0;
      st1_bm_q   <= 2'b11;
    end else if (walk_read) begin
      st1_men_q  <= 1'b1;
      st1_wen_q  <= 1'b0;
      st1_ren_q  <= 1'b1;
      st1_addr_q <= read_mode[10:1];
      st1_din_q  <= '0;
      st1_bm_q   <= 2'b00;
    end else if (late_store) begin
      st1_men_q  <= 1'b1;
      st1_wen_q  <= 1'b1;
      st1_ren_q  <= 1'b0;
      st1_addr_q <= store_mode[10:1];
      st1_din_q  <= next_state2_q;
      st1_bm_q   <= {store_mode[0], !store_mode[0]};
    end else begin
      st1_men_q  <= 1'b0;
      st1_wen_q  <= 1'b0;
      st1_ren_q  <= 1'b0;
      st1_addr_q <= '0;
      st1_din_q  <= '0;
      st1_bm_q   <= 2'b00;
    end
  end

  assign st0_men  = st0_men_q;
  assign st0_wen  = st0_wen_q;
  assign st0_ren  = st0_ren_q;
  assign st0_addr = st0_addr_q;
  assign st0_din  = {st0_din_q, st0_din_q};
  assign st0_bm   = {{32{st0_bm_q[1]}}, {32{st0_bm_q[0]}}};

  assign st1_men  = st1_men_q;
  assign st1_wen  = st1_wen_q;
  assign st1_ren  = st1_ren_q;
  assign st1_addr = st1_addr_q;
  assign st1_din  = {st1_din_q, st1_din_q};
  assign st1_bm   = {{32{st1_bm_q[1]}}, {32{st1_bm_q[0]}}};

  // Gain table port
  // A table access takes any cycle in which the walk does not present a read to the same
  // GN pair, so it waits at most one cycle while a pass runs. Read data is valid in the
  // cycle of table_ack, when the table read has landed and no walk read of that pair can
  // have replaced it yet.
  logic table_accept;
  logic table_busy_q;
  logic table_pair_q;
  logic table_written_q;
  logic table_read_q;
  logic table_landing_q;
  logic table_ack_q;

  assign table_accept = table_request && !table_busy_q && !clearing_q
                        && !(walk_read && (read_mode[10] == table_mode[10]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy_q    <= 1'b0;
      table_pair_q    <= 1'b0;
      table_written_q <= 1'b0;
      table_read_q    <= 1'b0;
      table_landing_q <= 1'b0;
      table_ack_q     <= 1'b0;
    end else begin
      table_written_q <= table_accept && table_write;
      table_read_q    <= table_accept && !table_write;
      table_landing_q <= table_read_q;
      table_ack_q     <= table_written_q || table_landing_q;
      if (table_accept) begin
        table_busy_q <= 1'b1;
        table_pair_q <= table_mode[10];
      end else if (table_ack_q) begin
        table_busy_q <= 1'b0;
      end
    end
  end

  assign table_ack   = table_ack_q;
  assign table_rdata = table_pair_q ? {gn3_rdata, gn2_rdata} : {gn1_rdata, gn0_rdata};

  // Gain requests
  // GN0 and GN2 hold {K2, K1}, GN1 and GN3 hold {R2, R1}. Both macros of a pair always
  // see the same request, and the write data registers are shared by the two pairs.
  logic [63:0] gain_din_q;
  logic [63:0] rotation_din_q;

  for (genvar pair = 0; pair < 2; pair++) begin : g_gain_pair
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic [9:0] addr_q;
    logic       bm_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q  <= 1'b0;
        wen_q  <= 1'b0;
        ren_q  <= 1'b0;
        addr_q <= '0;
        bm_q   <= 1'b0;
      end else if (clear_write) begin
        men_q  <= 1'b1;
        wen_q  <= 1'b1;
        ren_q  <= 1'b0;
        addr_q <= count_q[9:0];
        bm_q   <= 1'b1;
      end else if (walk_read && (read_mode[10] == 1'(pair))) begin
        men_q  <= 1'b1;
        wen_q  <= 1'b0;
        ren_q  <= 1'b1;
        addr_q <= read_mode[9:0];
        bm_q   <= 1'b0;
      end else if (table_accept && (table_mode[10] == 1'(pair))) begin
        men_q  <= 1'b1;
        wen_q  <= table_write;
        ren_q  <= !table_write;
        addr_q <= table_mode[9:0];
        bm_q   <= table_write;
      end else begin
        men_q  <= 1'b0;
        wen_q  <= 1'b0;
        ren_q  <= 1'b0;
        addr_q <= '0;
        bm_q   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_din_q     <= '0;
      rotation_din_q <= '0;
    end else if (table_accept && table_write) begin
      gain_din_q     <= table_wdata[63:0];
      rotation_din_q <= table_wdata[127:64];
    end else begin
      gain_din_q     <= '0;
      rotation_din_q <= '0;
    end
  end

  assign gn0_men  = g_gain_pair[0].men_q;
  assign gn0_wen  = g_gain_pair[0].wen_q;
  assign gn0_ren  = g_gain_pair[0].ren_q;
  assign gn0_addr = g_gain_pair[0].addr_q;
  assign gn0_din  = gain_din_q;
  assign gn0_bm   = {64{g_gain_pair[0].bm_q}};

  assign gn1_men  = g_gain_pair[0].men_q;
  assign gn1_wen  = g_gain_pair[0].wen_q;
  assign gn1_ren  = g_gain_pair[0].ren_q;
  assign gn1_addr = g_gain_pair[0].addr_q;
  assign gn1_din  = rotation_din_q;
  assign gn1_bm   = {64{g_gain_pair[0].bm_q}};

  assign gn2_men  = g_gain_pair[1].men_q;
  assign gn2_wen  = g_gain_pair[1].wen_q;
  assign gn2_ren  = g_gain_pair[1].ren_q;
  assign gn2_addr = g_gain_pair[1].addr_q;
  assign gn2_din  = gain_din_q;
  assign gn2_bm   = {64{g_gain_pair[1].bm_q}};

  assign gn3_men  = g_gain_pair[1].men_q;
  assign gn3_wen  = g_gain_pair[1].wen_q;
  assign gn3_ren  = g_gain_pair[1].ren_q;
  assign gn3_addr = g_gain_pair[1].addr_q;
  assign gn3_din  = rotation_din_q;
  assign gn3_bm   = {64{g_gain_pair[1].bm_q}};

endmodule
