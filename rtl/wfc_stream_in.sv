// Input stream port. Beats are registered at the pins and written to IBUF at the beat
// counter's address one cycle later. A frame is marked ready only when in_last arrives
// exactly on beat 1,023. A short frame is dropped at its in_last, and a frame that runs
// past beat 1,023 is dropped together with every beat up to its late in_last.
module wfc_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [63:0] in_data,

  input  logic        input_enable,

  output logic        ibuf_men,
  output logic        ibuf_wen,
  output logic        ibuf_ren,
  output logic [9:0]  ibuf_addr,
  output logic [63:0] ibuf_din,
  output logic [63:0] ibuf_bm,

  output logic        frame_ready,
  input  logic        frame_release,
  output logic        last_beat,
  output logic        early_last,
  output logic        missing_last
);

  logic        in_ready_q;
  logic [9:0]  count_q;
  logic        discard_q;
  logic        held_q;
  logic        frame_ready_q;
  logic        write_q;
  logic [9:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        last_beat_q;
  logic        early_last_q;
  logic        missing_last_q;

  logic accept;
  logic store;
  logic final_beat;
  logic good_last;
  logic short_last;
  logic overrun;

  assign accept     = in_valid & in_ready_q;
  assign store      = accept & !discard_q;
  assign final_beat = (count_q == 10'd1023);
  assign good_last  = accept & !discard_q & in_last & final_beat;
  assign short_last = accept & !discard_q & in_last & !final_beat;
  assign overrun    = accept & !discard_q & !in_last & final_beat;

  // Beat counter and framing
  // frame_release also restarts the framing. In normal operation nothing is being
  // received then, because in_ready is low while a frame is held. At BIST entry it
  // drops a partial frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q   <= '0;
      discard_q <= 1'b0;
    end else if (frame_release) begin
      count_q   <= '0;
      discard_q <= 1'b0;
    end else if (accept) begin
      if (in_last) begin
        count_q   <= '0;
        discard_q <= 1'b0;
      end else if (final_beat) begin
        count_q   <= '0;
        discard_q <= 1'b1;
      end else if (!discard_q) begin
        count_q   <= count_q + 10'd1;
      end
    end
  end

  // Held frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q        <= 1'b0;
      frame_ready_q <= 1'b0;
    end else begin
      if (frame_release) begin
        held_q <= 1'b0;
      end else if (good_last) begin
        held_q <= 1'b1;
      end
      frame_ready_q <= held_q & !frame_release;
    end
  end

  // Registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= input_enable & !good_last & (!held_q | frame_release);
    end
  end

  // IBUF write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_q      <= store;
      write_addr_q <= store ? count_q : '0;
    end
  end

  // Write data is zero whenever no write is requested, reset included, since the bundle
  // is ORed with the engine's read requests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= store ? in_data : '0;
    end
  end

  // Framing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat_q    <= 1'b0;
      early_last_q   <= 1'b0;
      missing_last_q <= 1'b0;
    end else begin
      last_beat_q    <= good_last;
      early_last_q   <= short_last;
      missing_last_q <= overrun;
    end
  end

  assign in_ready     = in_ready_q;
  assign ibuf_men     = write_q;
  assign ibuf_wen     = write_q;
  assign ibuf_ren     = 1'b0;
  assign ibuf_addr    = write_addr_q;
  assign ibuf_din     = write_data_q;
  assign ibuf_bm      = {64{write_q}};
  assign frame_ready  = frame_ready_q;
  assign last_beat    = last_beat_q;
  assign early_last   = early_last_q;
  assign missing_last = missing_last_q;

endmodule
