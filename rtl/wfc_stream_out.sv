// The output port reads the final inverse buffer FA at the bit-reversed positions of the
// raster order and streams the real parts as 1,024 beats of four samples. Every pair of reads
// (one word from each bank per cycle) yields beat q of a row from the lower halves and beat
// q + 8 from the upper halves, so the two kinds of beat wait in their own FIFO until their
// turn. Reads are issued only against free FIFO entries, which keeps the port correct under
// any out_ready pattern and lets a beat leave every cycle while out_ready is held high.
module wfc_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        fa0_men,
  output logic        fa0_wen,
  output logic        fa0_ren,
  output logic [9:0]  fa0_addr,
  output logic [63:0] fa0_din,
  output logic [63:0] fa0_bm,
  input  logic [63:0] fa0_rdata,
  output logic        fa1_men,
  output logic        fa1_wen,
  output logic        fa1_ren,
  output logic [9:0]  fa1_addr,
  output logic [63:0] fa1_din,
  output logic [63:0] fa1_bm,
  input  logic [63:0] fa1_rdata,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        limit_write,
  input  logic        limit_enable,
  input  logic [14:0] limit_value,
  output logic        limited
);

  // Beat layout
  // Beat 16r + q carries samples (r, 4q + j). Sample (r, c) is the real part of FA at
  // (R, C) = (bitrev6(r), bitrev6(c)), so C = {j[0], j[1], q[0], q[1], q[2], q[3]}. The
  // sample therefore sits in bank j[0] ^ r[0], word {R, j[1], q[0], q[1], q[2]}, half q[3].
  // Reading word {R, w, q[0], q[1], q[2]} of both banks for w = 0 and 1 gives samples j = 2w
  // and 2w + 1 of beat q (half 0, bits 15:0) and of beat q + 8 (half 1, bits 47:32).
  // A pair reserves its two entries when its first read is issued, five cycles before the
  // beats land. These are the smallest depths that still keep out_valid high through a
  // frame with out_ready high, although the occupancy itself peaks at five and eight.
  localparam int LOWER_DEPTH = 6;
  localparam int UPPER_DEPTH = 10;
  localparam int START_LEVEL = 5;

  // Frame state
  logic        busy_q;
  logic        done_q;
  logic [9:0]  pair_q;
  logic        second_q;
  logic        issue_pair;
  logic        pop_lower;
  logic        pop_upper;
  logic        accept_last;

  // Read side
  // Pair p = 8r + q (q < 8) reads word {R, 0, q'} then {R, 1, q'}, q' = {q[0], q[1], q[2]}.
  logic [2:0] lower_reserved_q;
  logic [3:0] upper_reserved_q;
  logic       read_q;
  logic [9:0] address_q;
  logic [5:0] row;
  logic [5:0] row_reversed;
  logic [2:0] column_reversed;

  assign row = pair_q[8:3];
  assign row_reversed = {row[0], row[1], row[2], row[3], row[4], row[5]};
  assign column_reversed = {pair_q[0], pair_q[1], pair_q[2]};
  // An entry popped in this cycle can already be reserved again
  assign issue_pair = busy_q & ~second_q & ~pair_q[9]
                    & ((lower_reserved_q != 3'(LOWER_DEPTH)) | pop_lower)
                    & ((upper_reserved_q != 4'(UPPER_DEPTH)) | pop_upper);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 10'd0;
      second_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= 10'd0;
    end else begin
      read_q <= 1'b0;
      address_q <= 10'd0;
      if (start && !busy_q) begin
        pair_q <= 10'd0;
        second_q <= 1'b0;
      end else if (second_q) begin
        read_q <= 1'b1;
        address_q <= {row_reversed, 1'b1, column_reversed};
        second_q <= 1'b0;
        pair_q <= pair_q + 10'd1;
      end else if (issue_pair) begin
        read_q <= 1'b1;
        address_q <= {row_reversed, 1'b0, column_reversed};
        second_q <= 1'b1;
      end
    end
  end

  // Entries reserved at issue and released at pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_reserved_q <= 3'd0;
      upper_reserved_q <= 4'd0;
    end else begin
      lower_reserved_q <= lower_reserved_q + 3'(issue_pair) - 3'(pop_lower);
      upper_reserved_q <= upper_reserved_q + 4'(issue_pair) - 4'(pop_upper);
    end
  end

  // Read requests
  assign fa0_men = read_q;
  assign fa0_wen = 1'b0;
  assign fa0_ren = read_q;
  assign fa0_addr = address_q;
  assign fa0_din = 64'd0;
  assign fa0_bm = 64'd0;

  assign fa1_men = read_q;
  assign fa1_wen = 1'b0;
  assign fa1_ren = read_q;
  assign fa1_addr = address_q;
  assign fa1_din = 64'd0;
  assign fa1_bm = 64'd0;

  // Read data tags, data in the wrappers two cycles after the request
  logic       tag_valid_q [2];
  logic       tag_second_q [2];
  logic       tag_odd_row_q [2];
  logic       odd_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_row_q <= 1'b0;
      tag_valid_q[0] <= 1'b0;
      tag_valid_q[1] <= 1'b0;
      tag_second_q[0] <= 1'b0;
      tag_second_q[1] <= 1'b0;
      tag_odd_row_q[0] <= 1'b0;
      tag_odd_row_q[1] <= 1'b0;
    end else begin
      odd_row_q <= row[0];
      tag_valid_q[0] <= read_q;
      tag_second_q[0] <= ~second_q;
      tag_odd_row_q[0] <= odd_row_q;
      tag_valid_q[1] <= tag_valid_q[0];
      tag_second_q[1] <= tag_second_q[0];
      tag_odd_row_q[1] <= tag_odd_row_q[0];
    end
  end

  // Data clock
  logic gated_clk;

  wfc_clock_gate u_cg (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sample extraction
  // Bank r[0] holds the even samples of the word pair, the other bank the odd ones. Only
  // the real parts (bits 15:0 and 47:32) are used.
  logic [31:0] lower_pair;
  logic [31:0] upper_pair;
  logic [31:0] staged_lower_q;
  logic [31:0] staged_upper_q;
  logic        push;
  logic [63:0] push_lower;
  logic [63:0] push_upper;

  assign lower_pair = tag_odd_row_q[1] ? {fa0_rdata[15:0], fa1_rdata[15:0]}
                                       : {fa1_rdata[15:0], fa0_rdata[15:0]};
  assign upper_pair = tag_odd_row_q[1] ? {fa0_rdata[47:32], fa1_rdata[47:32]}
                                       : {fa1_rdata[47:32], fa0_rdata[47:32]};
  assign push = tag_valid_q[1] & tag_second_q[1];
  assign push_lower = {lower_pair, staged_lower_q};
  assign push_upper = {upper_pair, staged_upper_q};

  always_ff @(posedge gated_clk) begin
    if (tag_valid_q[1] && !tag_second_q[1]) begin
      staged_lower_q <= lower_pair;
      staged_upper_q <= upper_pair;
    end
  end

  // Lower and upper beat FIFOs
  logic [63:0] lower_q [LOWER_DEPTH];
  logic [63:0] upper_q [UPPER_DEPTH];
  logic [2:0]  lower_write_q;
  logic [2:0]  lower_read_q;
  logic [2:0]  lower_count_q;
  logic [3:0]  upper_write_q;
  logic [3:0]  upper_read_q;
  logic [3:0]  upper_count_q;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      lower_q[lower_write_q] <= push_lower;
      upper_q[upper_write_q] <= push_upper;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_write_q <= 3'd0;
      lower_read_q <= 3'd0;
      lower_count_q <= 3'd0;
      upper_write_q <= 4'd0;
      upper_read_q <= 4'd0;
      upper_count_q <= 4'd0;
    end else begin
      if (push) begin
        lower_write_q <= (lower_write_q == 3'(LOWER_DEPTH - 1)) ? 3'd0 : lower_write_q + 3'd1;
        upper_write_q <= (upper_write_q == 4'(UPPER_DEPTH - 1)) ? 4'd0 : upper_write_q + 4'd1;
      end
      if (pop_lower) begin
        lower_read_q <= (lower_read_q == 3'(LOWER_DEPTH - 1)) ? 3'd0 : lower_read_q + 3'd1;
      end
      if (pop_upper) begin
        upper_read_q <= (upper_read_q == 4'(UPPER_DEPTH - 1)) ? 4'd0 : upper_read_q + 4'd1;
      end
      lower_count_q <= lower_count_q + 3'(push) - 3'(pop_lower);
      upper_count_q <= upper_count_q + 4'(push) - 4'(pop_upper);
    end
  end

  // Beat order
  // Output waits for five lower beats at the start of a frame, so the lower FIFO, which
  // fills at one beat per two cycles, never runs dry while out_ready stays high.
  logic [10:0] beat_q;
  logic        started_q;
  logic        started;
  logic        skid_valid_q;
  logic        take;
  logic [63:0] take_data;

  assign started = started_q | (lower_count_q >= 3'(START_LEVEL));
  assign take = busy_q & started & ~skid_valid_q & ~beat_q[10];
  assign pop_lower = take & ~beat_q[3] & (lower_count_q != 3'd0);
  assign pop_upper = take & beat_q[3] & (upper_count_q != 4'd0);
  assign take_data = beat_q[3] ? upper_q[upper_read_q] : lower_q[lower_read_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 11'd0;
      started_q <= 1'b0;
    end else begin
      if (start && !busy_q) begin
        beat_q <= 11'd0;
        started_q <= 1'b0;
      end else begin
        started_q <= started;
        if (pop_lower || pop_upper) begin
          beat_q <= beat_q + 11'd1;
        end
      end
    end
  end

  // Output register and skid register
  logic        out_valid_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        skid_last_q;
  logic [63:0] skid_data_q;
  logic        taken;
  logic        taken_last;

  assign taken = pop_lower | pop_upper;
  assign taken_last = beat_q[9:0] == 10'd1023;

  // Frame copy of the command limit
  // It follows CMD_LIMIT until beat 0 is taken and then holds for the rest of the frame,
  // so no frame sees two values.
  logic        frame_limit_enable_q;
  logic [14:0] frame_limit_q;
  logic        capture;

  assign capture = (beat_q == 11'd0) & ~taken;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_limit_enable_q <= 1'b0;
      frame_limit_q <= 15'd0;
    end else if (capture) begin
      frame_limit_enable_q <= limit_enable;
      frame_limit_q <= limit_value;
    end
  end

  // Command limit
  // A positive sample is over the limit when its low 15 bits exceed LIMIT, and a negative
  // one when they are at most ~LIMIT, which also takes -32768 to -LIMIT. Both compares
  // run before the sign selects one, because the sign arrives with the FIFO's late read.
  logic [63:0] next_data;
  logic [63:0] limited_data;
  logic [3:0]  over;
  logic [14:0] inverted_limit;
  logic [15:0] positive_limit;
  logic [15:0] negative_limit;
  logic        next_limited;

  assign next_data = skid_valid_q ? skid_data_q : take_data;
  assign inverted_limit = ~frame_limit_q;
  assign positive_limit = {1'b0, frame_limit_q};
  assign negative_limit = 16'd0 - positive_limit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] sample;
      logic        over_positive;
      logic        over_negative;
      sample = next_data[16*j +: 16];
      over_positive = sample[14:0] > frame_limit_q;
      over_negative = sample[14:0] <= inverted_limit;
      over[j] = frame_limit_enable_q & (sample[15] ? over_negative : over_positive);
      limited_data[16*j +: 16] = sample;
      if (over[j]) begin
        limited_data[16*j +: 16] = sample[15] ? negative_limit : positive_limit;
      end
    end
  end

  assign next_limited = |over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else begin
      if (out_ready || !out_valid_q) begin
        if (skid_valid_q) begin
          out_valid_q <= 1'b1;
          out_last_q <= skid_last_q;
          skid_valid_q <= 1'b0;
        end else begin
          out_valid_q <= taken;
          out_last_q <= taken & taken_last;
        end
      end else if (taken) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= taken_last;
      end
    end
  end

  // Output data has a reset so that out_data is defined before the first frame
  logic out_limited_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= 64'd0;
      out_limited_q <= 1'b0;
    end else if (out_ready || !out_valid_q) begin
      if (skid_valid_q || taken) begin
        out_data_q <= limited_data;
        out_limited_q <= next_limited;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (taken && !(out_ready || !out_valid_q)) begin
      skid_data_q <= take_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_last = out_last_q;
  assign out_data = out_data_q;

  // LIMITED, set by an accepted beat that was limited
  // A write to CMD_LIMIT clears it, and the clear wins over a beat in the same cycle.
  logic limited_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited_q <= 1'b0;
    end else begin
      limited_q <= ~limit_write & (limited_q | (out_valid_q & out_ready & out_limited_q));
    end
  end

  assign limited = limited_q;

  // Frame start and end
  assign accept_last = out_valid_q & out_ready & out_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= accept_last;
      if (start && !busy_q) begin
        busy_q <= 1'b1;
      end else if (accept_last) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign done = done_q;

endmodule
