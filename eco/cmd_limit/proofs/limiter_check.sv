// Limiter of wfc_stream_out against min(max(x, -LIMIT), LIMIT), cut at its inputs
module limiter_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        out_ready,
  input logic [63:0] fa0_rdata,
  input logic [63:0] fa1_rdata,
  input logic        limit_write,
  input logic        limit_enable,
  input logic [14:0] limit_value,
  input logic [63:0] sample_data,
  input logic        frame_enable,
  input logic [14:0] frame_limit
);

  logic [63:0] limited_data;
  logic        limited;
  logic [63:0] expected_data;
  logic [15:0] high;
  logic [15:0] low;

  wfc_stream_out u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .start                (start),
    .done                 (),
    .fa0_men              (),
    .fa0_wen              (),
    .fa0_ren              (),
    .fa0_addr             (),
    .fa0_din              (),
    .fa0_bm               (),
    .fa0_rdata            (fa0_rdata),
    .fa1_men              (),
    .fa1_wen              (),
    .fa1_ren              (),
    .fa1_addr             (),
    .fa1_din              (),
    .fa1_bm               (),
    .fa1_rdata            (fa1_rdata),
    .out_valid            (),
    .out_ready            (out_ready),
    .out_last             (),
    .out_data             (),
    .limit_write          (limit_write),
    .limit_enable         (limit_enable),
    .limit_value          (limit_value),
    .limited              (),
    .next_data            (sample_data),
    .frame_limit_enable_q (frame_enable),
    .frame_limit_q        (frame_limit),
    .limited_data         (limited_data),
    .next_limited         (limited)
  );

  assign high = {1'b0, frame_limit};
  assign low = -high;

  // Reference per lane
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic signed [15:0] sample;

    assign sample = sample_data[16*j +: 16];
    assign expected_data[16*j +: 16] = !frame_enable ? sample
                                     : (sample > $signed(high)) ? high
                                     : (sample < $signed(low)) ? low
                                     : sample;
  end

  always_comb begin
    assert (limited_data == expected_data);
    assert (limited == (limited_data != sample_data));
  end

endmodule
