// Request merge for IBUF and the frame-buffer macros
module wfc_fbuf_ports (
  input  logic        in_ibuf_men,
  input  logic        in_ibuf_wen,
  input  logic        in_ibuf_ren,
  input  logic [9:0]  in_ibuf_addr,
  input  logic [63:0] in_ibuf_din,
  input  logic [63:0] in_ibuf_bm,
  input  logic        fft_ibuf_men,
  input  logic        fft_ibuf_wen,
  input  logic        fft_ibuf_ren,
  input  logic [9:0]  fft_ibuf_addr,
  input  logic [63:0] fft_ibuf_din,
  input  logic [63:0] fft_ibuf_bm,
  input  logic        fft_fa0_men,
  input  logic        fft_fa0_wen,
  input  logic        fft_fa0_ren,
  input  logic [9:0]  fft_fa0_addr,
  input  logic [63:0] fft_fa0_din,
  input  logic [63:0] fft_fa0_bm,
  input  logic        pred_fa0_men,
  input  logic        pred_fa0_wen,
  input  logic        pred_fa0_ren,
  input  logic [9:0]  pred_fa0_addr,
  input  logic [63:0] pred_fa0_din,
  input  logic [63:0] pred_fa0_bm,
  input  logic        out_fa0_men,
  input  logic        out_fa0_wen,
  input  logic        out_fa0_ren,
  input  logic [9:0]  out_fa0_addr,
  input  logic [63:0] out_fa0_din,
  input  logic [63:0] out_fa0_bm,
  input  logic        fft_fa1_men,
  input  logic        fft_fa1_wen,
  input  logic        fft_fa1_ren,
  input  logic [9:0]  fft_fa1_addr,
  input  logic [63:0] fft_fa1_din,
  input  logic [63:0] fft_fa1_bm,
  input  logic        pred_fa1_men,
  input  logic        pred_fa1_wen,
  input  logic        pred_fa1_ren,
  input  logic [9:0]  pred_fa1_addr,
  input  logic [63:0] pred_fa1_din,
  input  logic [63:0] pred_fa1_bm,
  input  logic        out_fa1_men,
  input  logic        out_fa1_wen,
  input  logic        out_fa1_ren,
  input  logic [9:0]  out_fa1_addr,
  input  logic [63:0] out_fa1_din,
  input  logic [63:0] out_fa1_bm,
  input  logic        fft_fb0_men,
  input  logic        fft_fb0_wen,
  input  logic        fft_fb0_ren,
  input  logic [9:0]  fft_fb0_addr,
  input  logic [63:0] fft_fb0_din,
  input  logic [63:0] fft_fb0_bm,
  input  logic        pred_fb0_men,
  input  logic        pred_fb0_wen,
  input  logic        pred_fb0_ren,
  input  logic [9:0]  pred_fb0_addr,
  input  logic [63:0] pred_fb0_din,
  input  logic [63:0] pred_fb0_bm,
  input  logic        fft_fb1_men,
  input  logic        fft_fb1_wen,
  input  logic        fft_fb1_ren,
  input  logic [9:0]  fft_fb1_addr,
  input  logic [63:0] fft_fb1_din,
  input  logic [63:0] fft_fb1_bm,
  input  logic        pred_fb1_men,
  input  logic        pred_fb1_wen,
  input  logic        pred_fb1_ren,
  input  logic [9:0]  pred_fb1_addr,
  input  logic [63:0] pred_fb1_din,
  input  logic [63:0] pred_fb1_bm,
  output logic        ibuf_men,
  output logic        ibuf_wen,
  output logic        ibuf_ren,
  output logic [9:0]  ibuf_addr,
  output logic [63:0] ibuf_din,
  output logic [63:0] ibuf_bm,
  output logic        fa0_men,
  output logic        fa0_wen,
  output logic        fa0_ren,
  output logic [9:0]  fa0_addr,
  output logic [63:0] fa0_din,
  output logic [63:0] fa0_bm,
  output logic        fa1_men,
  output logic        fa1_wen,
  output logic        fa1_ren,
  output logic [9:0]  fa1_addr,
  output logic [63:0] fa1_din,
  output logic [63:0] fa1_bm,
  output logic        fb0_men,
  output logic        fb0_wen,
  output logic        fb0_ren,
  output logic [9:0]  fb0_addr,
  output logic [63:0] fb0_din,
  output logic [63:0] fb0_bm,
  output logic        fb1_men,
  output logic        fb1_wen,
  output logic        fb1_ren,
  output logic [9:0]  fb1_addr,
  output logic [63:0] fb1_din,
  output logic [63:0] fb1_bm
);

  // A client drives an all-zero bundle while another client owns the macro, which lets a
  // plain OR pass the owner's request

  // IBUF
  assign ibuf_men = in_ibuf_men | fft_ibuf_men;
  assign ibuf_wen = in_ibuf_wen | fft_ibuf_wen;
  assign ibuf_ren = in_ibuf_ren | fft_ibuf_ren;
  assign ibuf_addr = in_ibuf_addr | fft_ibuf_addr;
  assign ibuf_din = in_ibuf_din | fft_ibuf_din;
  assign ibuf_bm = in_ibuf_bm | fft_ibuf_bm;

  // FA0
  assign fa0_men = fft_fa0_men | pred_fa0_men | out_fa0_men;
  assign fa0_wen = fft_fa0_wen | pred_fa0_wen | out_fa0_wen;
  assign fa0_ren = fft_fa0_ren | pred_fa0_ren | out_fa0_ren;
  assign fa0_addr = fft_fa0_addr | pred_fa0_addr | out_fa0_addr;
  assign fa0_din = fft_fa0_din | pred_fa0_din | out_fa0_din;
  assign fa0_bm = fft_fa0_bm | pred_fa0_bm | out_fa0_bm;

  // FA1
  assign fa1_men = fft_fa1_men | pred_fa1_men | out_fa1_men;
  assign fa1_wen = fft_fa1_wen | pred_fa1_wen | out_fa1_wen;
  assign fa1_ren = fft_fa1_ren | pred_fa1_ren | out_fa1_ren;
  assign fa1_addr = fft_fa1_addr | pred_fa1_addr | out_fa1_addr;
  assign fa1_din = fft_fa1_din | pred_fa1_din | out_fa1_din;
  assign fa1_bm = fft_fa1_bm | pred_fa1_bm | out_fa1_bm;

  // FB0
  assign fb0_men = fft_fb0_men | pred_fb0_men;
  assign fb0_wen = fft_fb0_wen | pred_fb0_wen;
  assign fb0_ren = fft_fb0_ren | pred_fb0_ren;
  assign fb0_addr = fft_fb0_addr | pred_fb0_addr;
  assign fb0_din = fft_fb0_din | pred_fb0_din;
  assign fb0_bm = fft_fb0_bm | pred_fb0_bm;

  // FB1
  assign fb1_men = fft_fb1_men | pred_fb1_men;
  assign fb1_wen = fft_fb1_wen | pred_fb1_wen;
  assign fb1_ren = fft_fb1_ren | pred_fb1_ren;
  assign fb1_addr = fft_fb1_addr | pred_fb1_addr;
  assign fb1_din = fft_fb1_din | pred_fb1_din;
  assign fb1_bm = fft_fb1_bm | pred_fb1_bm;

endmodule
