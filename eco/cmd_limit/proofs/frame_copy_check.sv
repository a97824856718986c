// Frame copy of wfc_stream_out from reset: taken at edge F - 1 and held through the frame
module frame_copy_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        out_ready,
  input logic [63:0] fa0_rdata,
  input logic [63:0] fa1_rdata,
  input logic        limit_write,
  input logic        limit_enable,
  input logic [14:0] limit_value
);

  logic        out_valid;
  logic        out_last;
  logic        frame_enable;
  logic [14:0] frame_limit;
  logic [15:0] frame_copy;
  logic [15:0] command_limit;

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
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_last             (out_last),
    .out_data             (),
    .limit_write          (limit_write),
    .limit_enable         (limit_enable),
    .limit_value          (limit_value),
    .limited              (),
    .frame_limit_enable_q (frame_enable),
    .frame_limit_q        (frame_limit)
  );

  assign frame_copy = {frame_enable, frame_limit};
  assign command_limit = {limit_enable, limit_value};

  // Reset in the first cycle only
  logic reset_done_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_done_q <= 1'b1;
  end

  always_comb begin
    assume (rst_n == reset_done_q);
  end

  // CMD_LIMIT one and two cycles back, and the frame seen at the port
  // A frame opens when out_valid rises outside a frame, that is with beat 0 (edge F), and
  // closes when its last beat is accepted.
  logic [15:0] limit_last_q;
  logic [15:0] limit_before_q;
  logic        valid_last_q = 1'b0;
  logic        in_frame_q = 1'b0;
  logic [15:0] held_copy_q;
  logic [4:0]  beats_q = 5'd0;
  logic        frame_start;

  assign frame_start = rst_n & out_valid & ~valid_last_q & ~in_frame_q;

  always_ff @(posedge clk) begin
    limit_last_q <= command_limit;
    limit_before_q <= limit_last_q;
    valid_last_q <= out_valid;
    if (frame_start) begin
      in_frame_q <= 1'b1;
      held_copy_q <= frame_copy;
    end else if (out_valid && out_ready && out_last) begin
      in_frame_q <= 1'b0;
    end
    if ((frame_start || in_frame_q) && out_valid && out_ready && beats_q != 5'd31) begin
      beats_q <= beats_q + 5'd1;
    end
  end

  // After edge F the copy holds CMD_LIMIT as it stood before edge F - 1, then stays
  always_comb begin
    if (frame_start) begin
      assert (frame_copy == limit_before_q);
    end
    if (in_frame_q) begin
      assert (frame_copy == held_copy_q);
    end
    cover (frame_start);
    cover (in_frame_q && beats_q == 5'd12);
  end

endmodule
