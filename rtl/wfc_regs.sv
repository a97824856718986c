// Register file in the clk domain. Each request from the handshake is decoded in one
// cycle and answered at once, except gain accesses, which go through the predictor's
// table port and are answered when it acknowledges. Gain words 0 to 2 collect in a
// holding register, and word 3 commits the whole record in one table write.
module wfc_regs #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               req_valid,
  input  logic               req_write,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  output logic               rsp_valid,
  output logic               rsp_error,
  output logic [31:0]        rsp_rdata,

  input  logic               core_ready,
  input  logic               engine_busy,
  input  logic               frame_ready,
  input  logic               bist_mode,
  input  logic [31:0]        frame_count,
  input  logic [31:0]        latency_cycles,
  input  logic               early_last,
  input  logic               missing_last,
  input  logic [LANES*4-1:0] sat_events,
  input  logic               clear_start,

  output logic               limit_write,
  output logic               limit_enable,
  output logic [14:0]        limit_value,
  input  logic               limited,

  output logic               table_request,
  output logic               table_write,
  output logic [10:0]        table_mode,
  output logic [127:0]       table_wdata,
  input  logic               table_ack,
  input  logic [127:0]       table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h1571_0001;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES     = 16'h0008;
  localparam logic [15:0] ADDR_SATURATION = 16'h000C;
  localparam logic [15:0] ADDR_FRAMING    = 16'h0010;
  localparam logic [15:0] ADDR_LATENCY    = 16'h0014;
  localparam logic [15:0] ADDR_CMD_LIMIT  = 16'h0018;

  // At most eight events per cycle with two lanes
  localparam int SUM_WIDTH = 4;

  logic               rsp_valid_q;
  logic               rsp_error_q;
  logic [31:0]        rsp_rdata_q;

  logic               table_request_q;
  logic               table_write_q;
  logic [10:0]        table_mode_q;
  logic [1:0]         table_word_q;
  logic [127:0]       table_wdata_q;

  logic [10:0]        hold_mode_q;
  logic [2:0]         hold_valid_q;
  logic [31:0]        hold_word_q [3];

  logic [SUM_WIDTH-1:0] sat_sum_q;
  logic [31:0]        saturation_q;
  logic [15:0]        early_count_q;
  logic [15:0]        missing_count_q;
  logic               limit_enable_q;
  logic [14:0]        limit_q;

  logic               gain_space;
  logic [10:0]        gain_mode;
  logic [1:0]         gain_word;
  logic               aligned;
  logic               commit_ok;
  logic               clear_saturation;
  logic               clear_framing;
  logic               write_limit;
  logic [SUM_WIDTH-1:0] sat_sum;
  logic [32:0]        saturation_next;

  assign gain_space = req_addr[15];
  assign gain_mode  = req_addr[14:4];
  assign gain_word  = req_addr[3:2];
  assign aligned    = (req_addr[1:0] == 2'b00);
  assign commit_ok  = (hold_valid_q == 3'b111) & (hold_mode_q == gain_mode);

  assign clear_saturation = req_valid & core_ready & aligned & req_write
                            & (req_addr == ADDR_SATURATION);
  assign clear_framing    = req_valid & core_ready & aligned & req_write
                            & (req_addr == ADDR_FRAMING);
  assign write_limit      = req_valid & core_ready & aligned & req_write
                            & (req_addr == ADDR_CMD_LIMIT);

  // Request decode and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q     <= 1'b0;
      rsp_error_q     <= 1'b0;
      rsp_rdata_q     <= '0;
      table_request_q <= 1'b0;
      table_write_q   <= 1'b0;
      table_mode_q    <= '0;
      table_word_q    <= '0;
      hold_valid_q    <= '0;
    end else begin
      rsp_valid_q <= 1'b0;

      if (table_request_q) begin
        if (table_ack) begin
          table_request_q <= 1'b0;
          rsp_valid_q     <= 1'b1;
          rsp_error_q     <= 1'b0;
          rsp_rdata_q     <= table_write_q ? '0 : table_rdata[32*table_word_q +: 32];
        end
      end else if (req_valid) begin
        rsp_valid_q <= 1'b1;
        rsp_error_q <= 1'b1;
        rsp_rdata_q <= '0;

        // Error when not ready or unaligned
        if (core_ready && aligned) begin
          if (gain_space && req_write && (gain_word != 2'd3)) begin
            rsp_error_q <= 1'b0;
            if (hold_mode_q == gain_mode) begin
              hold_valid_q[gain_word] <= 1'b1;
            end else begin
              hold_valid_q            <= '0;
              hold_valid_q[gain_word] <= 1'b1;
            end
          end else if (gain_space && req_write) begin
            hold_valid_q <= '0;
            if (commit_ok) begin
              rsp_valid_q     <= 1'b0;
              table_request_q <= 1'b1;
              table_write_q   <= 1'b1;
              table_mode_q    <= gain_mode;
            end
          end else if (gain_space) begin
            rsp_valid_q     <= 1'b0;
            table_request_q <= 1'b1;
            table_write_q   <= 1'b0;
            table_mode_q    <= gain_mode;
            table_word_q    <= gain_word;
          end else if (req_write) begin
            rsp_error_q <= !((req_addr == ADDR_SATURATION) || (req_addr == ADDR_FRAMING)
                             || (req_addr == ADDR_CMD_LIMIT));
          end else begin
            rsp_error_q <= 1'b0;
            case (req_addr)
              ADDR_ID:         rsp_rdata_q <= ID_VALUE;
              ADDR_STATUS:     rsp_rdata_q <= {27'd0, limited, bist_mode, frame_ready, engine_busy, core_ready};
              ADDR_FRAMES:     rsp_rdata_q <= frame_count;
              ADDR_SATURATION: rsp_rdata_q <= saturation_q;
              ADDR_FRAMING:    rsp_rdata_q <= {missing_count_q, early_count_q};
              ADDR_LATENCY:    rsp_rdata_q <= latency_cycles;
              ADDR_CMD_LIMIT:  rsp_rdata_q <= {limit_enable_q, 16'd0, limit_q};
              default:         rsp_error_q <= 1'b1;
            endcase
          end
        end
      end
    end
  end

  // Holding register and table write data
  always_ff @(posedge clk) begin
    if (req_valid && !table_request_q && core_ready && aligned && gain_space && req_write) begin
      if (gain_word == 2'd3) begin
        table_wdata_q <= {req_wdata, hold_word_q[2], hold_word_q[1], hold_word_q[0]};
      end else begin
        hold_mode_q            <= gain_mode;
        hold_word_q[gain_word] <= req_wdata;
      end
    end
  end

  // Saturation events, summed one cycle before the count
  always_comb begin
    sat_sum = '0;
    for (int i = 0; i < LANES * 4; i++) begin
      sat_sum = sat_sum + SUM_WIDTH'(sat_events[i]);
    end
  end

  assign saturation_next = {1'b0, saturation_q} + {{(33 - SUM_WIDTH){1'b0}}, sat_sum_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_sum_q    <= '0;
      saturation_q <= '0;
    end else begin
      sat_sum_q <= sat_sum;
      if (clear_saturation) begin
        saturation_q <= '0;
      end else if (saturation_next[32]) begin
        saturation_q <= '1;
      end else begin
        saturation_q <= saturation_next[31:0];
      end
    end
  end

  // Framing counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count_q   <= '0;
      missing_count_q <= '0;
    end else if (clear_framing) begin
      early_count_q   <= '0;
      missing_count_q <= '0;
    end else begin
      if (early_last && (early_count_q != '1)) begin
        early_count_q <= early_count_q + 16'd1;
      end
      if (missing_last && (missing_count_q != '1)) begin
        missing_count_q <= missing_count_q + 16'd1;
      end
    end
  end

  // Command limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_enable_q <= 1'b0;
      limit_q        <= '0;
    end else if (clear_start) begin
      limit_enable_q <= 1'b0;
      limit_q        <= '0;
    end else if (write_limit) begin
      limit_enable_q <= req_wdata[31];
      limit_q        <= req_wdata[14:0];
    end
  end

  assign limit_write  = write_limit;
  assign limit_enable = limit_enable_q;
  assign limit_value  = limit_q;

  assign rsp_valid     = rsp_valid_q;
  assign rsp_error     = rsp_error_q;
  assign rsp_rdata     = rsp_rdata_q;
  assign table_request = table_request_q;
  assign table_write   = table_write_q;
  assign table_mode    = table_mode_q;
  assign table_wdata   = table_wdata_q;

endmodule
