// Predictive Fourier wavefront controller, top level
module islay_wfc #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  // Control
  logic        input_enable;
  logic        frame_ready;
  logic        frame_release;
  logic        last_beat;
  logic        early_last;
  logic        missing_last;
  logic        fft_start;
  logic        fft_inverse;
  logic        fft_done;
  logic        fft_ibuf_done;
  logic        pred_start;
  logic        pred_done;
  logic        out_start;
  logic        out_done;
  logic        clear_start;
  logic        clear_done;
  logic        bist_request;
  logic        bist_exited;
  logic        bist_mode;
  logic        core_ready;
  logic        engine_busy;
  logic [31:0] frame_count;
  logic [31:0] latency_cycles;
  logic [LANES*4-1:0] sat_events;

  // Command limit
  logic        limit_write;
  logic        limit_enable;
  logic [14:0] limit_value;
  logic        limited;

  // Register access
  logic        xfer_start;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        core_ready_pclk;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        table_request;
  logic        table_write;
  logic [10:0] table_mode;
  logic [127:0] table_wdata;
  logic        table_ack;
  logic [127:0] table_rdata;

  // SRAM requests of each client
  logic        in_ibuf_men;
  logic        in_ibuf_wen;
  logic        in_ibuf_ren;
  logic [9:0]  in_ibuf_addr;
  logic [63:0] in_ibuf_din;
  logic [63:0] in_ibuf_bm;
  logic        fft_ibuf_men;
  logic        fft_ibuf_wen;
  logic        fft_ibuf_ren;
  logic [9:0]  fft_ibuf_addr;
  logic [63:0] fft_ibuf_din;
  logic [63:0] fft_ibuf_bm;
  logic        fft_fa0_men;
  logic        fft_fa0_wen;
  logic        fft_fa0_ren;
  logic [9:0]  fft_fa0_addr;
  logic [63:0] fft_fa0_din;
  logic [63:0] fft_fa0_bm;
  logic        fft_fa1_men;
  logic        fft_fa1_wen;
  logic        fft_fa1_ren;
  logic [9:0]  fft_fa1_addr;
  logic [63:0] fft_fa1_din;
  logic [63:0] fft_fa1_bm;
  logic        fft_fb0_men;
  logic        fft_fb0_wen;
  logic        fft_fb0_ren;
  logic [9:0]  fft_fb0_addr;
  logic [63:0] fft_fb0_din;
  logic [63:0] fft_fb0_bm;
  logic        fft_fb1_men;
  logic        fft_fb1_wen;
  logic        fft_fb1_ren;
  logic [9:0]  fft_fb1_addr;
  logic [63:0] fft_fb1_din;
  logic [63:0] fft_fb1_bm;
  logic        pred_fa0_men;
  logic        pred_fa0_wen;
  logic        pred_fa0_ren;
  logic [9:0]  pred_fa0_addr;
  logic [63:0] pred_fa0_din;
  logic [63:0] pred_fa0_bm;
  logic        pred_fa1_men;
  logic        pred_fa1_wen;
  logic        pred_fa1_ren;
  logic [9:0]  pred_fa1_addr;
  logic [63:0] pred_fa1_din;
  logic [63:0] pred_fa1_bm;
  logic        pred_fb0_men;
  logic        pred_fb0_wen;
  logic        pred_fb0_ren;
  logic [9:0]  pred_fb0_addr;
  logic [63:0] pred_fb0_din;
  logic [63:0] pred_fb0_bm;
  logic        pred_fb1_men;
  logic        pred_fb1_wen;
  logic        pred_fb1_ren;
  logic [9:0]  pred_fb1_addr;
  logic [63:0] pred_fb1_din;
  logic [63:0] pred_fb1_bm;
  logic        out_fa0_men;
  logic        out_fa0_wen;
  logic        out_fa0_ren;
  logic [9:0]  out_fa0_addr;
  logic [63:0] out_fa0_din;
  logic [63:0] out_fa0_bm;
  logic        out_fa1_men;
  logic        out_fa1_wen;
  logic        out_fa1_ren;
  logic [9:0]  out_fa1_addr;
  logic [63:0] out_fa1_din;
  logic [63:0] out_fa1_bm;

  // SRAM requests at the wrappers
  logic        ibuf_men;
  logic        ibuf_wen;
  logic        ibuf_ren;
  logic [9:0]  ibuf_addr;
  logic [63:0] ibuf_din;
  logic [63:0] ibuf_bm;
  logic        fa0_men;
  logic        fa0_wen;
  logic        fa0_ren;
  logic [9:0]  fa0_addr;
  logic [63:0] fa0_din;
  logic [63:0] fa0_bm;
  logic        fa1_men;
  logic        fa1_wen;
  logic        fa1_ren;
  logic [9:0]  fa1_addr;
  logic [63:0] fa1_din;
  logic [63:0] fa1_bm;
  logic        fb0_men;
  logic        fb0_wen;
  logic        fb0_ren;
  logic [9:0]  fb0_addr;
  logic [63:0] fb0_din;
  logic [63:0] fb0_bm;
  logic        fb1_men;
  logic        fb1_wen;
  logic        fb1_ren;
  logic [9:0]  fb1_addr;
  logic [63:0] fb1_din;
  logic [63:0] fb1_bm;
  logic        st0_men;
  logic        st0_wen;
  logic        st0_ren;
  logic [9:0]  st0_addr;
  logic [63:0] st0_din;
  logic [63:0] st0_bm;
  logic        st1_men;
  logic        st1_wen;
  logic        st1_ren;
  logic [9:0]  st1_addr;
  logic [63:0] st1_din;
  logic [63:0] st1_bm;
  logic        gn0_men;
  logic        gn0_wen;
  logic        gn0_ren;
  logic [9:0]  gn0_addr;
  logic [63:0] gn0_din;
  logic [63:0] gn0_bm;
  logic        gn1_men;
  logic        gn1_wen;
  logic        gn1_ren;
  logic [9:0]  gn1_addr;
  logic [63:0] gn1_din;
  logic [63:0] gn1_bm;
  logic        gn2_men;
  logic        gn2_wen;
  logic        gn2_ren;
  logic [9:0]  gn2_addr;
  logic [63:0] gn2_din;
  logic [63:0] gn2_bm;
  logic        gn3_men;
  logic        gn3_wen;
  logic        gn3_ren;
  logic [9:0]  gn3_addr;
  logic [63:0] gn3_din;
  logic [63:0] gn3_bm;

  // SRAM read data
  logic [63:0] ibuf_rdata;
  logic [63:0] fa0_rdata;
  logic [63:0] fa1_rdata;
  logic [63:0] fb0_rdata;
  logic [63:0] fb1_rdata;
  logic [63:0] st0_rdata;
  logic [63:0] st1_rdata;
  logic [63:0] gn0_rdata;
  logic [63:0] gn1_rdata;
  logic [63:0] gn2_rdata;
  logic [63:0] gn3_rdata;

  // BIST broadcast, one copy per macro row: IBUF, frame buffers, layer states, gains
  logic [3:0]      bist_men;
  logic [3:0]      bist_wen;
  logic [3:0]      bist_ren;
  logic [3:0][9:0] bist_addr;
  logic [3:0][1:0] bist_pattern;

  wfc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  wfc_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  wfc_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_data       (in_data),
    .input_enable  (input_enable),
    .ibuf_men  (in_ibuf_men),
    .ibuf_wen  (in_ibuf_wen),
    .ibuf_ren  (in_ibuf_ren),
    .ibuf_addr (in_ibuf_addr),
    .ibuf_din  (in_ibuf_din),
    .ibuf_bm   (in_ibuf_bm),
    .frame_ready   (frame_ready),
    .frame_release (frame_release),
    .last_beat     (last_beat),
    .early_last    (early_last),
    .missing_last  (missing_last)
  );

  wfc_frame_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .input_enable   (input_enable),
    .frame_ready    (frame_ready),
    .frame_release  (frame_release),
    .last_beat      (last_beat),
    .fft_start      (fft_start),
    .fft_inverse    (fft_inverse),
    .fft_done       (fft_done),
    .fft_ibuf_done  (fft_ibuf_done),
    .pred_start     (pred_start),
    .pred_done      (pred_done),
    .out_start      (out_start),
    .out_done       (out_done),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .bist_request   (bist_request),
    .bist_exited    (bist_exited),
    .core_ready     (core_ready),
    .engine_busy    (engine_busy),
    .frame_count    (frame_count),
    .latency_cycles (latency_cycles)
  );

  wfc_fft_engine #(
    .LANES (LANES)
  ) u_fft (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (fft_start),
    .inverse    (fft_inverse),
    .done       (fft_done),
    .ibuf_done  (fft_ibuf_done),
    .ibuf_men  (fft_ibuf_men),
    .ibuf_wen  (fft_ibuf_wen),
    .ibuf_ren  (fft_ibuf_ren),
    .ibuf_addr (fft_ibuf_addr),
    .ibuf_din  (fft_ibuf_din),
    .ibuf_bm   (fft_ibuf_bm),
    .ibuf_rdata(ibuf_rdata),
    .fa0_men  (fft_fa0_men),
    .fa0_wen  (fft_fa0_wen),
    .fa0_ren  (fft_fa0_ren),
    .fa0_addr (fft_fa0_addr),
    .fa0_din  (fft_fa0_din),
    .fa0_bm   (fft_fa0_bm),
    .fa0_rdata(fa0_rdata),
    .fa1_men  (fft_fa1_men),
    .fa1_wen  (fft_fa1_wen),
    .fa1_ren  (fft_fa1_ren),
    .fa1_addr (fft_fa1_addr),
    .fa1_din  (fft_fa1_din),
    .fa1_bm   (fft_fa1_bm),
    .fa1_rdata(fa1_rdata),
    .fb0_men  (fft_fb0_men),
    .fb0_wen  (fft_fb0_wen),
    .fb0_ren  (fft_fb0_ren),
    .fb0_addr (fft_fb0_addr),
    .fb0_din  (fft_fb0_din),
    .fb0_bm   (fft_fb0_bm),
    .fb0_rdata(fb0_rdata),
    .fb1_men  (fft_fb1_men),
    .fb1_wen  (fft_fb1_wen),
    .fb1_ren  (fft_fb1_ren),
    .fb1_addr (fft_fb1_addr),
    .fb1_din  (fft_fb1_din),
    .fb1_bm   (fft_fb1_bm),
    .fb1_rdata(fb1_rdata),
    .sat_events (sat_events)
  );

  wfc_fbuf_ports u_fbuf (
    .in_ibuf_men   (in_ibuf_men),
    .in_ibuf_wen   (in_ibuf_wen),
    .in_ibuf_ren   (in_ibuf_ren),
    .in_ibuf_addr  (in_ibuf_addr),
    .in_ibuf_din   (in_ibuf_din),
    .in_ibuf_bm    (in_ibuf_bm),
    .fft_ibuf_men  (fft_ibuf_men),
    .fft_ibuf_wen  (fft_ibuf_wen),
    .fft_ibuf_ren  (fft_ibuf_ren),
    .fft_ibuf_addr (fft_ibuf_addr),
    .fft_ibuf_din  (fft_ibuf_din),
    .fft_ibuf_bm   (fft_ibuf_bm),
    .fft_fa0_men   (fft_fa0_men),
    .fft_fa0_wen   (fft_fa0_wen),
    .fft_fa0_ren   (fft_fa0_ren),
    .fft_fa0_addr  (fft_fa0_addr),
    .fft_fa0_din   (fft_fa0_din),
    .fft_fa0_bm    (fft_fa0_bm),
    .fft_fa1_men   (fft_fa1_men),
    .fft_fa1_wen   (fft_fa1_wen),
    .fft_fa1_ren   (fft_fa1_ren),
    .fft_fa1_addr  (fft_fa1_addr),
    .fft_fa1_din   (fft_fa1_din),
    .fft_fa1_bm    (fft_fa1_bm),
    .fft_fb0_men   (fft_fb0_men),
    .fft_fb0_wen   (fft_fb0_wen),
    .fft_fb0_ren   (fft_fb0_ren),
    .fft_fb0_addr  (fft_fb0_addr),
    .fft_fb0_din   (fft_fb0_din),
    .fft_fb0_bm    (fft_fb0_bm),
    .fft_fb1_men   (fft_fb1_men),
    .fft_fb1_wen   (fft_fb1_wen),
    .fft_fb1_ren   (fft_fb1_ren),
    .fft_fb1_addr  (fft_fb1_addr),
    .fft_fb1_din   (fft_fb1_din),
    .fft_fb1_bm    (fft_fb1_bm),
    .pred_fa0_men  (pred_fa0_men),
    .pred_fa0_wen  (pred_fa0_wen),
    .pred_fa0_ren  (pred_fa0_ren),
    .pred_fa0_addr (pred_fa0_addr),
    .pred_fa0_din  (pred_fa0_din),
    .pred_fa0_bm   (pred_fa0_bm),
    .pred_fa1_men  (pred_fa1_men),
    .pred_fa1_wen  (pred_fa1_wen),
    .pred_fa1_ren  (pred_fa1_ren),
    .pred_fa1_addr (pred_fa1_addr),
    .pred_fa1_din  (pred_fa1_din),
    .pred_fa1_bm   (pred_fa1_bm),
    .pred_fb0_men  (pred_fb0_men),
    .pred_fb0_wen  (pred_fb0_wen),
    .pred_fb0_ren  (pred_fb0_ren),
    .pred_fb0_addr (pred_fb0_addr),
    .pred_fb0_din  (pred_fb0_din),
    .pred_fb0_bm   (pred_fb0_bm),
    .pred_fb1_men  (pred_fb1_men),
    .pred_fb1_wen  (pred_fb1_wen),
    .pred_fb1_ren  (pred_fb1_ren),
    .pred_fb1_addr (pred_fb1_addr),
    .pred_fb1_din  (pred_fb1_din),
    .pred_fb1_bm   (pred_fb1_bm),
    .out_fa0_men   (out_fa0_men),
    .out_fa0_wen   (out_fa0_wen),
    .out_fa0_ren   (out_fa0_ren),
    .out_fa0_addr  (out_fa0_addr),
    .out_fa0_din   (out_fa0_din),
    .out_fa0_bm    (out_fa0_bm),
    .out_fa1_men   (out_fa1_men),
    .out_fa1_wen   (out_fa1_wen),
    .out_fa1_ren   (out_fa1_ren),
    .out_fa1_addr  (out_fa1_addr),
    .out_fa1_din   (out_fa1_din),
    .out_fa1_bm    (out_fa1_bm),
    .ibuf_men      (ibuf_men),
    .ibuf_wen      (ibuf_wen),
    .ibuf_ren      (ibuf_ren),
    .ibuf_addr     (ibuf_addr),
    .ibuf_din      (ibuf_din),
    .ibuf_bm       (ibuf_bm),
    .fa0_men       (fa0_men),
    .fa0_wen       (fa0_wen),
    .fa0_ren       (fa0_ren),
    .fa0_addr      (fa0_addr),
    .fa0_din       (fa0_din),
    .fa0_bm        (fa0_bm),
    .fa1_men       (fa1_men),
    .fa1_wen       (fa1_wen),
    .fa1_ren       (fa1_ren),
    .fa1_addr      (fa1_addr),
    .fa1_din       (fa1_din),
    .fa1_bm        (fa1_bm),
    .fb0_men       (fb0_men),
    .fb0_wen       (fb0_wen),
    .fb0_ren       (fb0_ren),
    .fb0_addr      (fb0_addr),
    .fb0_din       (fb0_din),
    .fb0_bm        (fb0_bm),
    .fb1_men       (fb1_men),
    .fb1_wen       (fb1_wen),
    .fb1_ren       (fb1_ren),
    .fb1_addr      (fb1_addr),
    .fb1_din       (fb1_din),
    .fb1_bm        (fb1_bm)
  );

  wfc_predictor u_pred (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (pred_start),
    .done          (pred_done),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .table_request (table_request),
    .table_write   (table_write),
    .table_mode    (table_mode),
    .table_wdata   (table_wdata),
    .table_ack     (table_ack),
    .table_rdata   (table_rdata),
    .fb0_men  (pred_fb0_men),
    .fb0_wen  (pred_fb0_wen),
    .fb0_ren  (pred_fb0_ren),
    .fb0_addr (pred_fb0_addr),
    .fb0_din  (pred_fb0_din),
    .fb0_bm   (pred_fb0_bm),
    .fb0_rdata(fb0_rdata),
    .fb1_men  (pred_fb1_men),
    .fb1_wen  (pred_fb1_wen),
    .fb1_ren  (pred_fb1_ren),
    .fb1_addr (pred_fb1_addr),
    .fb1_din  (pred_fb1_din),
    .fb1_bm   (pred_fb1_bm),
    .fb1_rdata(fb1_rdata),
    .fa0_men  (pred_fa0_men),
    .fa0_wen  (pred_fa0_wen),
    .fa0_ren  (pred_fa0_ren),
    .fa0_addr (pred_fa0_addr),
    .fa0_din  (pred_fa0_din),
    .fa0_bm   (pred_fa0_bm),
    .fa1_men  (pred_fa1_men),
    .fa1_wen  (pred_fa1_wen),
    .fa1_ren  (pred_fa1_ren),
    .fa1_addr (pred_fa1_addr),
    .fa1_din  (pred_fa1_din),
    .fa1_bm   (pred_fa1_bm),
    .st0_men  (st0_men),
    .st0_wen  (st0_wen),
    .st0_ren  (st0_ren),
    .st0_addr (st0_addr),
    .st0_din  (st0_din),
    .st0_bm   (st0_bm),
    .st0_rdata(st0_rdata),
    .st1_men  (st1_men),
    .st1_wen  (st1_wen),
    .st1_ren  (st1_ren),
    .st1_addr (st1_addr),
    .st1_din  (st1_din),
    .st1_bm   (st1_bm),
    .st1_rdata(st1_rdata),
    .gn0_men  (gn0_men),
    .gn0_wen  (gn0_wen),
    .gn0_ren  (gn0_ren),
    .gn0_addr (gn0_addr),
    .gn0_din  (gn0_din),
    .gn0_bm   (gn0_bm),
    .gn0_rdata(gn0_rdata),
    .gn1_men  (gn1_men),
    .gn1_wen  (gn1_wen),
    .gn1_ren  (gn1_ren),
    .gn1_addr (gn1_addr),
    .gn1_din  (gn1_din),
    .gn1_bm   (gn1_bm),
    .gn1_rdata(gn1_rdata),
    .gn2_men  (gn2_men),
    .gn2_wen  (gn2_wen),
    .gn2_ren  (gn2_ren),
    .gn2_addr (gn2_addr),
    .gn2_din  (gn2_din),
    .gn2_bm   (gn2_bm),
    .gn2_rdata(gn2_rdata),
    .gn3_men  (gn3_men),
    .gn3_wen  (gn3_wen),
    .gn3_ren  (gn3_ren),
    .gn3_addr (gn3_addr),
    .gn3_din  (gn3_din),
    .gn3_bm   (gn3_bm),
    .gn3_rdata(gn3_rdata)
  );

  wfc_stream_out u_stream_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (out_start),
    .done      (out_done),
    .fa0_men  (out_fa0_men),
    .fa0_wen  (out_fa0_wen),
    .fa0_ren  (out_fa0_ren),
    .fa0_addr (out_fa0_addr),
    .fa0_din  (out_fa0_din),
    .fa0_bm   (out_fa0_bm),
    .fa0_rdata(fa0_rdata),
    .fa1_men  (out_fa1_men),
    .fa1_wen  (out_fa1_wen),
    .fa1_ren  (out_fa1_ren),
    .fa1_addr (out_fa1_addr),
    .fa1_din  (out_fa1_din),
    .fa1_bm   (out_fa1_bm),
    .fa1_rdata(fa1_rdata),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .limit_write  (limit_write),
    .limit_enable (limit_enable),
    .limit_value  (limit_value),
    .limited      (limited)
  );

  wfc_apb_slave u_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .xfer_start      (xfer_start),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_done       (xfer_done),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata),
    .core_ready_pclk (core_ready_pclk)
  );

  wfc_apb_cdc u_cdc (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .xfer_start      (xfer_start),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_done       (xfer_done),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata),
    .core_ready_pclk (core_ready_pclk),
    .core_ready      (core_ready),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata)
  );

  wfc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .core_ready     (core_ready),
    .engine_busy    (engine_busy),
    .frame_ready    (frame_ready),
    .bist_mode      (bist_mode),
    .frame_count    (frame_count),
    .latency_cycles (latency_cycles),
    .early_last     (early_last),
    .missing_last   (missing_last),
    .sat_events     (sat_events),
    .clear_start    (clear_start),
    .limit_write    (limit_write),
    .limit_enable   (limit_enable),
    .limit_value    (limit_value),
    .limited        (limited),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_mode     (table_mode),
    .table_wdata    (table_wdata),
    .table_ack      (table_ack),
    .table_rdata    (table_rdata)
  );

  wfc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .bist_exited  (bist_exited),
    .bist_mode_q  (bist_mode),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .macro_rdata  ({gn3_rdata, gn2_rdata, gn1_rdata, gn0_rdata, st1_rdata, st0_rdata,
                    fb1_rdata, fb0_rdata, fa1_rdata, fa0_rdata, ibuf_rdata}),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // SRAM wrappers
  wfc_sram_1024x64 u_ibuf (
    .clk       (clk),
    .men       (ibuf_men),
    .wen       (ibuf_wen),
    .ren       (ibuf_ren),
    .addr      (ibuf_addr),
    .din       (ibuf_din),
    .bm        (ibuf_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  ({32{bist_pattern[0]}}),
    .bist_bm   ({64{bist_wen[0]}}),
    .dout      (ibuf_rdata)
  );

  wfc_sram_1024x64 u_fa0 (
    .clk       (clk),
    .men       (fa0_men),
    .wen       (fa0_wen),
    .ren       (fa0_ren),
    .addr      (fa0_addr),
    .din       (fa0_din),
    .bm        (fa0_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  ({32{bist_pattern[1]}}),
    .bist_bm   ({64{bist_wen[1]}}),
    .dout      (fa0_rdata)
  );

  wfc_sram_1024x64 u_fa1 (
    .clk       (clk),
    .men       (fa1_men),
    .wen       (fa1_wen),
    .ren       (fa1_ren),
    .addr      (fa1_addr),
    .din       (fa1_din),
    .bm        (fa1_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  ({32{bist_pattern[1]}}),
    .bist_bm   ({64{bist_wen[1]}}),
    .dout      (fa1_rdata)
  );

  wfc_sram_1024x64 u_fb0 (
    .clk       (clk),
    .men       (fb0_men),
    .wen       (fb0_wen),
    .ren       (fb0_ren),
    .addr      (fb0_addr),
    .din       (fb0_din),
    .bm        (fb0_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  ({32{bist_pattern[1]}}),
    .bist_bm   ({64{bist_wen[1]}}),
    .dout      (fb0_rdata)
  );

  wfc_sram_1024x64 u_fb1 (
    .clk       (clk),
    .men       (fb1_men),
    .wen       (fb1_wen),
    .ren       (fb1_ren),
    .addr      (fb1_addr),
    .din       (fb1_din),
    .bm        (fb1_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  ({32{bist_pattern[1]}}),
    .bist_bm   ({64{bist_wen[1]}}),
    .dout      (fb1_rdata)
  );

  wfc_sram_1024x64 u_st0 (
    .clk       (clk),
    .men       (st0_men),
    .wen       (st0_wen),
    .ren       (st0_ren),
    .addr      (st0_addr),
    .din       (st0_din),
    .bm        (st0_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_din  ({32{bist_pattern[2]}}),
    .bist_bm   ({64{bist_wen[2]}}),
    .dout      (st0_rdata)
  );

  wfc_sram_1024x64 u_st1 (
    .clk       (clk),
    .men       (st1_men),
    .wen       (st1_wen),
    .ren       (st1_ren),
    .addr      (st1_addr),
    .din       (st1_din),
    .bm        (st1_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_din  ({32{bist_pattern[2]}}),
    .bist_bm   ({64{bist_wen[2]}}),
    .dout      (st1_rdata)
  );

  wfc_sram_1024x64 u_gn0 (
    .clk       (clk),
    .men       (gn0_men),
    .wen       (gn0_wen),
    .ren       (gn0_ren),
    .addr      (gn0_addr),
    .din       (gn0_din),
    .bm        (gn0_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  ({32{bist_pattern[3]}}),
    .bist_bm   ({64{bist_wen[3]}}),
    .dout      (gn0_rdata)
  );

  wfc_sram_1024x64 u_gn1 (
    .clk       (clk),
    .men       (gn1_men),
    .wen       (gn1_wen),
    .ren       (gn1_ren),
    .addr      (gn1_addr),
    .din       (gn1_din),
    .bm        (gn1_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  ({32{bist_pattern[3]}}),
    .bist_bm   ({64{bist_wen[3]}}),
    .dout      (gn1_rdata)
  );

  wfc_sram_1024x64 u_gn2 (
    .clk       (clk),
    .men       (gn2_men),
    .wen       (gn2_wen),
    .ren       (gn2_ren),
    .addr      (gn2_addr),
    .din       (gn2_din),
    .bm        (gn2_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  ({32{bist_pattern[3]}}),
    .bist_bm   ({64{bist_wen[3]}}),
    .dout      (gn2_rdata)
  );

  wfc_sram_1024x64 u_gn3 (
    .clk       (clk),
    .men       (gn3_men),
    .wen       (gn3_wen),
    .ren       (gn3_ren),
    .addr      (gn3_addr),
    .din       (gn3_din),
    .bm        (gn3_bm),
    .bist_mode (bist_mode),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  ({32{bist_pattern[3]}}),
    .bist_bm   ({64{bist_wen[3]}}),
    .dout      (gn3_rdata)
  );

  // Scan chains are stitched after synthesis, which replaces this tie
  assign scan_out = '0;

endmodule
