// Four-phase request and acknowledge handshake between the APB slave (pclk) and the
// register file (clk), and the synchronizer of the core ready flag. Address, write data
// and response are held in registers that change only while the other side ignores them,
// so only req, ack and the ready flag pass through synchronizers.
module wfc_apb_cdc (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xfer_start,
  input  logic        xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_done,
  output logic        xfer_error,
  output logic [31:0] xfer_rdata,
  output logic        core_ready_pclk,

  input  logic        core_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // pclk side
  logic        pending_q;
  logic        req_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        req_write_q;
  logic        ack_sync;
  logic        ready_sync;

  logic pending;
  logic launch;
  logic complete;
  logic abort;

  // clk side
  typedef enum logic [2:0] {
    WAIT_LOW,
    ARMED,
    BUSY,
    ANSWER,
    ACK
  } state_t;

  state_t      state_q;
  logic        withdrawn_q;
  logic        req_valid_q;
  logic        ack_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_error_q;
  logic        req_sync;

  // Synchronizers
  // The ack synchronizer resets to 1, so that after presetn no request starts until a
  // low acknowledge has really passed it.
  wfc_sync #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  wfc_sync u_sync_ready (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // The req synchronizer resets to 1 for the same reason, so the clk side takes no
  // request until it has seen the request line low after its own reset.
  wfc_sync #(.RESET_VALUE(1'b1)) u_sync_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  // Request side
  // A request starts only while req_q and the synchronized ack are both low, so the
  // clk side never samples the crossing registers while they load. The ready flag
  // wins over a pending request, except when the acknowledge is already back.
  assign pending  = xfer_start | pending_q;
  assign launch   = pending & !req_q & !ack_sync & ready_sync;
  assign complete = req_q & ack_sync;
  assign abort    = !ready_sync & ((pending & !req_q) | (req_q & !ack_sync));

  // presetn alone clears req_q but not the crossing registers, because the clk side may
  // still be sampling them for a request it saw just before the reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pending_q <= pending & !launch & !abort;
      if (launch) begin
        req_q <= 1'b1;
      end else if (complete | abort) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr_q  <= xfer_addr;
      req_wdata_q <= xfer_wdata;
      req_write_q <= xfer_write;
    end
  end

  assign xfer_done       = complete | abort;
  assign xfer_error      = !complete | rsp_error_q;
  assign xfer_rdata      = rsp_rdata_q;
  assign core_ready_pclk = ready_sync;

  // Answer side
  // A request withdrawn by presetn or an abort while the register file works on it is
  // finished there but never acknowledged. Otherwise a late acknowledge could complete
  // the next request of the pclk side with this answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= WAIT_LOW;
      withdrawn_q <= 1'b0;
      req_valid_q <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      req_valid_q <= 1'b0;

      case (state_q)
        WAIT_LOW: begin
          if (!req_sync) begin
            state_q <= ARMED;
          end
        end

        ARMED: begin
          if (req_sync) begin
            req_valid_q <= 1'b1;
            withdrawn_q <= 1'b0;
            state_q     <= BUSY;
          end
        end

        BUSY: begin
          if (!req_sync) begin
            withdrawn_q <= 1'b1;
          end
          if (rsp_valid && (withdrawn_q || !req_sync)) begin
            state_q <= ARMED;
          end else if (rsp_valid) begin
            state_q <= ANSWER;
          end
        end

        ANSWER: begin
          if (withdrawn_q | !req_sync) begin
            state_q <= ARMED;
          end else begin
            ack_q   <= 1'b1;
            state_q <= ACK;
          end
        end

        ACK: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            state_q <= ARMED;
          end
        end

        default: begin
          state_q <= WAIT_LOW;
        end
      endcase
    end
  end

  // Answer registers, stable from a cycle before ack_q rises until req falls
  always_ff @(posedge clk) begin
    if ((state_q == BUSY) && rsp_valid) begin
      rsp_rdata_q <= rsp_rdata;
      rsp_error_q <= rsp_error;
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;

endmodule
