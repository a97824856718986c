// 1024x64 single-port SRAM with BIST port and registered read data
module wfc_sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] dout
);

  logic [63:0] macro_dout;
  logic        read_q;
  logic [63:0] dout_q;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Read issued last cycle
  always_ff @(posedge clk) begin
    read_q <= bist_mode ? (bist_men & bist_ren) : (men & ren);
  end

  // A_DOUT straight into the register, so the 7.35 ns clock-to-output keeps the whole
  // remaining period. The data register has no reset, and every client ignores it until
  // its own read has landed.
  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= macro_dout;
    end
  end

  assign dout = dout_q;

endmodule
