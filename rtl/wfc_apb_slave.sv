// APB3 slave in the pclk domain. Every access is carried to the register file in the
// clk domain through the handshake, with pready low until the answer returns. While the
// core is not ready, an access is answered at once with pslverr.
module wfc_apb_slave (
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

  output logic        xfer_start,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  input  logic        core_ready_pclk
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        start_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // pready, pslverr and prdata come straight from registers, because the APB budget
  // leaves no time for a path from the pins back to the pins.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state_q   <= IDLE;
      start_q   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      start_q <= 1'b0;

      case (state_q)
        // An access phase without a setup phase that we saw follows a presetn in
        // mid-access. Its outcome is unknown here, so it ends with an error.
        IDLE: begin
          if (psel && (penable || !core_ready_pclk)) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state_q   <= RESPOND;
          end else if (psel) begin
            start_q <= 1'b1;
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (xfer_done) begin
            pready_q  <= 1'b1;
            pslverr_q <= xfer_error;
            prdata_q  <= (xfer_error || pwrite) ? '0 : xfer_rdata;
            state_q   <= RESPOND;
          end
        end

        RESPOND: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q  <= '0;
          state_q   <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign pready     = pready_q;
  assign pslverr    = pslverr_q;
  assign prdata     = prdata_q;
  assign xfer_start = start_q;
  assign xfer_write = pwrite;
  assign xfer_addr  = paddr;
  assign xfer_wdata = pwdata;

endmodule
