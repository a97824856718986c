// The FFT engine runs twelve constant-geometry radix-2 stages, six along the rows and six
// along the columns, for the forward or the inverse 2-D transform of the 64x64 frame.
// Each slot reads one word from both banks of the source buffer and feeds the butterfly
// lanes, and the two result words of a slot, which always share one bank, are written in
// that slot and the next through a one-word skid register while the following slot writes
// the other bank. The schedule has no stalls, so one counter per stage times the reads, the
// lane feed, the results and the writes, and a stage ends once its last write is presented.
module wfc_fft_engine #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               inverse,
  output logic               done,
  output logic               ibuf_done,
  output logic               ibuf_men,
  output logic               ibuf_wen,
  output logic               ibuf_ren,
  output logic [9:0]         ibuf_addr,
  output logic [63:0]        ibuf_din,
  output logic [63:0]        ibuf_bm,
  input  logic [63:0]        ibuf_rdata,
  output logic               fa0_men,
  output logic               fa0_wen,
  output logic               fa0_ren,
  output logic [9:0]         fa0_addr,
  output logic [63:0]        fa0_din,
  output logic [63:0]        fa0_bm,
  input  logic [63:0]        fa0_rdata,
  output logic               fa1_men,
  output logic               fa1_wen,
  output logic               fa1_ren,
  output logic [9:0]         fa1_addr,
  output logic [63:0]        fa1_din,
  output logic [63:0]        fa1_bm,
  input  logic [63:0]        fa1_rdata,
  output logic               fb0_men,
  output logic               fb0_wen,
  output logic               fb0_ren,
  output logic [9:0]         fb0_addr,
  output logic [63:0]        fb0_din,
  output logic [63:0]        fb0_bm,
  input  logic [63:0]        fb0_rdata,
  output logic               fb1_men,
  output logic               fb1_wen,
  output logic               fb1_ren,
  output logic [9:0]         fb1_addr,
  output logic [63:0]        fb1_din,
  output logic [63:0]        fb1_bm,
  input  logic [63:0]        fb1_rdata,
  output logic [LANES*4-1:0] sat_events
);

  // Schedule, in cycles of the stage counter
  // A read presented in cycle k+1 returns data in k+3, so a generic stage feeds slot n in
  // cycle 3 + n * SLOT_CYCLES. The first forward stage waits two more slots, because it
  // needs words q, q+8, q+4 and q+12 of a row before its lanes can alternate banks.
  localparam int SLOT_CYCLES = (LANES == 2) ? 1 : 2;
  localparam int SLOTS = 1024;
  localparam int READ_CYCLES = SLOTS * SLOT_CYCLES;
  localparam int LATENCY = 5;
  localparam int FEED_GENERIC = 3;
  localparam int FEED_FIRST = 3 + 2 * SLOT_CYCLES;
  localparam int LENGTH_GENERIC = READ_CYCLES + FEED_GENERIC + LATENCY + 1;
  localparam int LENGTH_FIRST = READ_CYCLES + FEED_FIRST + LATENCY + 1;
  localparam int IBUF_LAST = READ_CYCLES - SLOT_CYCLES;

  // Twiddle ROM, W64^k in Q1.14
  function automatic logic [31:0] twiddle(input logic [4:0] k);
    logic signed [15:0] wr;
    logic signed [15:0] wi;
    case (k)
      5'd0: begin wr = 16'sd16384; wi = 16'sd0; end
      5'd1: begin wr = 16'sd16305; wi = -16'sd1606; end
      5'd2: begin wr = 16'sd16069; wi = -16'sd3196; end
      5'd3: begin wr = 16'sd15679; wi = -16'sd4756; end
      5'd4: begin wr = 16'sd15137; wi = -16'sd6270; end
      5'd5: begin wr = 16'sd14449; wi = -16'sd7723; end
      5'd6: begin wr = 16'sd13623; wi = -16'sd9102; end
      5'd7: begin wr = 16'sd12665; wi = -16'sd10394; end
      5'd8: begin wr = 16'sd11585; wi = -16'sd11585; end
      5'd9: begin wr = 16'sd10394; wi = -16'sd12665; end
      5'd10: begin wr = 16'sd9102; wi = -16'sd13623; end
      5'd11: begin wr = 16'sd7723; wi = -16'sd14449; end
      5'd12: begin wr = 16'sd6270; wi = -16'sd15137; end
      5'd13: begin wr = 16'sd4756; wi = -16'sd15679; end
      5'd14: begin wr = 16'sd3196; wi = -16'sd16069; end
      5'd15: begin wr = 16'sd1606; wi = -16'sd16305; end
      5'd16: begin wr = 16'sd0; wi = -16'sd16384; end
      5'd17: begin wr = -16'sd1606; wi = -16'sd16305; end
      5'd18: begin wr = -16'sd3196; wi = -16'sd16069; end
      5'd19: begin wr = -16'sd4756; wi = -16'sd15679; end
      5'd20: begin wr = -16'sd6270; wi = -16'sd15137; end
      5'd21: begin wr = -16'sd7723; wi = -16'sd14449; end
      5'd22: begin wr = -16'sd9102; wi = -16'sd13623; end
      5'd23: begin wr = -16'sd10394; wi = -16'sd12665; end
      5'd24: begin wr = -16'sd11585; wi = -16'sd11585; end
      5'd25: begin wr = -16'sd12665; wi = -16'sd10394; end
      5'd26: begin wr = -16'sd13623; wi = -16'sd9102; end
      5'd27: begin wr = -16'sd14449; wi = -16'sd7723; end
      5'd28: begin wr = -16'sd15137; wi = -16'sd6270; end
      5'd29: begin wr = -16'sd15679; wi = -16'sd4756; end
      5'd30: begin wr = -16'sd16069; wi = -16'sd3196; end
      default: begin wr = -16'sd16305; wi = -16'sd1606; end
    endcase
    return {wr, wi};
  endfunction

  // Stage sequencer
  logic        busy_q;
  logic        inverse_q;
  logic [3:0]  stage_q;
  logic [11:0] count_q;
  logic        finish_q;
  logic        done_q;
  logic        stage_end;
  logic        inverse_next;
  logic [3:0]  stage_next;
  logic [11:0] feed_start;
  logic [11:0] stage_last;

  // Stage properties are registered with the stage number because they select wide muxes
  logic        first_stage_q;
  logic        row_stage_q;
  logic        source_b_q;
  logic [2:0]  twiddle_shift_q;

  assign feed_start = first_stage_q ? 12'(FEED_FIRST - 1) : 12'(FEED_GENERIC - 1);
  assign stage_last = first_stage_q ? 12'(LENGTH_FIRST - 1) : 12'(LENGTH_GENERIC - 1);
  assign stage_end = busy_q & (count_q == stage_last);

  always_comb begin
    inverse_next = inverse_q;
    stage_next = stage_q;
    if (!busy_q && start) begin
      inverse_next = inverse;
      stage_next = 4'd0;
    end else if (stage_end && (stage_q != 4'd11)) begin
      stage_next = stage_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      inverse_q <= 1'b0;
      stage_q <= 4'd0;
      count_q <= 12'd0;
      finish_q <= 1'b0;
      done_q <= 1'b0;
      first_stage_q <= 1'b1;
      row_stage_q <= 1'b1;
      source_b_q <= 1'b1;
      twiddle_shift_q <= 3'd0;
    end else begin
      inverse_q <= inverse_next;
      stage_q <= stage_next;
      first_stage_q <= ~inverse_next & (stage_next == 4'd0);
      row_stage_q <= stage_next < 4'd6;
      source_b_q <= inverse_next ? stage_next[0] : ~stage_next[0];
      twiddle_shift_q <= (stage_next < 4'd6) ? stage_next[2:0] : 3'(stage_next - 4'd6);
      finish_q <= stage_end & (stage_q == 4'd11);
      done_q <= finish_q;
      if (!busy_q) begin
        busy_q <= start;
        count_q <= 12'd0;
      end else if (stage_end) begin
        busy_q <= stage_q != 4'd11;
        count_q <= 12'd0;
      end else begin
        count_q <= count_q + 12'd1;
      end
    end
  end

  assign done = done_q;

  // Window decode
  // Every window below is registered, so the decode at count k acts in cycle k+1.
  logic        read_next;
  logic [9:0]  read_slot;
  logic [11:0] feed_offset;
  logic        feed_next;
  logic [11:0] result_offset;
  logic        result_next;
  logic [11:0] capture_offset;
  logic        capture_next;

  assign read_next = busy_q & (count_q < 12'(READ_CYCLES)) & (count_q % 12'(SLOT_CYCLES) == 12'd0);
  assign read_slot = 10'(count_q / 12'(SLOT_CYCLES));
  assign feed_offset = count_q - feed_start;
  assign feed_next = busy_q & (count_q >= feed_start) & (feed_offset < 12'(READ_CYCLES));
  assign result_offset = count_q - feed_start - 12'(LATENCY);
  assign result_next = busy_q & (count_q >= feed_start + 12'(LATENCY))
                     & (result_offset < 12'(READ_CYCLES));
  assign capture_offset = count_q - 12'(SLOT_CYCLES + 1);
  assign capture_next = busy_q & first_stage_q & (count_q >= 12'(SLOT_CYCLES + 1))
                      & (capture_offset < 12'(READ_CYCLES))
                      & (capture_offset % 12'(SLOT_CYCLES) == 12'd0);

  logic       feed_valid_q;
  logic       feed_upper_q;
  logic [4:0] feed_slot_q;
  logic       feed_half_q;
  logic       result_valid_q;
  logic       pair_valid_q;
  logic [9:0] pair_slot_q;
  logic       capture_valid_q;
  logic [1:0] capture_index_q;
  logic       ibuf_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_upper_q <= 1'b0;
      feed_slot_q <= 5'd0;
      feed_half_q <= 1'b0;
      result_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      pair_slot_q <= 10'd0;
      capture_valid_q <= 1'b0;
      capture_index_q <= 2'd0;
      ibuf_done_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_next;
      feed_upper_q <= feed_offset[9 + SLOT_CYCLES - 1];
      feed_slot_q <= 5'(feed_offset / 12'(SLOT_CYCLES));
      feed_half_q <= (feed_offset % 12'(SLOT_CYCLES)) != 12'd0;
      result_valid_q <= result_next;
      pair_valid_q <= result_next & (result_offset % 12'(SLOT_CYCLES) == 12'(SLOT_CYCLES - 1));
      pair_slot_q <= 10'(result_offset / 12'(SLOT_CYCLES));
      capture_valid_q <= capture_next;
      capture_index_q <= 2'(capture_offset / 12'(SLOT_CYCLES));
      ibuf_done_q <= busy_q & first_stage_q & (count_q == 12'(IBUF_LAST + 1));
    end
  end

  assign ibuf_done = ibuf_done_q;

  // Lane and data clock
  logic gated_clk;

  wfc_clock_gate u_cg (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Source words
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [63:0] a_word;
  logic [63:0] b_word;

  assign bank0_rdata = source_b_q ? fb0_rdata : fa0_rdata;
  assign bank1_rdata = source_b_q ? fb1_rdata : fa1_rdata;
  assign a_word = feed_upper_q ? bank1_rdata : bank0_rdata;
  assign b_word = feed_upper_q ? bank0_rdata : bank1_rdata;

  // IBUF words of the first stage
  // A group of four reads fetches words q, q+8, q+4, q+12 of a row (q+4, q+12, q, q+8 in
  // rows 32 to 63) into holds 0 to 3. Slots 0 and 2 of the group use holds 0 and 1, slots
  // 1 and 3 use holds 2 and 3, and slot 1 takes its b word straight from the IBUF read
  // register because hold 3 is loaded only at the end of that cycle.
  logic [63:0] hold_q [4];
  logic [1:0]  group_slot;
  logic [63:0] first_a_word;
  logic [63:0] first_b_word;

  always_ff @(posedge gated_clk) begin
    if (capture_valid_q) begin
      hold_q[capture_index_q] <= ibuf_rdata;
    end
  end

  assign group_slot = feed_slot_q[1:0];
  assign first_a_word = group_slot[0] ? hold_q[2] : hold_q[0];

  always_comb begin
    case (group_slot)
      2'd1: first_b_word = ibuf_rdata;
      2'd3: first_b_word = hold_q[3];
      default: first_b_word = hold_q[1];
    endcase
  end

  // Slot order
  // The written bank is p[3] ^ r[5] in row stages and c[5] ^ i[4] in column stages. Slot t
  // takes p[3] (or i[4]) = t[0] ^ t[9], so the bank is t[0] and alternates every slot, also
  // across the step from row 31 to row 32. The first stage visits the pairs p = 2q, 2q+8,
  // 2q+1, 2q+9 of each group of four slots, with the two halves swapped in rows 32 to 63.
  logic       feed_flip;
  logic [3:0] feed_pair;

  assign feed_flip = feed_slot_q[0] ^ feed_upper_q;
  assign feed_pair = first_stage_q ? {feed_flip, feed_slot_q[3:2], feed_slot_q[1]}
                                 : {feed_flip, feed_slot_q[3:1]};

  // Lanes
  // The valid pipeline inside a lane has no reset, so the stage counter times the writes
  // and qualifies sat_events, and the lane's out_valid is left unused.
  logic [LANES-1:0]       lane_valid_unused;
  logic [LANES-1:0][31:0] lane_y0;
  logic [LANES-1:0][31:0] lane_y1;
  logic [LANES-1:0][3:0]  lane_sat;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        half;
    logic [1:0]  sample;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [4:0]  line_index;
    logic [4:0]  k;
    logic [31:0] w_value;
    logic [15:0] w_im;

    // Lane i handles half i of the word pair; a single lane walks both halves
    assign half = (LANES == 2) ? 1'(i) : feed_half_q;
    assign sample = {group_slot[1], half};

    always_comb begin
      if (first_stage_q) begin
        a_value = {16'd0, first_a_word[16 * sample +: 16]};
        b_value = {16'd0, first_b_word[16 * sample +: 16]};
      end else begin
        a_value = a_word[32 * half +: 32];
        b_value = b_word[32 * half +: 32];
      end
    end

    // Twiddle index k = (i >> s) << s
    assign line_index = row_stage_q ? {feed_pair, half} : {feed_flip, feed_slot_q[4:1]};
    assign k = line_index & (5'h1f << twiddle_shift_q);
    assign w_value = twiddle(k);
    assign w_im = inverse_q ? -w_value[15:0] : w_value[15:0];

    wfc_butterfly u_lane (
      .clk       (gated_clk),
      .in_valid  (feed_valid_q),
      .inverse   (inverse_q),
      .a_re      (a_value[15:0]),
      .a_im      (a_value[31:16]),
      .b_re      (b_value[15:0]),
      .b_im      (b_value[31:16]),
      .w_re      (w_value[31:16]),
      .w_im      (w_im),
      .out_valid (lane_valid_unused[i]),
      .y0_re     (lane_y0[i][15:0]),
      .y0_im     (lane_y0[i][31:16]),
      .y1_re     (lane_y1[i][15:0]),
      .y1_im     (lane_y1[i][31:16]),
      .sat       (lane_sat[i])
    );

    assign sat_events[4 * i +: 4] = lane_sat[i] & {4{result_valid_q}};
  end

  // Result pair
  // v0 and v1 are the butterflies of half 0 and half 1. A single lane produces them on
  // consecutive cycles, so the first one waits in a register.
  logic [31:0] v0_y0;
  logic [31:0] v0_y1;
  logic [31:0] v1_y0;
  logic [31:0] v1_y1;

  if (LANES == 2) begin : g_pair
    assign v0_y0 = lane_y0[0];
    assign v0_y1 = lane_y1[0];
    assign v1_y0 = lane_y0[1];
    assign v1_y1 = lane_y1[1];
  end else begin : g_pair
    logic        result_first_q;
    logic [31:0] first_y0_q;
    logic [31:0] first_y1_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_first_q <= 1'b0;
      end else begin
        result_first_q <= result_next & ~result_offset[0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (result_first_q) begin
        first_y0_q <= lane_y0[0];
        first_y1_q <= lane_y1[0];
      end
    end

    assign v0_y0 = first_y0_q;
    assign v0_y1 = first_y1_q;
    assign v1_y0 = lane_y0[0];
    assign v1_y1 = lane_y1[0];
  end

  // Write words, addresses and bank
  logic        pair_flip;
  logic [3:0]  pair_index;
  logic [5:0]  pair_row;
  logic [4:0]  pair_line;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [9:0]  address0;
  logic [9:0]  address1;
  logic        pair_bank;

  assign pair_flip = pair_slot_q[0] ^ pair_slot_q[9];
  assign pair_index = first_stage_q ? {pair_flip, pair_slot_q[3:2], pair_slot_q[1]}
                                  : {pair_flip, pair_slot_q[3:1]};
  assign pair_row = pair_slot_q[9:4];
  assign pair_line = {pair_flip, pair_slot_q[4:1]};

  always_comb begin
    if (row_stage_q) begin
      word0 = {v0_y1, v0_y0};
      word1 = {v1_y1, v1_y0};
      address0 = {pair_row, pair_index[2:0], 1'b0};
      address1 = {pair_row, pair_index[2:0], 1'b1};
      pair_bank = pair_index[3] ^ pair_row[5];
    end else begin
      word0 = {v1_y0, v0_y0};
      word1 = {v1_y1, v0_y1};
      address0 = {pair_line, 1'b0, pair_slot_q[8:5]};
      address1 = {pair_line, 1'b1, pair_slot_q[8:5]};
      pair_bank = pair_slot_q[9] ^ pair_line[4];
    end
  end

  // Skid word for the second write of a pair
  logic        skid_valid_q;
  logic        skid_bank_q;
  logic [9:0]  skid_address_q;
  logic [63:0] skid_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_bank_q <= 1'b0;
      skid_address_q <= 10'd0;
    end else begin
      skid_valid_q <= pair_valid_q;
      skid_bank_q <= pair_bank;
      skid_address_q <= address1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid_q) begin
      skid_word_q <= word1;
    end
  end

  // Read addresses
  // Row stages read word {r, p} of both banks. Column stages read row i of column pair
  // c[5:1] from bank c[5] and row i + 32 from the other bank. The first stage reads words
  // q, q+8, q+4, q+12 of a row (q+4, q+12, q, q+8 in rows 32 to 63).
  logic       read_flip;
  logic [9:0] read_address [2];
  logic [9:0] ibuf_address;

  assign read_flip = read_slot[0] ^ read_slot[9];
  assign ibuf_address = {read_slot[9:4], read_slot[0], read_slot[1] ^ read_slot[9], read_slot[3:2]};

  for (genvar b = 0; b < 2; b++) begin : g_read_address
    assign read_address[b] = row_stage_q
                           ? {read_slot[9:4], read_flip, read_slot[3:1]}
                           : {1'(b) ^ read_slot[9], read_flip, read_slot[4:1], read_slot[8:5]};
  end

  // Request registers, index {buffer, bank}: FA0, FA1, FB0, FB1
  logic [3:0]        men_q;
  logic [3:0]        wen_q;
  logic [3:0]        ren_q;
  logic [3:0][9:0]   address_q;
  logic [3:0][63:0]  din_q;
  logic              ibuf_ren_q;
  logic [9:0]        ibuf_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
      address_q <= '0;
      din_q <= '0;
      ibuf_ren_q <= 1'b0;
      ibuf_address_q <= 10'd0;
    end else begin
      ibuf_ren_q <= read_next & first_stage_q;
      ibuf_address_q <= (read_next & first_stage_q) ? ibuf_address : 10'd0;
      for (int m = 0; m < 4; m++) begin
        men_q[m] <= 1'b0;
        wen_q[m] <= 1'b0;
        ren_q[m] <= 1'b0;
        address_q[m] <= 10'd0;
        din_q[m] <= 64'd0;
        if (read_next && !first_stage_q && (m[1] == source_b_q)) begin
          men_q[m] <= 1'b1;
          ren_q[m] <= 1'b1;
          address_q[m] <= read_address[m[0]];
        end else if (busy_q && (m[1] != source_b_q)) begin
          if (pair_valid_q && (pair_bank == m[0])) begin
            men_q[m] <= 1'b1;
            wen_q[m] <= 1'b1;
            address_q[m] <= address0;
            din_q[m] <= word0;
          end else if (skid_valid_q && (skid_bank_q == m[0])) begin
            men_q[m] <= 1'b1;
            wen_q[m] <= 1'b1;
            address_q[m] <= skid_address_q;
            din_q[m] <= skid_word_q;
          end
        end
      end
    end
  end

  // Request ports
  assign ibuf_men = ibuf_ren_q;
  assign ibuf_wen = 1'b0;
  assign ibuf_ren = ibuf_ren_q;
  assign ibuf_addr = ibuf_address_q;
  assign ibuf_din = 64'd0;
  assign ibuf_bm = 64'd0;

  assign fa0_men = men_q[0];
  assign fa0_wen = wen_q[0];
  assign fa0_ren = ren_q[0];
  assign fa0_addr = address_q[0];
  assign fa0_din = din_q[0];
  assign fa0_bm = {64{wen_q[0]}};

  assign fa1_men = men_q[1];
  assign fa1_wen = wen_q[1];
  assign fa1_ren = ren_q[1];
  assign fa1_addr = address_q[1];
  assign fa1_din = din_q[1];
  assign fa1_bm = {64{wen_q[1]}};

  assign fb0_men = men_q[2];
  assign fb0_wen = wen_q[2];
  assign fb0_ren = ren_q[2];
  assign fb0_addr = address_q[2];
  assign fb0_din = din_q[2];
  assign fb0_bm = {64{wen_q[2]}};

  assign fb1_men = men_q[3];
  assign fb1_wen = wen_q[3];
  assign fb1_ren = ren_q[3];
  assign fb1_addr = address_q[3];
  assign fb1_din = din_q[3];
  assign fb1_bm = {64{wen_q[3]}};

endmodule
