// Simulation model of the kit's 1024x64 single-port SRAM with BIST port
`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] array [0:1023];
  reg [63:0] dout;
  reg [63:0] stuck_mask = 64'd0;

  // Port selection
  // The clock goes through the same selection as the other pins, which is why the
  // datasheet asks for no access in the cycle before and after A_BIST_EN changes.
  wire        clock = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] bm    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [63:0] merged = (array[addr] & ~bm) | (din & bm);

  // Write, read and write-through. A_DOUT holds in any other cycle.
  always @(posedge clock) begin
    if (men && wen) begin
      array[addr] <= merged;
      if (ren)
        dout <= merged & ~stuck_mask;
    end
    else if (men && ren) begin
      dout <= array[addr] & ~stuck_mask;
    end
  end

  assign A_DOUT = dout;

  // Fault injection
  // +sram_stuck=TEXT makes bit +sram_stuck_bit=N (default 0) of every word read back 0 in
  // each instance whose path contains TEXT. A netlist keeps the RTL path in an escaped
  // name (\u_gn3.u_macro), so the same TEXT finds the macro in both.
  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  string fault_part = "";
  int    fault_bit = 0;

  initial begin
    void'($value$plusargs("sram_stuck_bit=%d", fault_bit));
    if ($value$plusargs("sram_stuck=%s", fault_part) && fault_part.len() != 0
        && path_has($sformatf("%m"), fault_part)) begin
      if (fault_bit < 0 || fault_bit > 63)
        $error("sram fault: bit %0d is outside the 64-bit word", fault_bit);
      stuck_mask[fault_bit] = 1'b1;
      $display("sram fault: %m reads bit %0d as 0", fault_bit);
    end
  end

endmodule
