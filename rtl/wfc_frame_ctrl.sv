// Frame sequencer. After reset and after memory BIST it has the predictor clear the state
// and gain memories, then runs each whole frame in IBUF through the forward transform, the
// predictor, the inverse transform and the output pass. IBUF is released as soon as the
// first forward stage has read it, so the next frame can arrive while this one is processed.
module wfc_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,

  output logic        input_enable,
  input  logic        frame_ready,
  output logic        frame_release,
  input  logic        last_beat,

  output logic        fft_start,
  output logic        fft_inverse,
  input  logic        fft_done,
  input  logic        fft_ibuf_done,

  output logic        pred_start,
  input  logic        pred_done,

  output logic        out_start,
  input  logic        out_done,

  output logic        clear_start,
  input  logic        clear_done,

  output logic        bist_request,
  input  logic        bist_exited,

  output logic        core_ready,
  output logic        engine_busy,
  output logic [31:0] frame_count,
  output logic [31:0] latency_cycles
);

  typedef enum logic [3:0] {
    CLEAR_START,
    CLEAR_WAIT,
    IDLE,
    FORWARD,
    PREDICT,
    INVERSE,
    OUTPUT,
    BIST_QUIET,
    BIST_RUN,
    BIST_LEAVE
  } state_t;

  // BIST entry timing
  // A frame whose last beat is taken as the input closes reaches frame_ready by the third
  // cycle in BIST_QUIET, so core_ready stays high for DRAIN_CYCLES and falls only when no
  // frame is left. The 12 cycles from the fall to entry cover a gain-table access that
  // was accepted just before it (served within 8).
  localparam logic [4:0] DRAIN_CYCLES = 5'd4;
  localparam logic [4:0] ENTRY_CYCLES = 5'd16;

  state_t      state_q;
  logic [4:0]  quiet_q;
  logic        bist_sync;
  logic        input_enable_q;
  logic        frame_release_q;
  logic        fft_start_q;
  logic        fft_inverse_q;
  logic        pred_start_q;
  logic        out_start_q;
  logic        clear_start_q;
  logic        bist_request_q;
  logic        core_ready_q;
  logic        engine_busy_q;
  logic [31:0] frame_count_q;
  logic [31:0] held_age_q;
  logic [31:0] active_age_q;
  logic [31:0] latency_q;
  logic        processing;
  logic        draining;

  // bist_en synchronizer
  wfc_sync u_sync_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_en),
    .data_out (bist_sync)
  );

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= CLEAR_START;
      quiet_q         <= '0;
      frame_release_q <= 1'b0;
      fft_start_q     <= 1'b0;
      fft_inverse_q   <= 1'b0;
      pred_start_q    <= 1'b0;
      out_start_q     <= 1'b0;
      clear_start_q   <= 1'b0;
      bist_request_q  <= 1'b0;
    end else begin
      frame_release_q <= 1'b0;
      fft_start_q     <= 1'b0;
      pred_start_q    <= 1'b0;
      out_start_q     <= 1'b0;
      clear_start_q   <= 1'b0;

      case (state_q)
        CLEAR_START: begin
          clear_start_q <= 1'b1;
          state_q       <= CLEAR_WAIT;
        end

        CLEAR_WAIT: begin
          if (clear_done) begin
            state_q <= IDLE;
          end
        end

        // A whole frame already accepted into IBUF goes ahead of BIST
        IDLE: begin
          if (frame_ready) begin
            fft_start_q   <= 1'b1;
            fft_inverse_q <= 1'b0;
            state_q       <= FORWARD;
          end else if (bist_sync) begin
            quiet_q <= '0;
            state_q <= BIST_QUIET;
          end
        end

        FORWARD: begin
          if (fft_ibuf_done) begin
            frame_release_q <= 1'b1;
          end
          if (fft_done) begin
            pred_start_q <= 1'b1;
            state_q      <= PREDICT;
          end
        end

        PREDICT: begin
          if (pred_done) begin
            fft_start_q   <= 1'b1;
            fft_inverse_q <= 1'b1;
            state_q       <= INVERSE;
          end
        end

        INVERSE: begin
          if (fft_done) begin
            out_start_q <= 1'b1;
            state_q     <= OUTPUT;
          end
        end

        OUTPUT: begin
          if (out_done) begin
            state_q <= IDLE;
          end
        end

        // A frame whose last beat was still in the input register completes here, so it
        // is processed before entry too, and starts as it would from IDLE
        BIST_QUIET: begin
          if (frame_ready) begin
            fft_start_q   <= 1'b1;
            fft_inverse_q <= 1'b0;
            state_q       <= FORWARD;
          end else if (!bist_sync) begin
            state_q <= IDLE;
          end else if (quiet_q == ENTRY_CYCLES) begin
            frame_release_q <= 1'b1;
            bist_request_q  <= 1'b1;
            state_q         <= BIST_RUN;
          end else begin
            quiet_q <= quiet_q + 5'd1;
          end
        end

        BIST_RUN: begin
          if (!bist_sync) begin
            bist_request_q <= 1'b0;
            state_q        <= BIST_LEAVE;
          end
        end

        BIST_LEAVE: begin
          if (bist_exited) begin
            state_q <= CLEAR_START;
          end
        end

        default: begin
          state_q <= CLEAR_START;
        end
      endcase
    end
  end

  // Status and input enable
  assign processing = (state_q == FORWARD) | (state_q == PREDICT) | (state_q == INVERSE)
                      | (state_q == OUTPUT);

  // Once high, core_ready holds through IDLE between frames and through the drain, so a
  // BIST request drops it once. It never rises in IDLE while BIST is requested.
  assign draining = (state_q == IDLE) | ((state_q == BIST_QUIET) & (quiet_q < DRAIN_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_enable_q <= 1'b0;
      core_ready_q   <= 1'b0;
      engine_busy_q  <= 1'b0;
    end else begin
      input_enable_q <= !bist_sync & (processing | (state_q == IDLE));
      core_ready_q   <= processing | ((state_q == IDLE) & !bist_sync) | (core_ready_q & draining);
      engine_busy_q  <= processing;
    end
  end

  // Frame count and latency
  // A frame's age starts at its last input beat. The next frame can complete in IBUF
  // while the current one is processed, so its age runs in a second counter until the
  // engine starts on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      held_age_q    <= '0;
      active_age_q  <= '0;
      latency_q     <= '0;
    end else begin
      if (last_beat) begin
        held_age_q <= 32'd1;
      end else if (held_age_q != '1) begin
        held_age_q <= held_age_q + 32'd1;
      end

      if (fft_start_q && !fft_inverse_q) begin
        active_age_q <= held_age_q + 32'd1;
      end else if (active_age_q != '1) begin
        active_age_q <= active_age_q + 32'd1;
      end

      if (out_done) begin
        frame_count_q <= frame_count_q + 32'd1;
        latency_q     <= active_age_q;
      end
    end
  end

  assign input_enable   = input_enable_q;
  assign frame_release  = frame_release_q;
  assign fft_start      = fft_start_q;
  assign fft_inverse    = fft_inverse_q;
  assign pred_start     = pred_start_q;
  assign out_start      = out_start_q;
  assign clear_start    = clear_start_q;
  assign bist_request   = bist_request_q;
  assign core_ready     = core_ready_q;
  assign engine_busy    = engine_busy_q;
  assign frame_count    = frame_count_q;
  assign latency_cycles = latency_q;

endmodule
