// Radix-2 decimation-in-frequency butterfly with a fixed latency of five cycles.
// The twiddle arrives already conjugated for the inverse transform, so the lane always
// forms (a - b) * w. The forward transform halves a + b and rounds the product by 2^15,
// the inverse keeps a + b and rounds the product by 2^14, both to nearest with ties to
// even, and every output component saturates to 16 bits with its own flag.
module wfc_butterfly (
  input  logic               clk,
  input  logic               in_valid,
  input  logic               inverse,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic               out_valid,
  output logic signed [15:0] y0_re,
  output logic signed [15:0] y0_im,
  output logic signed [15:0] y1_re,
  output logic signed [15:0] y1_im,
  output logic [3:0]         sat
);

  // Saturate to 16 bits, flag in bit 16
  function automatic logic [16:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (value < -20'sd32768) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, value[15:0]};
    end
  endfunction

  // Control pipeline
  logic [4:0] valid_q;
  logic [3:0] inverse_q;

  always_ff @(posedge clk) begin
    valid_q <= {valid_q[3:0], in_valid};
    inverse_q <= {inverse_q[2:0], inverse};
  end

  assign out_valid = valid_q[4];

  // Operand registers
  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [15:0] b_re_q;
  logic signed [15:0] b_im_q;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    w_re_q <= w_re;
    w_im_q <= w_im;
  end

  // Sum and difference
  logic signed [16:0] sum_re_q;
  logic signed [16:0] sum_im_q;
  logic signed [16:0] diff_re_q;
  logic signed [16:0] diff_im_q;
  logic signed [15:0] twiddle_re_q;
  logic signed [15:0] twiddle_im_q;

  always_ff @(posedge clk) begin
    sum_re_q <= 17'(a_re_q) + 17'(b_re_q);
    sum_im_q <= 17'(a_im_q) + 17'(b_im_q);
    diff_re_q <= 17'(a_re_q) - 17'(b_re_q);
    diff_im_q <= 17'(a_im_q) - 17'(b_im_q);
    twiddle_re_q <= w_re_q;
    twiddle_im_q <= w_im_q;
  end

  // Real products
  // Each 17 x 16 product is formed as two 17 x 8 partial products (signed high byte and
  // unsigned low byte of the twiddle) that are added in the next stage. A whole product
  // with its carry-propagate adder takes about 9 ns at the slow corner, close to the period.
  logic signed [7:0]  twiddle_re_high;
  logic signed [7:0]  twiddle_im_high;
  logic signed [8:0]  twiddle_re_low;
  logic signed [8:0]  twiddle_im_low;
  logic signed [24:0] product_rr_high_q;
  logic signed [25:0] product_rr_low_q;
  logic signed [24:0] product_ii_high_q;
  logic signed [25:0] product_ii_low_q;
  logic signed [24:0] product_ri_high_q;
  logic signed [25:0] product_ri_low_q;
  logic signed [24:0] product_ir_high_q;
  logic signed [25:0] product_ir_low_q;
  logic signed [16:0] sum_re_p_q;
  logic signed [16:0] sum_im_p_q;

  assign twiddle_re_high = twiddle_re_q[15:8];
  assign twiddle_im_high = twiddle_im_q[15:8];
  assign twiddle_re_low = {1'b0, twiddle_re_q[7:0]};
  assign twiddle_im_low = {1'b0, twiddle_im_q[7:0]};

  always_ff @(posedge clk) begin
    product_rr_high_q <= diff_re_q * twiddle_re_high;
    product_rr_low_q <= diff_re_q * twiddle_re_low;
    product_ii_high_q <= diff_im_q * twiddle_im_high;
    product_ii_low_q <= diff_im_q * twiddle_im_low;
    product_ri_high_q <= diff_re_q * twiddle_im_high;
    product_ri_low_q <= diff_re_q * twiddle_im_low;
    product_ir_high_q <= diff_im_q * twiddle_re_high;
    product_ir_low_q <= diff_im_q * twiddle_re_low;
    sum_re_p_q <= sum_re_q;
    sum_im_p_q <= sum_im_q;
  end

  // Product sums
  // The inverse sum is doubled here so that one rounding by 2^15 serves both directions.
  logic signed [33:0] cross_re;
  logic signed [33:0] cross_im;
  logic signed [33:0] cross_re_q;
  logic signed [33:0] cross_im_q;
  logic signed [16:0] sum_re_s_q;
  logic signed [16:0] sum_im_s_q;

  assign cross_re = (34'(product_rr_high_q) <<< 8) + 34'(product_rr_low_q)
                  - (34'(product_ii_high_q) <<< 8) - 34'(product_ii_low_q);
  assign cross_im = (34'(product_ri_high_q) <<< 8) + 34'(product_ri_low_q)
                  + (34'(product_ir_high_q) <<< 8) + 34'(product_ir_low_q);

  always_ff @(posedge clk) begin
    cross_re_q <= inverse_q[2] ? (cross_re <<< 1) : cross_re;
    cross_im_q <= inverse_q[2] ? (cross_im <<< 1) : cross_im;
    sum_re_s_q <= sum_re_p_q;
    sum_im_s_q <= sum_im_p_q;
  end

  // Rounding to nearest, ties to even
  logic               half_up_y0_re;
  logic               half_up_y0_im;
  logic               half_up_y1_re;
  logic               half_up_y1_im;
  logic signed [19:0] round_y0_re;
  logic signed [19:0] round_y0_im;
  logic signed [19:0] round_y1_re;
  logic signed [19:0] round_y1_im;

  assign half_up_y0_re = sum_re_s_q[0] & sum_re_s_q[1];
  assign half_up_y0_im = sum_im_s_q[0] & sum_im_s_q[1];
  assign half_up_y1_re = cross_re_q[14] & ((|cross_re_q[13:0]) | cross_re_q[15]);
  assign half_up_y1_im = cross_im_q[14] & ((|cross_im_q[13:0]) | cross_im_q[15]);

  always_comb begin
    if (inverse_q[3]) begin
      round_y0_re = 20'(sum_re_s_q);
      round_y0_im = 20'(sum_im_s_q);
    end else begin
      round_y0_re = 20'(sum_re_s_q >>> 1) + {19'd0, half_up_y0_re};
      round_y0_im = 20'(sum_im_s_q >>> 1) + {19'd0, half_up_y0_im};
    end
    round_y1_re = 20'(cross_re_q >>> 15) + {19'd0, half_up_y1_re};
    round_y1_im = 20'(cross_im_q >>> 15) + {19'd0, half_up_y1_im};
  end

  // Saturation and output registers
  logic [16:0] limit_y0_re;
  logic [16:0] limit_y0_im;
  logic [16:0] limit_y1_re;
  logic [16:0] limit_y1_im;

  assign limit_y0_re = saturate(round_y0_re);
  assign limit_y0_im = saturate(round_y0_im);
  assign limit_y1_re = saturate(round_y1_re);
  assign limit_y1_im = saturate(round_y1_im);

  always_ff @(posedge clk) begin
    y0_re <= limit_y0_re[15:0];
    y0_im <= limit_y0_im[15:0];
    y1_re <= limit_y1_re[15:0];
    y1_im <= limit_y1_im[15:0];
    sat <= {limit_y1_im[16], limit_y1_re[16], limit_y0_im[16], limit_y0_re[16]};
  end

endmodule
