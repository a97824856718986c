// Random stimulus for one SRAM model, printing A_DOUT after every clock
`timescale 1ns/1ps

module check_sram_model;

  localparam real PERIOD_NS = 10.0;

  reg clk = 1'b0;
  reg func_clock_on = 1'b1;
  reg bist_clock_on = 1'b1;

  reg        men = 1'b0;
  reg        wen = 1'b0;
  reg        ren = 1'b0;
  reg [9:0]  addr = 10'd0;
  reg [63:0] din = 64'd0;
  reg [63:0] bm = 64'd0;
  reg        dly = 1'b1;
  reg        bist_en = 1'b0;
  reg        bist_men = 1'b0;
  reg        bist_wen = 1'b0;
  reg        bist_ren = 1'b0;
  reg [9:0]  bist_addr = 10'd0;
  reg [63:0] bist_din = 64'd0;
  reg [63:0] bist_bm = 64'd0;
  wire [63:0] dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk & func_clock_on),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (dly),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk & bist_clock_on),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Random numbers (xorshift), the same sequence in every simulator
  reg [31:0] random_state = 32'h2545_F491;

  function [31:0] random_word(input integer unused);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      random_word = random_state;
    end
  endfunction

  function chance(input integer percent);
    chance = (random_word(0) % 100) < percent;
  endfunction

  function [63:0] random_data(input integer unused);
    random_data = {random_word(0), random_word(0)};
  endfunction

  // Full word most of the time, else none, one byte or random bits
  function [63:0] random_mask(input integer unused);
    reg [31:0] pick;
    begin
      pick = random_word(0) % 8;
      case (pick)
        0:       random_mask = 64'd0;
        1:       random_mask = 64'hFF << (8 * (random_word(0) % 8));
        2, 3:    random_mask = random_data(0);
        default: random_mask = {64{1'b1}};
      endcase
    end
  endfunction

  // Addresses stay in a 16-word window, so that most reads find written words. The window
  // moves now and then across the whole array.
  reg [9:0] window = 10'd0;

  function [9:0] random_address(input integer unused);
    random_address = window + random_word(0) % 16;
  endfunction

  integer cycles = 4000;
  integer seed = 1;
  integer cycle;
  integer bist_cycles = 0;
  integer accesses = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9E37_79B1);

    // Inputs and port selection change only while every clock is low
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $display("%0d %b", cycle, dout);

      if (random_word(0) % 400 == 0)
        window = random_word(0);
      if (chance(2))
        bist_en = ~bist_en;
      func_clock_on = chance(90);
      bist_clock_on = chance(90);
      dly = chance(50);

      men = chance(75);
      wen = chance(40);
      ren = chance(55);
      addr = random_address(0);
      din = random_data(0);
      bm = random_mask(0);

      bist_men = chance(75);
      bist_wen = chance(40);
      bist_ren = chance(55);
      bist_addr = random_address(0);
      bist_din = random_data(0);
      bist_bm = random_mask(0);

      if (bist_en)
        bist_cycles = bist_cycles + 1;
      if (bist_en ? (bist_men && (bist_wen || bist_ren) && bist_clock_on) : (men && (wen || ren) && func_clock_on))
        accesses = accesses + 1;
    end
    $display("done %0d cycles, %0d in BIST mode, %0d accesses", cycles, bist_cycles, accesses);
    $finish;
  end

endmodule
