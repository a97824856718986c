// Self-checking top-level testbench of islay_wfc
`timescale 1ns/1ps

module islay_wfc_tb;

  // Register map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES     = 16'h0008;
  localparam logic [15:0] ADDR_SATURATION = 16'h000C;
  localparam logic [15:0] ADDR_FRAMING    = 16'h0010;
  localparam logic [15:0] ADDR_LATENCY    = 16'h0014;
  localparam logic [15:0] ADDR_CMD_LIMIT  = 16'h0018;
  localparam logic [31:0] ID_VALUE        = 32'h1571_0001;

  // CMD_LIMIT keeps ENABLE (bit 31) and LIMIT (bits 14:0)
  localparam logic [31:0] LIMIT_ENABLE   = 32'h8000_0000;
  localparam logic [31:0] CMD_LIMIT_BITS = 32'h8000_7FFF;

  // Sizes and timing rules
  localparam int BEATS = 1024;
  localparam int MODES = 2048;
  localparam int SLOTS = 12;
  localparam int CLEAR_CYCLES = 1024;
  localparam int RESET_CYCLES = 4;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam int PRESET_PCLK_CYCLES = 2;

  // Exact timing at the ports, as the interface description gives it (LANES = 1)
  localparam longint FRAME_LATENCY = 58_629;
  localparam longint BIST_DONE_EDGE = 20_508;
  localparam int REFUSED_EDGES_AFTER_PRESET = 4;

  // A CMD_LIMIT write reaches the register at least 3 clk cycles after the setup phase and
  // 10 before pready rises. The output port takes the value held at edge F - 2, where F is
  // the edge after which out_valid is high with beat 0.
  localparam int LIMIT_REACH_AFTER_SETUP = 3;
  localparam int LIMIT_REACH_BEFORE_READY = 10;
  localparam int LIMIT_FRAME_EDGE = 2;

  // A bit stuck at 0 is first read as 1 at operation 3,072 of March C- (after w0 and r0 w1
  // over 1,024 words), and its compare lands as late after it as bist_done after the last
  localparam longint FIRST_MISMATCH_EDGE = BIST_DONE_EDGE - 20_480 + 3_072;

  // Fill patterns that show a short vector file
  localparam logic [63:0] UNLOADED_BEAT = 64'hDEAD_F00D_0BAD_CAFE;
  localparam logic [127:0] UNLOADED_RECORD = {4{32'hDEAD_F00D}};

  // K1 = R1 = 1.0, K2 = R2 = 0, as {R2, R1, K2, K1}
  localparam logic [127:0] UNITY_RECORD = 128'h00000000_00004000_00000000_00004000;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_result_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_mode_t;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [63:0] out_data;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_en = 1'b0;
  logic bist_done;
  logic bist_fail;

  islay_wfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run settings
  string test_name = "smoke";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real clk_period_ns = 9.708;
  real pclk_phase_ns = 13.3;
  longint watchdog_cycles = 1_000_000;
  string activity = "start";
  bit failed = 1'b0;
  bit monitors_on = 1'b0;

  // Clocks and cycle count
  longint cycle = 0;
  realtime clk_drive_time = -1.0;
  realtime pclk_drive_time = -1.0;

  // Inputs change a quarter period after the rising edge of their clock, never on it
  event clk_drive;
  event pclk_drive;

  // Ports as they stood just before the latest rising edge of their clock. Every check and
  // handshake decision reads these, because the design's flip-flops may already have
  // switched when a bench process wakes up on the edge.
  logic seen_rst_n = 1'b1;
  logic seen_in_ready = 1'b0;
  logic seen_out_valid = 1'b0;
  logic seen_out_ready = 1'b0;
  logic seen_out_last = 1'b0;
  logic [63:0] seen_out_data = '0;
  logic seen_bist_en = 1'b0;
  logic seen_bist_done = 1'b0;
  logic seen_bist_fail = 1'b0;
  logic seen_presetn = 1'b1;
  logic seen_psel = 1'b0;
  logic seen_penable = 1'b0;
  logic seen_pready = 1'b0;
  logic seen_pslverr = 1'b0;
  logic [31:0] seen_prdata = '0;

  // Random numbers (xorshift, seeded from +seed)
  logic [31:0] random_state = 32'h2545_F491;

  // Vectors and the gain table as the design should hold it
  logic [63:0] stimulus [0:SLOTS*BEATS-1];
  logic [63:0] expected [0:SLOTS*BEATS-1];
  bit limited_beat [0:SLOTS*BEATS-1];
  logic [63:0] file_frame [0:BEATS-1];
  logic [127:0] file_gains [0:MODES-1];
  logic [127:0] gains_a [0:MODES-1];
  logic [127:0] gains_b [0:MODES-1];
  logic [127:0] gain_model [0:MODES-1];

  // Input stream
  int in_gap_percent = 0;
  bit in_abort = 1'b0;
  bit sender_busy = 1'b0;
  int in_beats_sent = 0;
  longint last_in_cycle = 0;
  longint good_in_first_cycle [$];
  longint good_in_last_cycle [$];
  realtime good_in_last_time [$];

  // Output stream
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit ready_stall = 1'b0;

  // Expected frames: slot of the expectation, and of the alternative (or -1)
  int expect_a [$];
  int expect_b [$];
  int out_beat = 0;
  bit match_a = 1'b1;
  bit match_b = 1'b1;
  int frames_out = 0;
  int frames_since_reset = 0;
  longint out_first_cycle [$];
  longint out_last_cycle [$];
  realtime out_last_time [$];
  int out_choice [$];

  // Held output beat
  bit out_held = 1'b0;
  logic [63:0] out_held_data = '0;
  logic out_held_last = 1'b0;
  int out_held_rst_events = 0;

  // Reset and BIST bookkeeping
  int rst_events = 0;
  realtime rst_fall_time = -1.0;
  realtime rst_rise_time = -1.0;
  int preset_events = 0;
  bit presetn_low_before = 1'b0;
  longint clear_end_cycle = -1;
  longint bist_rise_cycle = -1;
  longint bist_clear_end_cycle = -1;
  bit bist_clear_due = 1'b1;
  realtime refuse_from = 1.0e15;
  realtime refuse_until = -1.0;

  // Command limit as the bench follows it: CMD_LIMIT as last written (and the other value
  // after a write cut by presetn), a write in flight, and the frame in the output port
  logic [31:0] limit_value = '0;
  logic [31:0] limit_other = '0;
  bit limit_unsure = 1'b0;
  bit limit_writing = 1'b0;
  logic [31:0] limit_written = '0;
  realtime limit_setup_time = 0.0;
  bit frame_open = 1'b0;
  longint frame_start_edge = -1;
  bit frame_bound_on = 1'b0;
  logic [14:0] frame_bound = '0;
  logic [31:0] frame_values [$];

  // LIMITED: limited beats accepted since the last clear. Beats before limited_clear_start
  // were surely cleared, and beats after limited_clear_end survive every clear so far.
  realtime limited_times [$];
  realtime limited_clear_start = 0.0;
  realtime limited_clear_end = 0.0;
  bit limited_must = 1'b0;
  bit limited_may = 1'b0;

  // Single accepted beat while ready_stall holds out_ready low
  longint ready_pulse_edge = -1;

  // APB master
  int apb_timeout = 2000;
  bit apb_busy = 1'b0;
  bit traffic_stop = 1'b0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;

  // Failure and pass
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, cycle);
    end
    $finish;
    forever #1000;
  endtask

  task automatic finish_run();
    activity = "final idle check";
    if (expect_a.size() != 0)
      fail($sformatf("%0d expected output frames never came out", expect_a.size()));
    repeat (64) @(posedge clk);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_record();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0);
      seen_rst_n = rst_n;
      seen_in_ready = in_ready;
      seen_out_valid = out_valid;
      seen_out_ready = out_ready;
      seen_out_last = out_last;
      seen_out_data = out_data;
      seen_bist_en = bist_en;
      seen_bist_done = bist_done;
      seen_bist_fail = bist_fail;
      cycle = cycle + 1;
      clk = 1'b1;
      #(clk_period_ns / 4.0);
      clk_drive_time = $realtime;
      -> clk_drive;
      #(clk_period_ns / 4.0);
      clk = 1'b0;
    end
  endtask

  realtime pclk_edge_time = 0.0;

  // A test may lengthen one low phase of pclk to move its edges against clk
  real pclk_stretch_ns = 0.0;

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      pclk_edge_time = $realtime;
      seen_presetn = presetn;
      seen_psel = psel;
      seen_penable = penable;
      seen_pready = pready;
      seen_pslverr = pslverr;
      seen_prdata = prdata;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 4.0);
      pclk_drive_time = $realtime;
      -> pclk_drive;
      #(PCLK_PERIOD_NS / 4.0);
      pclk = 1'b0;
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: more than %0d clk cycles, stuck at: %s (input beat %0d of the frame being sent, output beat %0d, %0d frames checked)",
                     watchdog_cycles, activity, in_beats_sent, out_beat, frames_out));

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_frame_file(input string path);
    if (!file_exists(path))
      fail($sformatf("vector file %s is missing", path));
    for (int i = 0; i < BEATS; i++)
      file_frame[i] = UNLOADED_BEAT;
    $readmemh(path, file_frame);
    for (int i = 0; i < BEATS; i++)
      if (file_frame[i] === UNLOADED_BEAT)
        fail($sformatf("vector file %s has no beat %0d", path, i));
  endtask

  task automatic load_stimulus(input string case_name, input int frame, input int slot);
    read_frame_file($sformatf("%s/%s/in_%02d.hex", cases_dir, case_name, frame));
    for (int i = 0; i < BEATS; i++)
      stimulus[slot*BEATS + i] = file_frame[i];
  endtask

  task automatic load_expected(input string case_name, input string tag, input int slot);
    read_frame_file($sformatf("%s/%s/out_%s.hex", cases_dir, case_name, tag));
    for (int i = 0; i < BEATS; i++) begin
      expected[slot*BEATS + i] = file_frame[i];
      limited_beat[slot*BEATS + i] = 1'b0;
    end
  endtask

  // Frame out_NN_VVVVVVVV of a case, which the model limited with CMD_LIMIT = VVVVVVVV. Every
  // sample must also be min(max(x, -LIMIT), LIMIT) of out_NN. A beat is limited where it
  // differs from out_NN, and the count must match the case's own.
  task automatic load_limited_expected(input string case_name, input int frame, input logic [31:0] value, input int slot);
    string tag;
    int count;
    int model_count;
    int limit;
    tag = $sformatf("%02d_%08h", frame, value);
    read_frame_file($sformatf("%s/%s/out_%s.hex", cases_dir, case_name, tag));
    for (int i = 0; i < BEATS; i++)
      expected[slot*BEATS + i] = file_frame[i];
    read_frame_file($sformatf("%s/%s/out_%02d.hex", cases_dir, case_name, frame));
    limit = value[31] ? int'(value[14:0]) : 32768;
    count = 0;
    for (int i = 0; i < BEATS; i++) begin
      for (int j = 0; j < 4; j++) begin
        int sample;
        int leaves;
        sample = int'(signed'(file_frame[i][16*j +: 16]));
        leaves = (sample > limit) ? limit : (sample < -limit) ? -limit : sample;
        if (expected[slot*BEATS + i][16*j +: 16] !== 16'(leaves))
          fail($sformatf("%s/%s: out_%s beat %0d sample %0d is %0d, expected %0d from out_%02d",
                         cases_dir, case_name, tag, i, j, signed'(expected[slot*BEATS + i][16*j +: 16]), leaves, frame));
      end
      limited_beat[slot*BEATS + i] = (expected[slot*BEATS + i] !== file_frame[i]);
      count += int'(limited_beat[slot*BEATS + i]);
    end
    model_count = case_fact(case_name, {"limited_beats ", tag});
    if (model_count != count)
      fail($sformatf("%s/%s: out_%s differs from out_%02d in %0d beats, case.txt gives %0d",
                     cases_dir, case_name, tag, frame, count, model_count));
  endtask

  // Reads a gain table into gains_a (table 0) or gains_b (table 1)
  task automatic load_gain_file(input string case_name, input string file_name, input int table_index);
    string path;
    path = $sformatf("%s/%s/%s", cases_dir, case_name, file_name);
    if (!file_exists(path))
      fail($sformatf("gain file %s is missing", path));
    for (int m = 0; m < MODES; m++)
      file_gains[m] = UNLOADED_RECORD;
    $readmemh(path, file_gains);
    for (int m = 0; m < MODES; m++) begin
      if (file_gains[m] === UNLOADED_RECORD)
        fail($sformatf("gain file %s has no record for mode %0d", path, m));
      if (table_index == 0)
        gains_a[m] = file_gains[m];
      else
        gains_b[m] = file_gains[m];
    end
  endtask

  function automatic int count_frames(input string case_name);
    int frames;
    frames = 0;
    while (frames < SLOTS && file_exists($sformatf("%s/%s/in_%02d.hex", cases_dir, case_name, frames)))
      frames++;
    return frames;
  endfunction

  task automatic require_unity_gains(input string case_name);
    for (int m = 0; m < MODES; m++)
      if (gains_a[m] !== UNITY_RECORD)
        fail($sformatf("%s gains are not unity at mode %0d (%h), so repeated frames have no fixed expectation", case_name, m, gains_a[m]));
  endtask

  task automatic wait_clk_drive();
    if ($realtime != clk_drive_time)
      @(clk_drive);
  endtask

  // Offers beats first_beat.. of the frame in a slot, in_last on beat last_at.
  // Data wraps after beat 1,023. The caller sets in_abort to give up a frame.
  task automatic send_beats(input int slot, input int first_beat, input int count, input int last_at, output bit completed);
    bit good;
    longint first_cycle;
    int beat;
    good = (first_beat == 0 && count == BEATS && last_at == BEATS - 1);
    completed = 1'b0;
    sender_busy = 1'b1;
    in_beats_sent = 0;
    first_cycle = 0;
    wait_clk_drive();
    for (int i = 0; i < count; i++) begin
      beat = first_beat + i;
      while (in_gap_percent > 0 && random_below(100) < in_gap_percent) begin
        in_valid = 1'b0;
        in_last = 1'b0;
        @(clk_drive);
        if (in_abort) begin
          sender_busy = 1'b0;
          return;
        end
      end
      in_valid = 1'b1;
      in_data = stimulus[slot*BEATS + (beat % BEATS)];
      in_last = (beat == last_at);
      forever begin
        @(clk_drive);
        if (seen_in_ready)
          break;
        if (in_abort) begin
          in_valid = 1'b0;
          in_last = 1'b0;
          sender_busy = 1'b0;
          return;
        end
      end
      if (i == 0)
        first_cycle = cycle;
      in_beats_sent = i + 1;
      last_in_cycle = cycle;
      if (good && i == count - 1) begin
        good_in_first_cycle.push_back(first_cycle);
        good_in_last_cycle.push_back(cycle);
        good_in_last_time.push_back($realtime);
      end
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    completed = 1'b1;
    sender_busy = 1'b0;
  endtask

  task automatic send_frame(input int slot);
    bit completed;
    send_beats(slot, 0, BEATS, BEATS - 1, completed);
    if (!completed)
      fail("a whole frame was expected to be sent");
  endtask

  task automatic send_frame_in_background(input int slot);
    fork
      begin
        bit completed;
        send_beats(slot, 0, BEATS, BEATS - 1, completed);
      end
    join_none
    wait (sender_busy);
  endtask

  always @(clk_drive) begin
    if (ready_stall)
      out_ready = (cycle + 1 == ready_pulse_edge);
    else if (ready_mode == READY_RANDOM)
      out_ready = (random_below(100) < ready_percent);
    else
      out_ready = 1'b1;
  end

  task automatic expect_frame(input int slot);
    expect_a.push_back(slot);
    expect_b.push_back(-1);
  endtask

  task automatic expect_either_frame(input int slot_a, input int slot_b);
    expect_a.push_back(slot_a);
    expect_b.push_back(slot_b);
  endtask

  task automatic flush_expected();
    expect_a.delete();
    expect_b.delete();
    frame_open = 1'b0;
    frame_bound_on = 1'b0;
    out_beat = 0;
    match_a = 1'b1;
    match_b = 1'b1;
  endtask

  task automatic check_output_beat();
    logic [63:0] want_a;
    logic [63:0] want_b;
    logic want_last;
    if (expect_a.size() == 0) begin
      fail($sformatf("output beat with no frame expected (data %h, out_last %b)", seen_out_data, seen_out_last));
      return;
    end
    want_a = expected[expect_a[0]*BEATS + out_beat];
    want_last = (out_beat == BEATS - 1);
    if (seen_out_last !== want_last)
      fail($sformatf("output frame %0d beat %0d: out_last is %b, expected %b", frames_out, out_beat, seen_out_last, want_last));
    if (expect_b[0] < 0) begin
      if (seen_out_data !== want_a)
        fail($sformatf("output frame %0d beat %0d: expected %h, got %h", frames_out, out_beat, want_a, seen_out_data));
    end
    else begin
      want_b = expected[expect_b[0]*BEATS + out_beat];
      if (seen_out_data !== want_a)
        match_a = 1'b0;
      if (seen_out_data !== want_b)
        match_b = 1'b0;
      if (!match_a && !match_b)
        fail($sformatf("output frame %0d beat %0d: expected %h (old record) or %h (new record) consistently, got %h",
                       frames_out, out_beat, want_a, want_b, seen_out_data));
    end
    if ((expect_b[0] < 0 || match_a) ? limited_beat[expect_a[0]*BEATS + out_beat] : limited_beat[expect_b[0]*BEATS + out_beat])
      limited_times.push_back($realtime);
    if (out_beat == 0)
      out_first_cycle.push_back(cycle);
    if (out_beat == BEATS - 1) begin
      frame_open = 1'b0;
      frame_bound_on = 1'b0;
      out_last_cycle.push_back(cycle);
      out_last_time.push_back($realtime);
      out_choice.push_back((expect_b[0] < 0) ? 1 : int'({match_b, match_a}));
      void'(expect_a.pop_front());
      void'(expect_b.pop_front());
      frames_out++;
      frames_since_reset++;
      out_beat = 0;
      match_a = 1'b1;
      match_b = 1'b1;
    end
    else
      out_beat++;
  endtask

  // Output checks: data, held beats, and a frame without gaps when out_ready is held high

  always @(posedge clk) begin
    if (monitors_on && !failed) begin
      if (out_held && seen_rst_n && rst_events == out_held_rst_events) begin
        if (!seen_out_valid)
          fail($sformatf("out_valid fell at output beat %0d before out_ready took it", out_beat));
        else if (out_data !== out_held_data || seen_out_last !== out_held_last)
          fail($sformatf("output beat %0d changed while out_valid was high and out_ready low (%h to %h)",
                         out_beat, out_held_data, seen_out_data));
      end
      if (ready_mode == READY_ALWAYS && !ready_stall && out_beat != 0 && seen_rst_n && !seen_out_valid)
        fail($sformatf("out_valid fell within a frame at beat %0d while out_ready was held high", out_beat));
      if (seen_out_valid && seen_out_ready && seen_rst_n)
        check_output_beat();
    end
    out_held = seen_out_valid && !seen_out_ready && seen_rst_n;
    out_held_data = seen_out_data;
    out_held_last = seen_out_last;
    out_held_rst_events = rst_events;
  end

  // Ports stay shut while their logic is in reset, clearing or in memory BIST

  always @(posedge clk) begin
    if (monitors_on && !failed) begin
      if (!seen_rst_n) begin
        if (seen_in_ready)
          fail("in_ready is high while rst_n is low");
        if (seen_out_valid)
          fail("out_valid is high while rst_n is low");
      end
      else if (cycle <= clear_end_cycle) begin
        if (seen_in_ready)
          fail($sformatf("in_ready rose %0d cycles after reset, before a %0d-cycle memory clear could finish",
                         cycle - (clear_end_cycle - CLEAR_CYCLES), CLEAR_CYCLES));
        if (seen_out_valid)
          fail("out_valid is high during the memory clear after reset");
      end
      if (seen_bist_en && bist_rise_cycle >= 0 && cycle >= bist_rise_cycle + 8 && seen_in_ready)
        fail("in_ready is high during memory BIST");
      if (!seen_bist_en && bist_clear_due && cycle <= bist_clear_end_cycle && seen_in_ready)
        fail("in_ready rose before the memory clear after BIST could finish");
    end
    if (!seen_rst_n)
      clear_end_cycle = cycle + CLEAR_CYCLES;
    if (seen_bist_en)
      bist_clear_end_cycle = cycle + CLEAR_CYCLES;
  end

  // BIST status outputs hold for three cycles after each change, which their multicycle
  // constraint relies on; a change forced by rst_n is left out
  int bist_status_age = 3;
  logic bist_done_before = 1'b0;
  logic bist_fail_before = 1'b0;

  always @(posedge clk) begin
    if (monitors_on && !failed && seen_rst_n) begin
      if (seen_bist_done !== bist_done_before || seen_bist_fail !== bist_fail_before) begin
        if (bist_status_age < 3)
          fail($sformatf("bist_done or bist_fail changed again %0d cycles after its last change", bist_status_age));
        bist_status_age = 0;
      end
      else if (bist_status_age < 3)
        bist_status_age++;
    end
    else
      bist_status_age = 3;
    bist_done_before = seen_bist_done;
    bist_fail_before = seen_bist_fail;
  end

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_events++;
    limit_value = '0;
    limit_unsure = 1'b0;
    limited_times.delete();
    limited_clear_start = $realtime;
    frame_open = 1'b0;
    frame_bound_on = 1'b0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    limited_clear_end = $realtime;
  end

  // The clear after BIST zeroes CMD_LIMIT and leaves LIMITED. A request withdrawn before
  // entry has no clear.
  int bist_exits = 0;

  always @(negedge bist_en) begin
    bist_exits++;
    if (bist_clear_due) begin
      limit_value = '0;
      limit_unsure = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Command limit

  function automatic bit beat_inside_limit(input logic [63:0] beat, input logic [14:0] limit);
    for (int j = 0; j < 4; j++) begin
      logic signed [16:0] sample;
      sample = 17'(signed'(beat[16*j +: 16]));
      if (sample > signed'({2'b00, limit}) || sample < -signed'({2'b00, limit}))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The values that a frame starting at edge F may take: CMD_LIMIT as written, and a write
  // in flight whose setup phase came before F
  task automatic open_frame_limit(input realtime frame_edge_time);
    frame_values.delete();
    frame_values.push_back(limit_value);
    if (limit_unsure)
      frame_values.push_back(limit_other);
    if (limit_writing && limit_setup_time < frame_edge_time)
      frame_values.push_back(limit_written);
    frame_bound_on = 1'b1;
    frame_bound = '0;
    foreach (frame_values[i]) begin
      if (!frame_values[i][31])
        frame_bound_on = 1'b0;
      else if (frame_values[i][14:0] > frame_bound)
        frame_bound = frame_values[i][14:0];
    end
  endtask

  // Edge F is the last rising edge before the drive point that first sees out_valid with beat 0
  always @(clk_drive) begin
    if (rst_n && out_valid === 1'b1 && !frame_open && out_beat == 0) begin
      frame_open = 1'b1;
      frame_start_edge = cycle;
      open_frame_limit($realtime - clk_period_ns / 4.0);
    end
  end

  function automatic void assertion_failed(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, cycle);
    end
    $finish;
  endfunction

  // With ENABLE in every value that the frame may use, no sample passes the largest LIMIT
  property beat_inside_frame_limit;
    @(posedge clk) disable iff (!rst_n || !monitors_on || failed)
      (out_valid && out_ready && frame_bound_on) |-> beat_inside_limit(out_data, frame_bound);
  endproperty

  assert property (beat_inside_frame_limit)
    else assertion_failed($sformatf("output frame %0d beat %0d: %h leaves with a sample beyond +-%0d, the limit of its frame",
                                    frames_out, out_beat, out_data, frame_bound));

  // A held beat has already left and been limited, so it holds whatever CMD_LIMIT does
  property held_beat_stays;
    @(posedge clk) disable iff (!rst_n || !monitors_on || failed)
      (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last));
  endproperty

  assert property (held_beat_stays)
    else assertion_failed($sformatf("output beat %0d changed or vanished while out_ready was low", out_beat));

  task automatic begin_limit_write(input logic [31:0] data);
    limit_writing = 1'b1;
    limit_written = data & CMD_LIMIT_BITS;
    limit_setup_time = $realtime + 0.75 * PCLK_PERIOD_NS;
  endtask

  // What an access to CMD_LIMIT or STATUS tells the bench, and what it must show. An access
  // overlapped by rst_n or BIST is left out, since the clear sets CMD_LIMIT to 0 anyway.
  task automatic end_limit_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input apb_result_t result, input bit disturbed);
    if (write && address == ADDR_CMD_LIMIT) begin
      limit_writing = 1'b0;
      if (result == APB_OKAY && !disturbed) begin
        limit_value = limit_written;
        limit_unsure = 1'b0;
        limited_clear_start = apb_start_time;
        limited_clear_end = apb_end_time;
        while (limited_times.size() != 0 && limited_times[0] <= limited_clear_start)
          void'(limited_times.pop_front());
      end
      else if (result == APB_ABORTED && !disturbed) begin
        limit_other = limit_written;
        limit_unsure = (limit_written !== limit_value);
        limited_clear_end = apb_end_time;
      end
      else
        limited_clear_end = apb_end_time;
    end
    if (!write && address == ADDR_CMD_LIMIT && result == APB_OKAY && !disturbed) begin
      if (limit_unsure && data === limit_other) begin
        limit_value = limit_other;
        limit_unsure = 1'b0;
      end
      if (data !== limit_value && !(limit_unsure && data === limit_other))
        fail($sformatf("CMD_LIMIT reads %h, last written %h", data, limit_value));
      limit_unsure = 1'b0;
    end
    if (!write && address == ADDR_STATUS && result == APB_OKAY && !disturbed) begin
      limited_must = 1'b0;
      limited_may = 1'b0;
      foreach (limited_times[i]) begin
        if (limited_times[i] > limited_clear_end && limited_times[i] < apb_start_time)
          limited_must = 1'b1;
        if (limited_times[i] > limited_clear_start && limited_times[i] < apb_end_time)
          limited_may = 1'b1;
      end
      if (limited_must && data[4] !== 1'b1)
        fail($sformatf("STATUS %h: LIMITED is clear although a limited beat was accepted after the last write to CMD_LIMIT", data));
      if (!limited_may && data[4] !== 1'b0)
        fail($sformatf("STATUS %h: LIMITED is set although no limited beat was accepted since the last clear", data));
    end
  endtask

  task automatic check_limited(input bit want, input string what);
    logic [31:0] data;
    read_ok(ADDR_STATUS, data, what);
    if (limited_must != want || limited_may != want)
      fail($sformatf("%s: the bench cannot tell LIMITED here (a limited beat met the last write)", what));
    if (data[4] !== want)
      fail($sformatf("%s: LIMITED is %b, expected %b", what, data[4], want));
  endtask

  task automatic write_limit(input logic [31:0] data, input string what);
    write_expect(ADDR_CMD_LIMIT, data, APB_OKAY, what);
  endtask

  always @(negedge presetn)
    preset_events++;

  always @(posedge pclk) begin
    if (monitors_on && !failed && (!seen_presetn || presetn_low_before) && seen_psel && seen_penable && seen_pready && !seen_pslverr)
      fail("an APB access completed with OKAY while the APB slave was in reset");
    presetn_low_before = !seen_presetn;
  end

  // The core refuses APB accesses from a few pclk cycles after rst_n falls until a clear can have finished,
  // and inside a BIST window that the test sets.
  function automatic bit core_refuses_apb(input realtime now);
    if (rst_fall_time >= 0.0 && now > rst_fall_time + 5.0 * PCLK_PERIOD_NS) begin
      if (!rst_n)
        return 1'b1;
      if (now < rst_rise_time + CLEAR_CYCLES * clk_period_ns)
        return 1'b1;
    end
    return (now > refuse_from && now < refuse_until);
  endfunction

  // Starts at a pclk drive point and returns at the one after the edge that ends the access, so
  // that the next access follows with no idle cycle. An access cut by presetn is held until
  // presetn has risen and returns APB_ABORTED at the first drive point after that.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output apb_result_t result);
    int events_at_start;
    int rst_at_start;
    int bist_at_start;
    bit bist_en_at_start;
    int waits;
    bit refused_during;
    if ($realtime != pclk_drive_time)
      @(pclk_drive);
    while (!presetn)
      @(pclk_drive);
    apb_busy = 1'b1;
    events_at_start = preset_events;
    rst_at_start = rst_events;
    bist_at_start = bist_exits;
    bist_en_at_start = bist_en;
    apb_start_time = $realtime;
    waits = 0;
    refused_during = core_refuses_apb($realtime);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : 32'h0;
    if (write && address == ADDR_CMD_LIMIT)
      begin_limit_write(write_data);
    @(pclk_drive);
    if (preset_events == events_at_start) begin
      penable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_drive);
        if (preset_events != events_at_start || seen_pready)
          break;
        refused_during |= core_refuses_apb($realtime);
        waits++;
        if (waits > apb_timeout)
          fail($sformatf("APB %s of 0x%04h never completed (pready low for %0d pclk cycles)",
                         pick(write, "write", "read"), address, waits));
      end
    end
    if (preset_events != events_at_start) begin
      while (!presetn)
        @(pclk_drive);
      psel = 1'b0;
      penable = 1'b0;
      read_data = 32'h0;
      result = APB_ABORTED;
      apb_end_time = $realtime;
      apb_busy = 1'b0;
      end_limit_access(write, address, read_data, result,
                       rst_events != rst_at_start || bist_exits != bist_at_start || bist_en || bist_en_at_start);
      return;
    end
    read_data = seen_prdata;
    result = seen_pslverr ? APB_ERROR : APB_OKAY;
    apb_end_time = $realtime;
    apb_busy = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    if (result == APB_ERROR && !write && read_data !== 32'h0)
      fail($sformatf("APB read of 0x%04h ended with pslverr but returned %h instead of zero", address, read_data));
    if (result == APB_OKAY && (refused_during || core_refuses_apb($realtime)))
      fail($sformatf("APB %s of 0x%04h completed with OKAY although the core was in reset, clearing or in BIST during it",
                     pick(write, "write", "read"), address));
    end_limit_access(write, address, read_data, result,
                     rst_events != rst_at_start || bist_exits != bist_at_start || bist_en || bist_en_at_start);

    // the ready flag is low for the whole access, so the answer is pslverr with no wait
    if (core_refuses_apb(apb_start_time) && core_refuses_apb(apb_start_time + 6.0 * PCLK_PERIOD_NS)
        && (result != APB_ERROR || waits > 3))
      fail($sformatf("APB %s of 0x%04h started while the core was in reset, clearing or in BIST and ended with %s after %0d wait states",
                     pick(write, "write", "read"), address, result_name(result), waits));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output apb_result_t result);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, result);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output apb_result_t result);
    apb_transfer(1'b0, address, 32'h0, data, result);
  endtask

  function automatic string pick(input bit condition, input string if_true, input string if_false);
    if (condition)
      return if_true;
    return if_false;
  endfunction

  function automatic string result_name(input apb_result_t result);
    case (result)
      APB_OKAY:  return "OKAY";
      APB_ERROR: return "pslverr";
      default:   return "aborted";
    endcase
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input apb_result_t want, input string what);
    apb_result_t result;
    apb_write(address, data, result);
    if (result != want)
      fail($sformatf("%s: write of %h to 0x%04h gave %s, expected %s", what, data, address, result_name(result), result_name(want)));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data, input string what);
    apb_result_t result;
    apb_read(address, data, result);
    if (result != APB_OKAY)
      fail($sformatf("%s: read of 0x%04h gave %s", what, address, result_name(result)));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_ok(address, data, what);
    if (data !== want)
      fail($sformatf("%s: read of 0x%04h gave %h, expected %h", what, address, data, want));
  endtask

  task automatic read_refused(input logic [15:0] address, input string what);
    logic [31:0] data;
    apb_result_t result;
    apb_read(address, data, result);
    if (result != APB_ERROR)
      fail($sformatf("%s: read of 0x%04h gave %s, expected pslverr", what, address, result_name(result)));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    apb_result_t result;
    int tries;
    activity = $sformatf("waiting for the ready flag (%s)", what);
    tries = 0;
    forever begin
      apb_read(ADDR_STATUS, data, result);
      if (result == APB_OKAY)
        break;
      tries++;
      if (tries > 4000)
        fail($sformatf("%s: the APB kept answering pslverr for %0d accesses", what, tries));
    end
    if (data[0] !== 1'b1)
      fail($sformatf("%s: STATUS read succeeded but core_ready is 0 (%h)", what, data));
    read_expect(ADDR_ID, ID_VALUE, $sformatf("%s, the access after the first one to succeed", what));
  endtask

  // After presetn the ready flag passes its synchronizer again, so a few accesses may be refused.
  // The first access must start in the first pclk cycle after presetn and must not hang.
  task automatic first_accesses_after_apb_reset(input string what);
    logic [31:0] data;
    apb_result_t result;
    int tries;
    tries = 0;
    forever begin
      apb_read(ADDR_ID, data, result);
      if (result == APB_OKAY)
        break;
      tries++;
      if (tries > 8)
        fail($sformatf("%s: %0d accesses refused after presetn with the core ready", what, tries));
    end
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h after presetn", what, data));
  endtask

  // Gain table
  function automatic logic [15:0] gain_address(input int mode, input int word);
    return 16'h8000 + 16'(16 * mode + 4 * word);
  endfunction

  function automatic logic [31:0] record_word(input logic [127:0] record, input int word);
    return record[32*word +: 32];
  endfunction

  task automatic clear_gain_model();
    for (int m = 0; m < MODES; m++)
      gain_model[m] = '0;
  endtask

  task automatic write_gain_record(input int mode, input logic [127:0] record, input string what);
    for (int w = 0; w < 4; w++)
      write_expect(gain_address(mode, w), record_word(record, w), APB_OKAY, $sformatf("%s, mode %0d word %0d", what, mode, w));
    gain_model[mode] = record;
  endtask

  task automatic read_gain_record(input int mode, output logic [127:0] record, input string what);
    logic [31:0] data;
    for (int w = 0; w < 4; w++) begin
      read_ok(gain_address(mode, w), data, $sformatf("%s, mode %0d word %0d", what, mode, w));
      record[32*w +: 32] = data;
    end
  endtask

  task automatic check_gain_record(input int mode, input logic [127:0] want, input string what);
    logic [127:0] record;
    read_gain_record(mode, record, what);
    if (record !== want)
      fail($sformatf("%s: mode %0d reads back %h, expected %h", what, mode, record, want));
  endtask

  // Writes every record of table 0 (gains_a) or 1 (gains_b) that differs from what the design holds
  task automatic load_gain_table(input int table_index, input string what);
    logic [127:0] record;
    int written;
    activity = $sformatf("loading gains (%s)", what);
    written = 0;
    for (int m = 0; m < MODES; m++) begin
      record = (table_index == 0) ? gains_a[m] : gains_b[m];
      if (record !== gain_model[m]) begin
        write_gain_record(m, record, what);
        written++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      int m;
      m = (i < 4) ? (i == 0 ? 0 : i == 1 ? 1023 : i == 2 ? 1024 : 2047) : random_below(MODES);
      check_gain_record(m, gain_model[m], $sformatf("read-back after loading %s", what));
    end
    $display("gains %s: %0d records written, done at %0.1f ns", what, written, $realtime);
  endtask

  task automatic check_whole_gain_table(input string what);
    activity = $sformatf("reading the whole gain table (%s)", what);
    for (int m = 0; m < MODES; m++)
      check_gain_record(m, gain_model[m], what);
  endtask

  // Resets
  task automatic pulse_core_reset(input string what);
    activity = what;
    flush_expected();
    frames_since_reset = 0;
    rst_n = 1'b0;
    #(RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
    clear_gain_model();
  endtask

  task automatic pulse_apb_reset(input string what);
    activity = what;
    presetn = 1'b0;
    #(PRESET_PCLK_CYCLES * PCLK_PERIOD_NS);
    presetn = 1'b1;
  endtask

  // Both resets asserted at the same moment, each released after its own minimum length
  task automatic pulse_both_resets(input string what);
    activity = what;
    flush_expected();
    frames_since_reset = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
    #(PRESET_PCLK_CYCLES * PCLK_PERIOD_NS - RESET_CYCLES * clk_period_ns);
    presetn = 1'b1;
    clear_gain_model();
  endtask

  // A time inside a clk cycle, away from both edges
  task automatic wait_inside_clk_cycle();
    wait_clk_drive();
    #(clk_period_ns * (0.1 + 0.5 * random_below(1000) / 1000.0));
  endtask

  task automatic power_on_reset();
    activity = "power-on reset";
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    monitors_on = 1'b1;
    repeat (4) @(pclk_drive);
    #(PCLK_PERIOD_NS * 0.1);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    clear_gain_model();
    wait_core_ready("power-on reset");
  endtask

  // Common checks
  task automatic wait_frames_done(input string what);
    activity = what;
    while (expect_a.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  // Bits 3:0 and LIMITED (bit 4); bits 31:5 read zero
  task automatic check_status(input logic [4:0] want, input string what);
    logic [31:0] data;
    read_ok(ADDR_STATUS, data, what);
    if (data !== {27'd0, want})
      fail($sformatf("%s: STATUS is %h, expected %h", what, data, {27'd0, want}));
  endtask

  task automatic check_registers_after_reset(input string what);
    read_expect(ADDR_ID, ID_VALUE, what);
    check_status(4'b0001, what);
    read_expect(ADDR_FRAMES, 32'h0, what);
    read_expect(ADDR_SATURATION, 32'h0, what);
    read_expect(ADDR_FRAMING, 32'h0, what);
    read_expect(ADDR_CMD_LIMIT, limit_value, what);
  endtask

  task automatic check_latency_register(input longint measured, input string what);
    logic [31:0] data;
    longint difference;
    read_ok(ADDR_LATENCY, data, what);
    difference = longint'(data) - measured;
    if (difference > 8 || difference < -8)
      fail($sformatf("%s: LATENCY reads %0d cycles, the bench measured %0d", what, data, measured));
  endtask

  // With out_ready held high and the engine idle when the frame arrives, the schedule has no
  // free cycle, so the latency is one exact figure
  task automatic check_frame_latency(input longint measured, input string what);
    if (measured != FRAME_LATENCY)
      fail($sformatf("%s: %0d cycles from the last input beat to the last output beat, the interface gives exactly %0d",
                     what, measured, FRAME_LATENCY));
  endtask

  function automatic longint last_frame_latency();
    return out_last_cycle[out_last_cycle.size() - 1] - last_in_cycle;
  endfunction

  // Sends a frame and checks that STATUS shows the frame held or the engine busy right after it
  task automatic send_frame_and_check_busy(input int slot, input string what);
    logic [31:0] data;
    send_frame(slot);
    read_ok(ADDR_STATUS, data, what);
    if (data[2:1] == 2'b00)
      fail($sformatf("%s: STATUS shows neither frame_ready nor engine_busy after the last input beat (%h)", what, data));
  endtask

  // ---------------------------------------------------------------------------------------------
  // smoke

  task automatic test_smoke();
    int saturation;
    watchdog_cycles = 700_000;
    load_stimulus("smoke", 0, 0);
    load_expected("smoke", "00", 0);
    load_gain_file("smoke", "gains.hex", 0);
    power_on_reset();
    check_registers_after_reset("after reset");
    load_gain_table(0, "smoke gains");

    activity = "smoke frame";
    expect_frame(0);
    send_frame_and_check_busy(0, "smoke frame");
    repeat (5000) @(posedge clk);
    check_status(4'b0011, "smoke frame in the engine");
    wait_frames_done("smoke frame output");

    check_status(4'b0001, "after the smoke frame");
    read_expect(ADDR_FRAMES, 32'd1, "after the smoke frame");
    model_saturation("smoke", "00", saturation);
    check_saturation(saturation, "after the smoke frame");
    check_latency_register(last_frame_latency(), "after the smoke frame");
    $display("smoke frame: latency %0d cycles", last_frame_latency());
    check_frame_latency(last_frame_latency(), "smoke frame");
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload

  task automatic test_workload();
    longint latency;
    longint start_cycle;
    int saturation;
    latency = 0;
    watchdog_cycles = 900_000;
    for (int f = 0; f < 3; f++) begin
      load_stimulus("workload", f, f);
      load_expected("workload", $sformatf("%02d", f), f);
    end
    load_gain_file("workload", "gains.hex", 0);
    power_on_reset();
    load_gain_table(0, "workload gains");

    wait_clk_drive();
    start_cycle = cycle;
    for (int f = 0; f < 3; f++) begin
      activity = $sformatf("workload frame %0d", f);
      while (cycle < start_cycle + 68_000 * f)
        @(posedge clk);
      expect_frame(f);
      send_frame(f);
    end
    wait_frames_done("workload output");

    for (int f = 0; f < 3; f++) begin
      longint frame_latency;
      frame_latency = out_last_cycle[f] - good_in_last_cycle[f];
      $display("workload frame %0d: first input beat at cycle %0d, latency %0d cycles", f, good_in_first_cycle[f], frame_latency);
      check_frame_latency(frame_latency, $sformatf("workload frame %0d", f));
      if (frame_latency > latency)
        latency = frame_latency;
    end
    read_expect(ADDR_FRAMES, 32'd3, "after the workload");
    saturation = 0;
    for (int f = 0; f < 3; f++) begin
      int count;
      model_saturation("workload", $sformatf("%02d", f), count);
      saturation += count;
    end
    check_saturation(saturation, "after the workload");
    check_latency_register(out_last_cycle[2] - good_in_last_cycle[2], "after the workload");
    check_status(4'b0001, "after the workload");
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE busy_start_ns %0d", longint'($floor(good_in_last_time[2])));
    $display("FIGURE busy_end_ns %0d", longint'($ceil(out_last_time[2])));
  endtask

  // ---------------------------------------------------------------------------------------------
  // saturated

  // Writes CMD_LIMIT while the given output frame is leaving, once it has sent the given
  // number of beats, reads it back at once, and checks that the frame was still leaving
  task automatic write_during_frame(input int frame, input int beats, input logic [31:0] data);
    string what;
    what = $sformatf("CMD_LIMIT write of %h during output frame %0d", data, frame);
    wait (frames_out == frame && out_beat >= beats);
    write_limit(data, what);
    read_expect(ADDR_CMD_LIMIT, data & CMD_LIMIT_BITS, what);
    if (frames_out != frame)
      fail($sformatf("%s: the frame ended before the write and its read-back did", what));
  endtask

  task automatic test_saturated();
    localparam int FRAMES = 4;
    longint interval;
    longint previous;
    int saturation;
    watchdog_cycles = 800_000;
    load_stimulus("smoke", 0, 0);
    load_expected("smoke", "00", 0);
    load_gain_file("smoke", "gains.hex", 0);
    require_unity_gains("smoke");
    load_limited_expected("limit", 0, 32'h8000_7FFF, 1);
    power_on_reset();
    load_gain_table(0, "smoke gains");

    // Frame 0 runs with LIMIT 1 but ENABLE 0, frame 1 with LIMIT 0x7FFF, which turns the
    // smoke frame's -32768 samples into -32767, and frames 2 and 3 with ENABLE 0 again.
    // Each value is written while the frame before is leaving. Frame 1's beats after the
    // write set LIMITED again, and only a second write after the frame clears it.
    write_limit(32'h0000_0001, "ENABLE 0 and LIMIT 1 before the saturated frames");
    expect_frame(0);
    expect_frame(1);
    expect_frame(0);
    expect_frame(0);
    fork
      for (int f = 0; f < FRAMES; f++) begin
        activity = $sformatf("saturated frame %0d", f);
        send_frame(0);
      end
      begin
        write_during_frame(0, 100, 32'h8000_7FFF);
        wait (frames_out == 1);
        check_limited(1'b0, "after frame 0, which kept ENABLE 0");
        write_during_frame(1, 300, 32'h0000_7FFF);
        wait (frames_out == 2);
        check_limited(1'b1, "after frame 1, limited at 0x7FFF");
        wait (frames_out == 3);
        check_limited(1'b1, "after frame 2, which the limit left alone");
        write_limit(32'h0000_7FFF, "CMD_LIMIT written again with its own value");
        check_limited(1'b0, "after a write of the value CMD_LIMIT held");
      end
    join
    wait_frames_done("saturated output");
    check_limited(1'b0, "after frame 3");

    interval = 0;
    for (int f = 1; f < FRAMES; f++) begin
      interval = good_in_first_cycle[f] - good_in_first_cycle[f-1];
      $display("saturated frames %0d to %0d: %0d cycles between first input beats", f - 1, f, interval);
    end
    previous = good_in_first_cycle[FRAMES-2] - good_in_first_cycle[FRAMES-3];
    if (interval - previous > 64 || previous - interval > 64)
      fail($sformatf("frame interval not steady: %0d then %0d cycles", previous, interval));
    read_expect(ADDR_FRAMES, FRAMES, "after the saturated frames");
    model_saturation("smoke", "00", saturation);
    check_saturation(FRAMES * saturation, "after the saturated frames");
    $display("FIGURE frame_interval_cycles %0d", interval);
  endtask

  // ---------------------------------------------------------------------------------------------
  // backpressure

  // The second frame waits in IBUF through the stall, so its age passes 2^19 cycles before
  // the engine takes it, and LATENCY must still match the ports
  task automatic test_backpressure();
    localparam int STALL_CYCLES = 1 << 19;
    int saturation;
    watchdog_cycles = 1_400_000;
    load_stimulus("smoke", 0, 0);
    load_expected("smoke", "00", 0);
    load_gain_file("smoke", "gains.hex", 0);
    require_unity_gains("smoke");
    power_on_reset();
    load_gain_table(0, "smoke gains");

    in_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    expect_frame(0);
    expect_frame(0);
    fork
      begin
        activity = "backpressure frames";
        send_frame(0);
        send_frame(0);
      end
      begin
        int stall_beat;
        stall_beat = 300 + random_below(200);
        wait (frames_out == 0 && out_beat >= stall_beat);
        ready_stall = 1'b1;
        repeat (STALL_CYCLES) @(posedge clk);
        ready_stall = 1'b0;

        // The second frame's beat 0 is held while CMD_LIMIT is written. It has already
        // left, so the frame keeps ENABLE 0 and its -32768 samples.
        wait (frames_out == 1);
        ready_stall = 1'b1;
        wait (seen_out_valid && frame_open);
        repeat (20) @(posedge clk);
        write_limit(32'h8000_7FFF, "CMD_LIMIT write while beat 0 of the second frame is held");
        read_expect(ADDR_CMD_LIMIT, 32'h8000_7FFF, "CMD_LIMIT while beat 0 is held");
        if (out_beat != 0 || frames_out != 1)
          fail("beat 0 of the second frame was accepted while out_ready was held low");
        ready_stall = 1'b0;
      end
    join
    wait_frames_done("backpressure output");
    check_limited(1'b0, "after the second frame, limited with the value held before the write");
    read_expect(ADDR_FRAMES, 32'd2, "after the backpressure frames");
    model_saturation("smoke", "00", saturation);
    check_saturation(2 * saturation, "after the backpressure frames");
    $display("backpressure: the second frame took %0d cycles from its last input beat to its last output beat",
             out_last_cycle[1] - good_in_last_cycle[1]);
    check_latency_register(out_last_cycle[1] - good_in_last_cycle[1], "after the second frame, which waited through the stall");
  endtask

  // ---------------------------------------------------------------------------------------------
  // framing

  task automatic check_framing_counts(input int early, input int missing, input string what);
    logic [31:0] data;
    repeat (8) @(posedge clk);
    read_ok(ADDR_FRAMING, data, what);
    if (data[15:0] != early || data[31:16] != missing)
      fail($sformatf("%s: FRAMING shows %0d early and %0d missing in_last, expected %0d and %0d",
                     what, data[15:0], data[31:16], early, missing));
  endtask

  task automatic test_framing();
    bit completed;
    int saturation;
    watchdog_cycles = 700_000;
    load_stimulus("smoke", 0, 0);
    load_expected("smoke", "00", 0);
    load_gain_file("smoke", "gains.hex", 0);
    power_on_reset();

    // rst_n alone after 500 beats while the source goes on with the same frame
    activity = "frame cut by rst_n after 500 beats";
    fork
      send_beats(0, 0, BEATS, BEATS - 1, completed);
      begin
        wait (in_beats_sent == 500);
        #(clk_period_ns * 0.4);
        pulse_core_reset("rst_n pulse in the middle of a frame");
      end
    join
    wait_core_ready("after rst_n in the middle of a frame");
    check_framing_counts(1, 0, "the 524 beats that followed the reset");

    load_gain_table(0, "smoke gains");

    // early in_last
    activity = "frame with early in_last";
    send_beats(0, 0, 700, 699, completed);
    check_framing_counts(2, 0, "frame with in_last on beat 699");

    // missing in_last on beat 1,023, then 100 beats up to an in_last
    activity = "frame without in_last";
    send_beats(0, 0, BEATS + 100, BEATS + 99, completed);
    check_framing_counts(2, 1, "frame without in_last on beat 1023");

    // good frame straight after
    activity = "good frame after the framing errors";
    expect_frame(0);
    send_frame(0);
    wait_frames_done("good frame after the framing errors");
    read_expect(ADDR_FRAMES, 32'd1, "after the good frame");
    model_saturation("smoke", "00", saturation);
    check_saturation(saturation, "after the good frame, the discarded ones not counted");
    check_framing_counts(2, 1, "after the good frame");

    write_expect(ADDR_FRAMING, 32'hFFFF_FFFF, APB_OKAY, "clearing FRAMING");
    read_expect(ADDR_FRAMING, 32'h0, "FRAMING after a write");
  endtask

  // ---------------------------------------------------------------------------------------------
  // apb

  task automatic test_apb();
    logic [127:0] record;
    logic [127:0] other;
    logic [31:0] data;
    int saturation;
    int modes [4] = '{0, 1023, 1024, 2047};
    logic [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h1000,
                                   16'h4000, 16'h7000, 16'h7FF0, 16'h7FFC};
    logic [15:0] unaligned [13] = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h000D, 16'h0019,
                                    16'h001A, 16'h001B, 16'h8001, 16'h8002, 16'h800F, 16'hC00B, 16'hFFFF};
    logic [31:0] limit_writes [5] = '{32'h8000_03E8, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_8000, 32'h0001_0064};
    logic [31:0] limit_reads [5] = '{32'h8000_03E8, 32'h8000_7FFF, 32'h8000_0000, 32'h0000_0000, 32'h0000_0064};
    watchdog_cycles = 700_000;
    load_stimulus("apbmodes", 0, 0);
    load_expected("apbmodes", "00", 0);
    load_gain_file("apbmodes", "gains.hex", 0);
    power_on_reset();
    activity = "register checks";
    check_registers_after_reset("after reset");
    read_ok(ADDR_LATENCY, data, "LATENCY after reset");

    // read-only registers
    write_expect(ADDR_ID, 32'h0, APB_ERROR, "write to ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, APB_ERROR, "write to STATUS");
    write_expect(ADDR_FRAMES, 32'h1234_5678, APB_ERROR, "write to FRAMES");
    write_expect(ADDR_LATENCY, 32'h1234_5678, APB_ERROR, "write to LATENCY");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_FRAMES, 32'h0, "FRAMES after a write");

    // writable counters clear on any write
    write_expect(ADDR_SATURATION, 32'hFFFF_FFFF, APB_OKAY, "write to SATURATION");
    read_expect(ADDR_SATURATION, 32'h0, "SATURATION after a write");
    write_expect(ADDR_FRAMING, 32'h0001_0001, APB_OKAY, "write to FRAMING");
    read_expect(ADDR_FRAMING, 32'h0, "FRAMING after a write");

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      read_refused(unmapped[i], "unmapped address");
      write_expect(unmapped[i], 32'hA5A5_5A5A, APB_ERROR, "unmapped address");
    end
    foreach (unaligned[i]) begin
      read_refused(unaligned[i], "unaligned address");
      write_expect(unaligned[i], 32'hA5A5_5A5A, APB_ERROR, "unaligned address");
    end
    read_expect(ADDR_ID, ID_VALUE, "ID after the refused accesses");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after the refused accesses");

    // CMD_LIMIT keeps bits 31 and 14:0, the rest read zero
    activity = "CMD_LIMIT register";
    for (int i = 0; i < 32; i++) begin
      write_limit(32'h1 << i, "CMD_LIMIT walking one");
      read_expect(ADDR_CMD_LIMIT, (32'h1 << i) & CMD_LIMIT_BITS, $sformatf("CMD_LIMIT after writing bit %0d", i));
    end
    foreach (limit_writes[i]) begin
      write_limit(limit_writes[i], "CMD_LIMIT example");
      read_expect(ADDR_CMD_LIMIT, limit_reads[i], $sformatf("CMD_LIMIT after writing %h", limit_writes[i]));
    end
    write_limit(32'h8000_5A5A, "CMD_LIMIT before its neighbours are written");
    foreach (unaligned[i])
      if (unaligned[i][15:2] == ADDR_CMD_LIMIT[15:2])
        write_expect(unaligned[i], 32'h0000_0000, APB_ERROR, "unaligned address next to CMD_LIMIT");
    write_expect(16'h001C, 32'h0000_0000, APB_ERROR, "address after CMD_LIMIT");
    write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "SATURATION beside CMD_LIMIT");
    write_expect(ADDR_FRAMING, 32'h0, APB_OKAY, "FRAMING beside CMD_LIMIT");
    write_expect(ADDR_LATENCY, 32'h0, APB_ERROR, "LATENCY beside CMD_LIMIT");
    read_expect(ADDR_CMD_LIMIT, 32'h8000_5A5A, "CMD_LIMIT after writes to other addresses");
    check_status(4'b0001, "STATUS after CMD_LIMIT writes");

    // gain records at both ends of both macro pairs
    activity = "gain records of modes 0, 1023, 1024, 2047";
    foreach (modes[i])
      write_gain_record(modes[i], gains_a[modes[i]], "apbmodes record");
    foreach (modes[i])
      check_gain_record(modes[i], gains_a[modes[i]], "record read-back");
    check_gain_record(1, 128'h0, "neighbour of mode 0");
    check_gain_record(1022, 128'h0, "neighbour of mode 1023");
    check_gain_record(1025, 128'h0, "neighbour of mode 1024");
    check_gain_record(2046, 128'h0, "neighbour of mode 2047");
    check_gain_record(511, 128'h0, "mode 511");
    check_gain_record(1535, 128'h0, "mode 1535");
    check_registers_after_reset("registers after the gain writes");

    // an unaligned gain write commits nothing
    for (int w = 0; w < 3; w++)
      write_expect(gain_address(9, w), 32'h1111_1111 * (w + 1), APB_OKAY, "words 0 to 2 of mode 9");
    write_expect(gain_address(9, 3) + 16'd1, 32'h4444_4444, APB_ERROR, "unaligned word 3 of mode 9");
    check_gain_record(9, 128'h0, "mode 9 after an unaligned word 3");

    // a lone word 3 after a whole record of another mode
    activity = "lone word 3";
    record = random_record();
    write_gain_record(2047, record, "new record of mode 2047");
    write_expect(gain_address(5, 3), 32'h7654_3210, APB_ERROR, "lone word 3 of mode 5");
    check_gain_record(5, 128'h0, "mode 5 after a lone word 3");
    check_gain_record(2047, record, "mode 2047 after a lone word 3 of mode 5");

    // words 0 to 2 of one mode, word 3 of another
    for (int w = 0; w < 3; w++)
      write_expect(gain_address(2047, w), ~record_word(record, w), APB_OKAY, "words 0 to 2 of mode 2047");
    write_expect(gain_address(5, 3), 32'h7654_3210, APB_ERROR, "word 3 of mode 5 after words of mode 2047");
    write_expect(gain_address(2047, 3), ~record_word(record, 3), APB_ERROR, "word 3 of mode 2047 after a refused commit");
    check_gain_record(5, 128'h0, "mode 5");
    check_gain_record(2047, record, "mode 2047");

    // interleaved words of two records
    activity = "interleaved records";
    record = random_record();
    other = random_record();
    for (int w = 0; w < 3; w++) begin
      write_expect(gain_address(100, w), record_word(record, w), APB_OKAY, "interleaved word of mode 100");
      write_expect(gain_address(1500, w), record_word(other, w), APB_OKAY, "interleaved word of mode 1500");
    end
    write_expect(gain_address(100, 3), record_word(record, 3), APB_ERROR, "word 3 of interleaved mode 100");
    write_expect(gain_address(1500, 3), record_word(other, 3), APB_ERROR, "word 3 of interleaved mode 1500");
    check_gain_record(100, 128'h0, "interleaved mode 100");
    check_gain_record(1500, 128'h0, "interleaved mode 1500");

    // one word of another mode restarts the record, even after all of words 0 to 2
    activity = "record restarted by another mode";
    record = random_record();
    for (int w = 0; w < 3; w++)
      write_expect(gain_address(200, w), record_word(record, w), APB_OKAY, "words 0 to 2 of mode 200");
    write_expect(gain_address(201, 1), 32'h0BAD_0001, APB_OKAY, "word 1 of mode 201");
    write_expect(gain_address(201, 3), 32'h0BAD_0003, APB_ERROR, "word 3 of mode 201 with only its word 1 held");
    write_expect(gain_address(200, 3), record_word(record, 3), APB_ERROR, "word 3 of mode 200 after mode 201 restarted the record");
    check_gain_record(200, 128'h0, "mode 200 after its record was restarted");
    check_gain_record(201, 128'h0, "mode 201 with only word 1 held");

    // words in any order within one mode; a read returns the committed record, not the holding register
    activity = "record written out of order";
    record = random_record();
    write_expect(gain_address(7, 2), record_word(record, 2), APB_OKAY, "mode 7 word 2");
    write_expect(gain_address(7, 0), record_word(record, 0), APB_OKAY, "mode 7 word 0");
    check_gain_record(7, 128'h0, "mode 7 with words held but not committed");
    write_expect(gain_address(7, 1), record_word(record, 1), APB_OKAY, "mode 7 word 1");
    write_expect(gain_address(7, 3), record_word(record, 3), APB_OKAY, "mode 7 word 3");
    gain_model[7] = record;
    check_gain_record(7, record, "mode 7 after an out-of-order record");
    write_expect(gain_address(7, 3), 32'h0, APB_ERROR, "repeated word 3 of mode 7");
    check_gain_record(7, record, "mode 7 after a repeated word 3");

    // the whole table, then a frame that depends on mode (63, 31), with LIMIT 1 but ENABLE 0
    write_limit(32'h7FFF_0001, "LIMIT 1 with ENABLE 0 before the apbmodes frame");
    read_expect(ADDR_CMD_LIMIT, 32'h0000_0001, "CMD_LIMIT before the apbmodes frame");
    load_gain_table(0, "apbmodes gains");
    foreach (modes[i])
      check_gain_record(modes[i], gains_a[modes[i]], "apbmodes record after the full load");
    activity = "apbmodes frame";
    expect_frame(0);
    send_frame(0);
    wait_frames_done("apbmodes frame output");
    read_expect(ADDR_FRAMES, 32'd1, "after the apbmodes frame");
    model_saturation("apbmodes", "00", saturation);
    check_saturation(saturation, "after the apbmodes frame");
    check_status(4'b0001, "after the apbmodes frame");
  endtask

  // ---------------------------------------------------------------------------------------------
  // reload

  function automatic int number_after(input string line, input string key);
    int position;
    int value;
    bit found;
    position = -1;
    for (int i = 0; i + key.len() <= line.len(); i++)
      if (line.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
        break;
      end
    if (position < 0)
      return -1;
    value = 0;
    found = 1'b0;
    for (int i = position; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character >= "0" && character <= "9") begin
        value = value * 10 + (character - "0");
        found = 1'b1;
      end
      else if (found)
        break;
    end
    return found ? value : -1;
  endfunction

  // Value of the line "KEY VALUE" in a case's case.txt, or -1
  function automatic int case_fact(input string case_name, input string key);
    int fd;
    string line;
    int value;
    value = -1;
    fd = $fopen($sformatf("%s/%s/case.txt", cases_dir, case_name), "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd) && value < 0) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > key.len() && line.substr(0, key.len()) == {key, " "})
        value = number_after(line, key);
    end
    $fclose(fd);
    return value;
  endfunction

  // Saturation events of one frame, as the model counted them
  task automatic model_saturation(input string case_name, input string tag, output int count);
    count = case_fact(case_name, {"saturation ", tag});
    if (count < 0)
      fail($sformatf("%s/%s/case.txt gives no saturation count for frame %s", cases_dir, case_name, tag));
  endtask

  task automatic check_saturation(input int want, input string what);
    logic [31:0] data;
    read_ok(ADDR_SATURATION, data, what);
    if (data != want)
      fail($sformatf("%s: SATURATION reads %0d, the model counts %0d", what, data, want));
  endtask

  function automatic string choice_name(input int choice);
    case (choice)
      1:       return "the old record";
      2:       return "the new record";
      default: return "either record (same output)";
    endcase
  endfunction

  task automatic test_reload();
    int mode;
    int differing;
    int named;
    logic [31:0] data;
    int choice;
    watchdog_cycles = 900_000;
    for (int f = 0; f < 3; f++)
      load_stimulus("reload", f, f);
    load_expected("reload", "00", 0);
    load_expected("reload", "01_a", 1);
    load_expected("reload", "01_b", 2);
    load_expected("reload", "02_a", 3);
    load_expected("reload", "02_b", 4);
    load_gain_file("reload", "gains.hex", 0);
    load_gain_file("reload", "gains_b.hex", 1);

    // the mode whose record changes
    mode = -1;
    differing = 0;
    for (int m = 0; m < MODES; m++)
      if (gains_a[m] !== gains_b[m]) begin
        mode = m;
        differing++;
      end
    if (differing != 1)
      fail($sformatf("reload gains_b.hex differs from gains.hex in %0d records, expected one", differing));
    named = case_fact("reload", "reload_mode");
    if (named >= 0 && named != mode)
      fail($sformatf("reload case.txt names mode %0d but the gain files differ in mode %0d", named, mode));
    $display("reload: record of mode %0d is rewritten during frame 01", mode);

    power_on_reset();
    load_gain_table(0, "reload gains A");

    activity = "reload frame 00";
    expect_frame(0);
    send_frame(0);
    wait_frames_done("reload frame 00 output");

    // rewrite while the engine runs, aimed near the predictor's slot of that mode
    activity = "reload frame 01 with the record rewritten";
    expect_either_frame(1, 2);
    send_frame(1);
    repeat (12 * 1024 + 4 * mode) @(posedge clk);
    read_ok(ADDR_STATUS, data, "before the rewrite");
    if (data[1] !== 1'b1)
      fail("the engine is not busy when the record is rewritten");
    write_gain_record(mode, gains_b[mode], "record B");
    read_ok(ADDR_STATUS, data, "after the rewrite");
    if (data[1] !== 1'b1)
      fail("the engine finished before the rewrite was complete");
    wait_frames_done("reload frame 01 output");

    activity = "reload frame 02";
    expect_either_frame(3, 4);
    send_frame(2);
    wait_frames_done("reload frame 02 output");
    check_gain_record(mode, gains_b[mode], "rewritten record");

    choice = out_choice[1] & out_choice[2];
    begin
      int frame_00;
      int frame_01;
      int frame_02;
      model_saturation("reload", "00", frame_00);
      model_saturation("reload", pick(choice == 2, "01_b", "01_a"), frame_01);
      model_saturation("reload", pick(choice == 2, "02_b", "02_a"), frame_02);
      if (choice != 0)
        check_saturation(frame_00 + frame_01 + frame_02, "after the reload frames");
    end
    if (choice == 0)
      fail($sformatf("frame 01 matched %s but frame 02 matched %s",
                     choice_name(out_choice[1]), choice_name(out_choice[2])));
    $display("reload: frame 01 ran with %s", choice_name(choice));
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // Random reads in the background; an OKAY read of ID must carry its value
  task automatic random_apb_reads();
    logic [31:0] data;
    apb_result_t result;
    logic [15:0] address;
    while (!traffic_stop) begin
      address = 16'(4 * random_below(6));
      apb_read(address, data, result);
      if (result == APB_OKAY && address == ADDR_ID && data !== ID_VALUE)
        fail($sformatf("background read of ID returned %h", data));
      repeat (random_below(3)) @(pclk_drive);
    end
  endtask

  // Gives up the frame being offered and offers a new one at once, so that its first beat
  // meets the first cycle in which in_ready can rise after a reset
  task automatic restart_frame(input int slot);
    in_abort = 1'b1;
    wait (!sender_busy);
    in_abort = 1'b0;
    send_frame_in_background(slot);
  endtask

  task automatic test_resets();
    localparam int DATA = 0;
    localparam int ZERO = 1;
    localparam int SMOKE = 2;
    logic [127:0] record;
    logic [127:0] seen;
    logic [31:0] data;
    apb_result_t result;
    int mode;
    int threshold;
    int saturation;
    int written [8];
    watchdog_cycles = 1_200_000;
    load_stimulus("workload", 0, DATA);
    load_stimulus("zero", 0, ZERO);
    load_expected("zero", "00", ZERO);
    load_stimulus("smoke", 0, SMOKE);
    load_expected("smoke", "00", SMOKE);
    load_gain_file("smoke", "gains.hex", 0);
    power_on_reset();

    // random start state: records, counters and a frame partly in
    activity = "random traffic before rst_n";
    foreach (written[i]) begin
      written[i] = random_below(MODES);
      write_gain_record(written[i], random_record(), "random record");
    end
    if (random_below(2) == 1)
      write_expect(ADDR_FRAMING, random_word(), APB_OKAY, "random FRAMING write");
    write_limit({1'b1, 16'h0, 15'(written[0] * 13 + 1)}, "CMD_LIMIT before rst_n");
    in_gap_percent = random_below(40);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + random_below(70);

    // rst_n alone while a frame comes in and the APB is busy
    traffic_stop = 1'b0;
    fork
      random_apb_reads();
      begin
        threshold = 100 + random_below(800);
        send_frame_in_background(DATA);
        wait (in_beats_sent >= threshold);
        wait_inside_clk_cycle();
        pulse_core_reset("rst_n alone during the input of a frame");
        expect_frame(ZERO);
        restart_frame(DATA);
        traffic_stop = 1'b1;
      end
    join
    write_expect(ADDR_CMD_LIMIT, 32'h8000_0123, APB_ERROR, "CMD_LIMIT write during the clear after rst_n");
    wait_core_ready("after rst_n during input");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after rst_n during input");
    foreach (written[i])
      check_gain_record(written[i], 128'h0, "random record after rst_n");
    // the frame offered through the reset may already be in the engine, so STATUS and SATURATION can move
    read_expect(ADDR_ID, ID_VALUE, "ID after rst_n during input");
    read_expect(ADDR_FRAMES, 32'h0, "FRAMES after rst_n during input");
    read_expect(ADDR_FRAMING, 32'h0, "FRAMING after rst_n during input");
    wait_frames_done("frame offered through rst_n during input");

    // rst_n alone while a frame goes out and the next comes in
    activity = "rst_n alone during output";
    write_limit(32'h8000_7FFF, "CMD_LIMIT before rst_n during output");
    expect_frame(ZERO);
    send_frame(DATA);
    send_frame_in_background(DATA);
    threshold = 50 + random_below(900);
    wait (out_beat >= threshold);
    wait_inside_clk_cycle();
    pulse_core_reset("rst_n alone during the output of a frame");
    expect_frame(ZERO);
    restart_frame(DATA);
    wait_core_ready("after rst_n during output");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after rst_n during output");
    wait_frames_done("frame offered through rst_n during output");
    read_expect(ADDR_FRAMES, 32'd1, "FRAMES after rst_n during output");

    // presetn alone in the last word of a record while a frame goes through; the record has
    // R1 = R2 = 0, so it cannot change the frame's all-zero commands
    activity = "presetn alone during a gain write";
    write_limit(32'h8000_2222, "CMD_LIMIT before presetn alone");
    expect_frame(ZERO);
    send_frame_in_background(DATA);
    mode = random_below(MODES);
    record = random_record();
    record[127:64] = 64'h0;
    record[31:0] = record[31:0] | 32'h1;
    for (int w = 0; w < 3; w++)
      write_expect(gain_address(mode, w), record_word(record, w), APB_OKAY, "record cut by presetn");
    fork
      apb_write(gain_address(mode, 3), record_word(record, 3), result);
      begin
        #(PCLK_PERIOD_NS * (0.2 + random_below(1000) * 0.005));
        pulse_apb_reset("presetn alone during a gain write");
      end
    join
    first_accesses_after_apb_reset("presetn alone during a gain write");
    read_expect(ADDR_CMD_LIMIT, 32'h8000_2222, "CMD_LIMIT after presetn alone");
    read_gain_record(mode, seen, "record cut by presetn");
    if (seen !== record && seen !== gain_model[mode])
      fail($sformatf("the write cut by presetn left mode %0d as %h, neither the old %h nor the new %h",
                     mode, seen, gain_model[mode], record));
    gain_model[mode] = seen;
    wait_frames_done("frame during presetn");

    // both resets together, with both ports busy
    activity = "both resets together";
    expect_frame(ZERO);
    send_frame(DATA);
    traffic_stop = 1'b0;
    fork
      random_apb_reads();
      begin
        threshold = 10 + random_below(1000);
        wait (out_beat >= threshold);
        threshold = 1 + random_below(1000);
        send_frame_in_background(DATA);
        wait (in_beats_sent >= threshold || out_beat == 0);
        wait_inside_clk_cycle();
        traffic_stop = 1'b1;
        pulse_both_resets("both resets together");
        expect_frame(ZERO);
        restart_frame(DATA);

        // the access cut by presetn ends at the first pclk edge after it; the next one starts there
        wait (!apb_busy);
        apb_read(ADDR_STATUS, data, result);
        if (result != APB_ERROR)
          fail($sformatf("the access in the first pclk cycle after both resets gave %s, expected pslverr during the clear",
                         result_name(result)));
      end
    join
    wait_core_ready("after both resets");
    for (int i = 0; i < 4; i++)
      read_expect(ADDR_ID, ID_VALUE, "accesses after the ready flag rose");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after both resets");
    wait_frames_done("frame offered through both resets");

    // a correct frame with gains reloaded
    in_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    load_gain_table(0, "smoke gains after the resets");
    write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "clearing SATURATION");
    activity = "smoke frame after the resets";
    expect_frame(SMOKE);
    send_frame(SMOKE);
    wait_frames_done("smoke frame after the resets");
    read_expect(ADDR_FRAMES, frames_since_reset, "FRAMES after the resets");
    model_saturation("smoke", "00", saturation);
    check_saturation(saturation, "after the smoke frame that followed the resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // cdc

  task automatic test_cdc();
    localparam int POSITIONS = 12;
    real write_time;
    real read_time;
    real limit_time;
    logic [31:0] limit;
    logic [127:0] record;
    logic [127:0] probe;
    logic [127:0] seen;
    logic [127:0] old_record;
    logic [31:0] data;
    apb_result_t result;
    int mode;
    int probe_mode;
    int case_index;
    watchdog_cycles = 1_500_000;
    power_on_reset();

    // undisturbed access times
    probe_mode = 1;
    probe = random_record();
    for (int w = 0; w < 3; w++)
      write_expect(gain_address(probe_mode, w), record_word(probe, w), APB_OKAY, "timing probe");
    write_expect(gain_address(probe_mode, 3), record_word(probe, 3), APB_OKAY, "timing probe");
    gain_model[probe_mode] = probe;
    write_time = apb_end_time - apb_start_time;
    read_expect(ADDR_ID, ID_VALUE, "timing probe");
    read_time = apb_end_time - apb_start_time;
    write_limit(32'h8000_5A5A, "timing probe");
    limit_time = apb_end_time - apb_start_time;
    $display("cdc: an undisturbed write takes %0.1f ns, a read %0.1f ns and a CMD_LIMIT write %0.1f ns",
             write_time, read_time, limit_time);

    // Kinds 4 and 5 cut a CMD_LIMIT write. Before every case CMD_LIMIT gets a value if a
    // reset has cleared it, and presetn must leave that value.
    case_index = 0;
    for (int kind = 0; kind < 6; kind++) begin
      bit core;
      bit write;
      bit limit_write;
      core = (kind < 2 || kind == 4);
      write = (kind % 2 == 0 || kind == 5);
      limit_write = (kind >= 4);
      for (int position = 0; position < POSITIONS; position++) begin
        real offset;
        real access_time;
        string what;
        what = $sformatf("%s alone at position %0d of an APB %s", pick(core, "rst_n", "presetn"), position,
                         pick(limit_write, "CMD_LIMIT write", pick(write, "write", "read")));
        activity = what;
        access_time = limit_write ? limit_time : write ? write_time : read_time;
        offset = (position + random_below(1000) / 1000.0) * (access_time + PCLK_PERIOD_NS) / POSITIONS;
        mode = (2 + 173 * case_index) % MODES;
        case_index++;
        old_record = gain_model[mode];
        record = random_record();
        if (limit_value == 32'h0)
          write_limit({1'b1, 16'h0, 15'(case_index * 331)}, $sformatf("%s, CMD_LIMIT before", what));
        limit = {1'b1, 16'h0, 15'(case_index * 977)};
        if (write && !limit_write)
          for (int w = 0; w < 3; w++)
            write_expect(gain_address(mode, w), record_word(record, w), APB_OKAY, what);
        fork
          begin
            if (limit_write)
              apb_write(ADDR_CMD_LIMIT, limit, result);
            else if (write)
              apb_write(gain_address(mode, 3), record_word(record, 3), result);
            else
              apb_read(ADDR_ID, data, result);
          end
          begin
            #(offset + 0.001);
            if (core)
              pulse_core_reset(what);
            else
              pulse_apb_reset(what);
          end
        join
        if (!write && result == APB_OKAY && data !== ID_VALUE)
          fail($sformatf("%s: the read of ID returned %h", what, data));

        if (core) begin
          wait_core_ready(what);
          read_expect(ADDR_CMD_LIMIT, 32'h0, $sformatf("%s, CMD_LIMIT after the clear", what));
          check_gain_record(mode, 128'h0, $sformatf("%s, record after the clear", what));
        end
        else if (limit_write) begin
          first_accesses_after_apb_reset(what);
          read_ok(ADDR_CMD_LIMIT, data, what);
          if (result == APB_OKAY && data !== limit)
            fail($sformatf("%s: the write completed but CMD_LIMIT reads %h, expected %h", what, data, limit));
        end
        else begin
          first_accesses_after_apb_reset(what);
          read_expect(ADDR_CMD_LIMIT, limit_value, $sformatf("%s, CMD_LIMIT after presetn", what));
          if (write) begin
            read_gain_record(mode, seen, what);
            if (result == APB_OKAY && seen !== record)
              fail($sformatf("%s: the write completed but mode %0d reads %h, expected %h", what, mode, seen, record));
            if (seen !== record && seen !== old_record)
              fail($sformatf("%s: mode %0d reads %h, neither the old %h nor the new %h", what, mode, seen, old_record, record));
            gain_model[mode] = seen;
          end
        end

        // later accesses are neither replayed nor stale
        check_gain_record(probe_mode, gain_model[probe_mode], $sformatf("%s, probe record", what));
        probe = random_record();
        write_gain_record(probe_mode, probe, $sformatf("%s, new probe record", what));
        check_gain_record(probe_mode, probe, $sformatf("%s, new probe record", what));
        read_expect(ADDR_ID, ID_VALUE, $sformatf("%s, ID", what));
        read_expect(ADDR_CMD_LIMIT, limit_value, $sformatf("%s, CMD_LIMIT", what));
      end
    end
    check_whole_gain_table("gain table after the presetn cases");

    // presetn released a quarter period after a pclk edge, with the core ready all along.
    // A read whose setup phase meets one of the first four edges after the release is
    // refused, from the fifth on it is served.
    for (int edge_index = 1; edge_index <= 7; edge_index++) begin
      apb_result_t want;
      string what;
      what = $sformatf("read of ID with its setup phase at pclk edge %0d after presetn", edge_index);
      activity = what;
      want = (edge_index <= REFUSED_EDGES_AFTER_PRESET) ? APB_ERROR : APB_OKAY;
      @(pclk_drive);
      presetn = 1'b0;
      repeat (PRESET_PCLK_CYCLES) @(pclk_drive);
      presetn = 1'b1;
      repeat (edge_index - 1) @(pclk_drive);
      apb_read(ADDR_ID, data, result);
      if (result != want)
        fail($sformatf("%s: %s, expected %s", what, result_name(result), result_name(want)));
      if (result == APB_OKAY && data !== ID_VALUE)
        fail($sformatf("%s: ID reads %h", what, data));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // bist

  task automatic wait_bist_done(input string what);
    activity = what;
    while (seen_bist_done !== 1'b1) begin
      @(posedge clk);
      if (seen_bist_fail === 1'b1)
        fail($sformatf("%s: bist_fail rose", what));
    end
    if (seen_bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail is %b when bist_done rises", what, seen_bist_fail));
  endtask

  // bist_done rose at the edge before the one that found it high. bist_rise_cycle is the
  // edge just before bist_en rose.
  task automatic check_bist_length(input string what);
    longint done_edge;
    done_edge = cycle - 1 - bist_rise_cycle;
    $display("bist: %s, bist_done rose at clk edge %0d after bist_en", what, done_edge);
    if (done_edge != BIST_DONE_EDGE)
      fail($sformatf("%s: bist_done rose at clk edge %0d after bist_en, the interface gives exactly %0d",
                     what, done_edge, BIST_DONE_EDGE));
  endtask

  task automatic enter_bist_while_idle(input string what);
    activity = what;
    wait_inside_clk_cycle();
    bist_en = 1'b1;
    bist_rise_cycle = cycle;
    refuse_from = $realtime + 20 * clk_period_ns + 5 * PCLK_PERIOD_NS;
    refuse_until = 1.0e15;
  endtask

  task automatic leave_bist(input string what);
    activity = what;
    wait_inside_clk_cycle();
    bist_en = 1'b0;
    refuse_until = $realtime + CLEAR_CYCLES * clk_period_ns;
    repeat (16) @(posedge clk);
    if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done and bist_fail stay %b%b after bist_en fell", what, seen_bist_done, seen_bist_fail));
  endtask

  task automatic test_bist();
    localparam int BIST_STOP_EDGE = 20_000;
    localparam int ZERO = 0;
    localparam int RECORDS = 64;
    logic [127:0] record;
    logic [31:0] data;
    apb_result_t result;
    apb_result_t results [4];
    int attempt_modes [RECORDS];
    bit landed [RECORDS];
    int attempts;
    bit ready_seen;
    int first_landed;
    int landed_after_ready;
    longint bist_done_cycle;
    int saturation;
    watchdog_cycles = 900_000;
    load_stimulus("zero", 0, ZERO);
    load_expected("zero", "00", ZERO);
    power_on_reset();
    write_limit(32'h8000_4321, "CMD_LIMIT before BIST");

    // BIST entered while idle, a frame offered during it
    enter_bist_while_idle("BIST while idle");
    repeat (8) @(posedge clk);
    expect_frame(ZERO);
    send_frame_in_background(ZERO);
    repeat (40) @(posedge clk);
    for (int w = 0; w < 4; w++)
      write_expect(gain_address(300, w), 32'h1234_5678, APB_ERROR, "gain write during BIST");
    read_refused(ADDR_STATUS, "STATUS during BIST");
    write_expect(ADDR_CMD_LIMIT, 32'h8000_1111, APB_ERROR, "CMD_LIMIT write during BIST");
    read_refused(ADDR_CMD_LIMIT, "CMD_LIMIT during BIST");
    wait_bist_done("BIST while idle");
    check_bist_length("BIST entered while idle");
    if (in_beats_sent != 0)
      fail("an input beat was taken during BIST");
    repeat (100) @(posedge clk);
    if (seen_bist_fail !== 1'b0 || seen_bist_done !== 1'b1)
      fail("bist_done or bist_fail changed while bist_en stayed high");
    leave_bist("leaving BIST");
    write_expect(ADDR_CMD_LIMIT, 32'h8000_2222, APB_ERROR, "CMD_LIMIT write during the clear after BIST");
    wait_core_ready("after BIST");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after BIST");
    check_gain_record(300, 128'h0, "gain record refused during BIST");
    wait_frames_done("frame after BIST with no gains");
    read_expect(ADDR_FRAMES, 32'd1, "FRAMES after the frame that waited for BIST");

    // BIST stopped in the last March element of the second background, where the sequencer
    // stops with a read pending. The next BIST must start over from its first element, take
    // the full length and pass.
    enter_bist_while_idle("BIST stopped before bist_done");
    repeat (BIST_STOP_EDGE) begin
      @(posedge clk);
      if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0)
        fail($sformatf("bist_done and bist_fail are %b%b before the March test can have finished", seen_bist_done, seen_bist_fail));
    end
    leave_bist("stopping BIST before bist_done");
    wait_core_ready("after the stopped BIST");
    enter_bist_while_idle("BIST after a stopped one");
    wait_bist_done("BIST after a stopped one");
    check_bist_length("BIST after a stopped one");
    leave_bist("leaving the BIST that followed a stopped one");
    wait_core_ready("after the BIST that followed a stopped one");

    // BIST requested while a frame is in the engine
    activity = "BIST requested during a frame";
    write_limit(32'h8000_0000, "CMD_LIMIT before BIST during a frame");
    expect_frame(ZERO);
    send_frame(ZERO);
    repeat (200) @(posedge clk);
    wait_inside_clk_cycle();
    bist_en = 1'b1;
    bist_rise_cycle = cycle;
    refuse_from = 1.0e15;
    wait_bist_done("BIST requested during a frame");
    bist_done_cycle = cycle;
    refuse_from = $realtime + 5 * PCLK_PERIOD_NS;
    refuse_until = 1.0e15;
    if (expect_a.size() != 0)
      fail("BIST finished before the frame in the engine came out");
    if (bist_done_cycle - out_last_cycle[out_last_cycle.size() - 1] < 2 * 10 * CLEAR_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after the frame ended, too soon for March C- with two backgrounds",
                     bist_done_cycle - out_last_cycle[out_last_cycle.size() - 1]));
    $display("bist: March done %0d cycles after the last output beat", bist_done_cycle - out_last_cycle[out_last_cycle.size() - 1]);

    // gain writes through the clear after BIST: refused, or landed and kept
    leave_bist("leaving BIST with gain writes during the clear");
    activity = "gain writes during the clear after BIST";
    attempts = 0;
    ready_seen = 1'b0;
    landed_after_ready = 0;
    first_landed = -1;
    while (attempts < RECORDS) begin
      int ok_words;
      attempt_modes[attempts] = (97 * attempts + 300) % MODES;
      record = random_record();
      ok_words = 0;
      for (int w = 0; w < 4; w++) begin
        apb_write(gain_address(attempt_modes[attempts], w), record_word(record, w), results[w]);
        if (results[w] == APB_OKAY) begin
          ok_words++;
          ready_seen = 1'b1;
        end
        else if (ready_seen && !(w == 3 && ok_words != 3))
          fail($sformatf("gain write refused after an earlier one during the same clear was accepted (mode %0d word %0d)",
                         attempt_modes[attempts], w));
      end
      landed[attempts] = (results[3] == APB_OKAY);
      if (landed[attempts] && ok_words != 4)
        fail($sformatf("word 3 of mode %0d was accepted though an earlier word was refused", attempt_modes[attempts]));
      if (landed[attempts])
        gain_model[attempt_modes[attempts]] = record;
      attempts++;
      if (ready_seen)
        landed_after_ready += landed[attempts - 1];
      if (landed_after_ready >= 4)
        break;
    end
    if (landed_after_ready < 4)
      fail($sformatf("only %0d of %0d records written through the clear after BIST were accepted", landed_after_ready, attempts));
    for (int i = attempts - 1; i >= 0; i--)
      if (landed[i])
        first_landed = i;
    repeat (2 * CLEAR_CYCLES) @(posedge clk);
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after BIST during a frame");
    for (int i = 0; i < attempts; i++)
      check_gain_record(attempt_modes[i], gain_model[attempt_modes[i]],
                        pick(landed[i], "record accepted after BIST, later", "record refused during the clear"));
    model_saturation("zero", "00", saturation);
    check_saturation(2 * saturation, "after the two frames around BIST");
    $display("bist: %0d records tried through the clear after BIST, the first accepted was number %0d", attempts, first_landed);
  endtask

  // ---------------------------------------------------------------------------------------------
  // bist_drain

  // STATUS is read in the background, back to back or with up to status_gap_max idle pclk
  // cycles between reads. Once a frame has been taken whole, every read that ends before its
  // last output beat must be served, unless the test allows refusals for a while.
  bit status_reading = 1'b0;
  bit status_reader_running = 1'b0;
  int status_gap_max = 0;
  bit status_refusal_allowed = 1'b0;
  bit status_pending_check = 1'b0;
  int status_reads = 0;
  int status_refused = 0;
  realtime status_ok_start = 0.0;
  string status_what = "";

  task automatic read_status_in_background();
    logic [31:0] data;
    apb_result_t result;
    realtime started;
    status_reader_running = 1'b1;
    while (status_reading) begin
      apb_read(ADDR_STATUS, data, result);
      started = apb_start_time;
      status_reads++;
      if (result == APB_OKAY) begin
        status_ok_start = started;
        if (data[0] !== 1'b1 || data[3] !== 1'b0 || data[31:5] !== 27'd0)
          fail($sformatf("%s: STATUS read %0d returned %h", status_what, status_reads, data));
        if (status_pending_check && expect_a.size() != 0 && data[2:1] == 2'b00)
          fail($sformatf("%s: STATUS read %0d returned %h, neither engine_busy nor frame_ready, with %0d frames still to be output",
                         status_what, status_reads, data, expect_a.size()));
      end
      else begin
        status_refused++;
        if (expect_a.size() != 0 && !status_refusal_allowed)
          fail($sformatf("%s: STATUS read %0d, started at %0.1f ns, got %s with a frame still to be output (%0d to come, output beat %0d of the first)",
                         status_what, status_reads, started, result_name(result), expect_a.size(), out_beat));
      end
      if (status_gap_max > 0)
        repeat (random_below(status_gap_max + 1)) @(pclk_drive);
    end
    status_reader_running = 1'b0;
  endtask

  task automatic start_status_reads(input string what, input int gap_max);
    status_what = what;
    status_gap_max = gap_max;
    if (status_reader_running)
      return;
    status_reading = 1'b1;
    fork
      read_status_in_background();
    join_none
    wait (status_reader_running);
  endtask

  task automatic stop_status_reads();
    status_reading = 1'b0;
    wait (!status_reader_running);
  endtask

  function automatic string signed_count(input int count);
    return (count < 0) ? $sformatf("-%0d", -count) : $sformatf("+%0d", count);
  endfunction

  // bist_en changes at a clk drive point. A request withdrawn before entry is followed by no
  // clear, so in_ready may rise at once.
  task automatic request_bist();
    wait_clk_drive();
    bist_en = 1'b1;
    bist_rise_cycle = cycle;
    bist_clear_due = 1'b1;
  endtask

  task automatic withdraw_bist();
    wait_clk_drive();
    bist_clear_due = 1'b0;
    bist_en = 1'b0;
  endtask

  // Lengthens one low phase of pclk so that its edges come phase_ns after the clk edge that
  // will take the last beat of the frame now leaving (modulo the pclk period)
  task automatic align_pclk_to_frame_end(input real phase_ns);
    realtime last_edge;
    real stretch;
    last_edge = (real'(out_first_cycle[out_first_cycle.size() - 1] + BEATS - 1) - 0.5) * clk_period_ns;
    stretch = last_edge + phase_ns - pclk_edge_time;
    stretch = stretch - PCLK_PERIOD_NS * $floor(stretch / PCLK_PERIOD_NS);
    pclk_stretch_ns = stretch;
  endtask

  // Frames drained before BIST. In round r, frame r is in the engine and frame r + 1 waits in
  // IBUF when bist_en rises. STATUS is read through the change from one frame to the next,
  // with pclk moved 7.8 ns further against frame r's last output beat in each round, so that
  // over the five rounds pclk samples every clk cycle near it. bist_en falls 2,000 cycles
  // into frame r + 1 and the next frame follows. In the last round bist_en stays high, and
  // the block must stop for BIST once the last frame has been output.
  task automatic drain_frames_before_bist();
    localparam int ROUNDS = 5;
    localparam int ZERO = 0;
    longint last_out_cycle;
    longint done_cycle;
    int base_frames;
    int base_good;
    int refused_before;
    load_stimulus("zero", 0, ZERO);
    load_expected("zero", "00", ZERO);
    base_frames = frames_out;
    base_good = good_in_last_cycle.size();
    status_pending_check = 1'b1;

    activity = "drain: first two frames";
    expect_frame(ZERO);
    expect_frame(ZERO);
    fork
      begin
        send_frame(ZERO);
        send_frame(ZERO);
      end
    join_none
    for (int r = 0; r < ROUNDS; r++) begin
      real phase;
      activity = $sformatf("drain round %0d: frame %0d waiting in IBUF", r, r + 1);
      wait (good_in_last_cycle.size() == base_good + r + 2);
      repeat (100 + 80 * r) @(posedge clk);
      if (seen_in_ready)
        fail($sformatf("drain round %0d: in_ready is high with one frame in the engine and one in IBUF", r));
      request_bist();
      start_status_reads($sformatf("drain round %0d, bist_en high with frame %0d in the engine and frame %0d in IBUF", r, r, r + 1), 3);

      activity = $sformatf("drain round %0d: frame %0d leaving", r, r);
      wait (frames_out == base_frames + r && out_beat >= 1);
      phase = 0.9 + 7.8 * r;
      align_pclk_to_frame_end(phase);
      status_gap_max = 0;
      wait (frames_out == base_frames + r + 1);
      repeat (2000) @(posedge clk);
      $display("bist_drain: round %0d, pclk edges %0.1f ns after the last output beat of frame %0d, %0d STATUS reads so far, %0d refused",
               r, phase, r, status_reads, status_refused);
      if (r == ROUNDS - 1)
        break;

      withdraw_bist();
      status_gap_max = 3;
      expect_frame(ZERO);
      send_frame_in_background(ZERO);
    end

    // last frame out, then BIST: every access refused from shortly after it
    activity = "drain: last frame before BIST";
    refused_before = status_refused;
    wait_frames_done("drain: last frame before BIST");
    last_out_cycle = out_last_cycle[out_last_cycle.size() - 1];
    refuse_from = out_last_time[out_last_time.size() - 1] + 20 * clk_period_ns + 5 * PCLK_PERIOD_NS;
    refuse_until = 1.0e15;
    while (status_refused - refused_before < 64)
      @(pclk_drive);
    if (seen_in_ready)
      fail("in_ready is high once the last frame has been output with BIST requested");
    wait_bist_done("BIST after the drain");
    done_cycle = cycle;
    stop_status_reads();
    read_refused(ADDR_STATUS, "STATUS with bist_done high after the drain");
    if (done_cycle - last_out_cycle < 2 * 10 * CLEAR_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after the last frame, too soon for March C- with two backgrounds",
                     done_cycle - last_out_cycle));
    $display("bist_drain: %0d frames output with BIST requested, then March done %0d cycles after the last one, %0d STATUS reads, the %0d refused all after it",
             ROUNDS + 1, done_cycle - last_out_cycle, status_reads, status_refused);
    leave_bist("leaving BIST after the drain");
    wait_core_ready("after BIST after the drain");
    read_expect(ADDR_FRAMES, ROUNDS + 1, "FRAMES after the drain");
    status_pending_check = 1'b0;
  endtask

  // bist_en around the last input beat. A frame goes into the idle block without gaps, and
  // bist_en rises in the clk cycle before edge E + offset, E being the edge that takes beat
  // 1,023. A frame taken whole is output before BIST with the exact latency, and bist_en falls
  // at its last output beat, before entry. For the first frame whose last beats are not
  // taken, bist_en falls 10 cycles after it rose, inside the quiet cycles, so the frame
  // completes and is processed with the gains kept. The later ones enter BIST, which drops
  // them.
  task automatic request_around_last_beat();
    localparam int SMOKE = 1;
    localparam int LATE = 1;
    localparam int EARLY = -9;
    localparam logic [31:0] DRAIN_LIMIT = 32'h0000_1234;
    longint start;
    longint last_edge;
    longint rise;
    longint latency;
    logic [31:0] data;
    logic [31:0] first_latency;
    int taken_count;
    int withdrawn_count;
    int entered_count;
    int framing_early;
    int frames_before;
    load_stimulus("smoke", 0, SMOKE);
    load_expected("smoke", "00", SMOKE);
    load_gain_file("smoke", "gains.hex", 0);
    require_unity_gains("smoke");
    load_gain_table(0, "smoke gains for the drain");
    write_limit(DRAIN_LIMIT, "CMD_LIMIT with ENABLE 0 before the last-beat cases");
    taken_count = 0;
    withdrawn_count = 0;
    entered_count = 0;
    framing_early = 0;
    first_latency = '0;
    read_ok(ADDR_FRAMES, data, "FRAMES before the last-beat cases");
    frames_before = data;
    status_reads = 0;
    status_refused = 0;

    for (int offset = LATE; offset >= EARLY; offset--) begin
      string what;
      bit whole;
      bit held;
      realtime withdrawn_at;
      what = $sformatf("bist_en rising before edge E%s", signed_count(offset));
      activity = what;
      wait_clk_drive();
      start = cycle + 2;
      last_edge = start + BEATS;
      rise = last_edge + offset - 1;
      while (cycle < start)
        @(clk_drive);
      send_frame_in_background(SMOKE);
      while (cycle < rise)
        @(clk_drive);
      request_bist();
      status_refusal_allowed = 1'b0;
      start_status_reads(what, (offset % 2 == 0) ? 0 : 3);

      // in_ready falls at the fourth edge after the request, so beat 1,023 is taken at E
      // only if E is one of the first four
      whole = 1'b0;
      while (cycle <= last_edge + 1 || cycle <= rise + 8) begin
        @(posedge clk);
        if (cycle == rise + 4 && last_edge >= rise + 4 && !seen_in_ready)
          fail($sformatf("%s: in_ready fell before the fourth clk edge after bist_en rose", what));
        if (cycle == rise + 5 && seen_in_ready)
          fail($sformatf("%s: in_ready is still high at the fifth clk edge after bist_en rose", what));
        if (!whole && in_beats_sent == BEATS) begin
          whole = 1'b1;
          expect_frame(SMOKE);
        end
      end
      if (whole != (last_edge <= rise + 4))
        fail($sformatf("%s: beat 1,023 was %s at clk edge %0d after bist_en rose", what, pick(whole, "taken", "not taken"), last_edge - rise));
      held = 1'b0;
      if (whole) begin
        if (last_in_cycle != last_edge)
          fail($sformatf("%s: the last beat went in at clk edge %0d instead of %0d", what, last_in_cycle, last_edge));
        taken_count++;
      end
      else if (withdrawn_count == 0) begin
        status_refusal_allowed = 1'b1;
        while (cycle < rise + 10)
          @(clk_drive);
        withdraw_bist();
        withdrawn_at = $realtime;
        withdrawn_count++;
        activity = $sformatf("%s, bist_en withdrawn before entry", what);
        wait (in_beats_sent == BEATS);
        expect_frame(SMOKE);
        wait (status_ok_start > withdrawn_at);
        status_refusal_allowed = 1'b0;
      end
      else begin
        held = 1'b1;
        refuse_from = (real'(rise) - 0.25) * clk_period_ns + 20 * clk_period_ns + 5 * PCLK_PERIOD_NS;
        refuse_until = 1.0e15;
        in_abort = 1'b1;
        wait (!sender_busy);
        in_abort = 1'b0;
        repeat (200) @(posedge clk);
        leave_bist($sformatf("%s, leaving BIST", what));
        activity = $sformatf("%s, remaining beats after BIST", what);
        begin
          bit completed;
          send_beats(SMOKE, in_beats_sent, BEATS - in_beats_sent, BEATS - 1, completed);
        end
        framing_early++;
        entered_count++;
      end

      if (!held) begin
        wait_frames_done(what);
        latency = last_frame_latency();
        withdraw_bist();
      end
      stop_status_reads();
      wait_core_ready(what);
      if (held) begin
        check_framing_counts(framing_early, 0, $sformatf("%s, the beats left after BIST", what));
        check_gain_record(0, 128'h0, $sformatf("%s, gains after BIST", what));
        check_gain_record(MODES - 1, 128'h0, $sformatf("%s, gains after BIST", what));
        read_expect(ADDR_CMD_LIMIT, 32'h0, $sformatf("%s, CMD_LIMIT after BIST", what));
        clear_gain_model();
        $display("bist_drain: bist_en rising before edge E%s, last beats not taken, BIST entered, %0d STATUS reads, %0d refused",
                 signed_count(offset), status_reads, status_refused);
      end
      else begin
        $display("bist_drain: bist_en rising before edge E%s, %s, latency %0d cycles, %0d STATUS reads, %0d refused",
                 signed_count(offset), pick(whole, "frame taken whole", "frame finished after bist_en fell"),
                 latency, status_reads, status_refused);
        check_frame_latency(latency, what);
        check_latency_register(latency, what);
        read_ok(ADDR_LATENCY, data, what);
        if (taken_count + withdrawn_count == 1)
          first_latency = data;
        else if (data !== first_latency)
          fail($sformatf("%s: LATENCY reads %0d, the first frame of the drain read %0d", what, data, first_latency));
        read_expect(ADDR_FRAMES, frames_before + taken_count + withdrawn_count, $sformatf("FRAMES after %s", what));
        check_gain_record(0, gains_a[0], $sformatf("%s, gains after bist_en fell before entry", what));
        read_expect(ADDR_CMD_LIMIT, DRAIN_LIMIT, $sformatf("%s, CMD_LIMIT after bist_en fell before entry", what));
      end
      status_reads = 0;
      status_refused = 0;
    end
    if (taken_count == 0 || entered_count == 0)
      fail($sformatf("the last beats were taken in %0d of %0d cases, the span must hold both outcomes", taken_count, LATE - EARLY + 1));
  endtask

  task automatic test_bist_drain();
    watchdog_cycles = cycle + 2_000_000;
    power_on_reset();
    drain_frames_before_bist();
    request_around_last_beat();
  endtask

  // ---------------------------------------------------------------------------------------------
  // bist_stuck

  // This run needs a faulty macro. The SRAM model reads one bit of every word as 0 in the
  // macro that +sram_stuck names, so March C- finds it at the first r1 of background 0.

  // Returns the clk edge after bist_en at which bist_fail rose, which must come before
  // bist_done and stay high up to it
  task automatic wait_bist_fail(input string what, output longint fail_edge);
    activity = what;
    fail_edge = -1;
    while (seen_bist_fail !== 1'b1) begin
      @(posedge clk);
      if (seen_bist_done === 1'b1)
        fail($sformatf("%s: bist_done rose with bist_fail %b on a faulty macro", what, seen_bist_fail));
    end
    fail_edge = cycle - 1 - bist_rise_cycle;
    $display("bist_stuck: %s, bist_fail rose at clk edge %0d after bist_en", what, fail_edge);
    if (fail_edge < FIRST_MISMATCH_EDGE - 4 || fail_edge > FIRST_MISMATCH_EDGE + 4)
      fail($sformatf("%s: bist_fail rose at clk edge %0d after bist_en, expected within 4 of %0d (first r1 read)",
                     what, fail_edge, FIRST_MISMATCH_EDGE));
  endtask

  task automatic wait_bist_done_failed(input string what);
    activity = what;
    while (seen_bist_done !== 1'b1) begin
      @(posedge clk);
      if (seen_bist_fail !== 1'b1)
        fail($sformatf("%s: bist_fail fell before bist_done", what));
    end
  endtask

  task automatic hold_bist_outputs(input int edges, input logic done, input string what);
    activity = what;
    repeat (edges) begin
      @(posedge clk);
      if (seen_bist_done !== done || seen_bist_fail !== 1'b1)
        fail($sformatf("%s: bist_done and bist_fail are %b%b while bist_en stays high, expected %b1",
                       what, seen_bist_done, seen_bist_fail, done));
    end
  endtask

  // bist_en falls, the synchronizer takes two edges, the sequencer spends one idle cycle
  // before and one after bist_mode_q falls, and both outputs then fall together
  task automatic leave_failed_bist(input logic done, input string what);
    longint fall_cycle;
    int fall_edge;
    activity = what;
    wait_inside_clk_cycle();
    bist_en = 1'b0;
    fall_cycle = cycle;
    refuse_until = $realtime + CLEAR_CYCLES * clk_period_ns;
    fall_edge = -1;
    for (int edge_count = 1; edge_count <= 16 && fall_edge < 0; edge_count++) begin
      @(posedge clk);
      if (seen_bist_fail === 1'b0 && seen_bist_done === 1'b0)
        fall_edge = cycle - 1 - fall_cycle;
      else if (seen_bist_done !== done || seen_bist_fail !== 1'b1)
        fail($sformatf("%s: bist_done and bist_fail are %b%b at clk edge %0d after bist_en fell",
                       what, seen_bist_done, seen_bist_fail, edge_count));
    end
    if (fall_edge < 0)
      fail($sformatf("%s: bist_done and bist_fail stay %b%b 16 clk edges after bist_en fell", what, seen_bist_done, seen_bist_fail));
    $display("bist_stuck: %s, bist_done and bist_fail fell at clk edge %0d after bist_en fell", what, fall_edge);
    if (fall_edge < 3)
      fail($sformatf("%s: bist_done and bist_fail fell at clk edge %0d after bist_en fell, before its synchronizer could pass it",
                     what, fall_edge));
  endtask

  task automatic test_bist_stuck();
    localparam int HOLD_EDGES = 2_000;
    longint fail_edge;
    watchdog_cycles = 200_000;
    if (!$test$plusargs("sram_stuck="))
      fail("the bist_stuck run needs +sram_stuck naming one SRAM macro");
    power_on_reset();

    // Full March test: bist_done at its usual edge with bist_fail high, both held
    enter_bist_while_idle("BIST on a faulty macro");
    wait_bist_fail("BIST on a faulty macro", fail_edge);
    wait_bist_done_failed("BIST on a faulty macro");
    check_bist_length("BIST on a faulty macro");
    hold_bist_outputs(HOLD_EDGES, 1'b1, "result of the failed BIST");
    leave_failed_bist(1'b1, "leaving the failed BIST");
    wait_core_ready("after the failed BIST");

    // Stopped by bist_en after the mismatch: bist_fail alone, then the same exit
    enter_bist_while_idle("BIST on a faulty macro, stopped after the mismatch");
    wait_bist_fail("BIST on a faulty macro, stopped after the mismatch", fail_edge);
    hold_bist_outputs(HOLD_EDGES, 1'b0, "bist_fail before bist_done");
    leave_failed_bist(1'b0, "stopping BIST after the mismatch");
    wait_core_ready("after the stopped BIST");

    // Stopped by rst_n with bist_en still high: both outputs fall while rst_n is low
    enter_bist_while_idle("BIST on a faulty macro, ended by rst_n");
    wait_bist_fail("BIST on a faulty macro, ended by rst_n", fail_edge);
    activity = "rst_n during the failing BIST";
    wait_inside_clk_cycle();
    flush_expected();
    frames_since_reset = 0;
    rst_n = 1'b0;
    #(clk_period_ns / 4.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done and bist_fail are %b%b just after rst_n fell", bist_done, bist_fail));
    repeat (RESET_CYCLES) @(posedge clk);
    if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0)
      fail($sformatf("bist_done and bist_fail are %b%b while rst_n is low", seen_bist_done, seen_bist_fail));
    bist_en = 1'b0;
    refuse_until = $realtime + CLEAR_CYCLES * clk_period_ns;
    wait_inside_clk_cycle();
    rst_n = 1'b1;
    clear_gain_model();
    wait_core_ready("after rst_n ended the failing BIST");

    // A new request starts over and fails again at the same edges
    enter_bist_while_idle("BIST on a faulty macro after rst_n");
    wait_bist_fail("BIST on a faulty macro after rst_n", fail_edge);
    wait_bist_done_failed("BIST on a faulty macro after rst_n");
    check_bist_length("BIST on a faulty macro after rst_n");
    leave_failed_bist(1'b1, "leaving the BIST after rst_n");
    wait_core_ready("after the last failed BIST");
  endtask

  // ---------------------------------------------------------------------------------------------
  // edges

  // Runs the frames of a case in order, each checked against the model and followed by
  // the SATURATION register, which is then cleared
  task automatic run_case_frames(input string case_name, input int frames);
    int saturation;
    for (int f = 0; f < frames; f++) begin
      activity = $sformatf("%s frame %0d", case_name, f);
      expect_frame(f);
      send_frame(f);
      wait_frames_done(activity);
      model_saturation(case_name, $sformatf("%02d", f), saturation);
      check_saturation(saturation, activity);
      if (f == 0 && case_name == "edges") begin
        if (saturation == 0)
          fail("the model counts no saturation in the clipped-tip frame");
        $display("edges: %0d saturation events in the clipped-tip frame", saturation);
      end
      write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "clearing SATURATION");
      read_expect(ADDR_SATURATION, 32'h0, "SATURATION after a write");
    end
    read_expect(ADDR_FRAMES, frames, $sformatf("FRAMES after the %s frames", case_name));
  endtask

  // Timed CMD_LIMIT writes. Every one has its setup edge at the same phase of clk, chosen so
  // that the pclk edges of the access stay clear of clk edges, so each reaches CMD_LIMIT the
  // same number of clk edges after its setup edge.
  localparam real PHASE_TOLERANCE_NS = 0.15;
  real limit_phase = 0.0;
  int limit_reach = -1;

  // Rising clk edge n comes at (n - 0.5) periods
  function automatic longint clk_edge_before(input realtime moment);
    return longint'($floor(moment / clk_period_ns + 0.5));
  endfunction

  function automatic real clk_phase(input realtime moment);
    return moment - (real'(clk_edge_before(moment)) - 0.5) * clk_period_ns;
  endfunction

  function automatic real phase_distance(input real first, input real second);
    real distance;
    distance = (first > second) ? first - second : second - first;
    if (distance > clk_period_ns / 2.0)
      distance = clk_period_ns - distance;
    return distance;
  endfunction

  function automatic real quiet_phase();
    real best;
    real best_margin;
    best = 0.0;
    best_margin = -1.0;
    for (int i = 0; i < 1000; i++) begin
      real phase;
      real margin;
      phase = clk_period_ns * i / 1000.0;
      margin = clk_period_ns;
      for (int k = 0; k < 14; k++) begin
        real offset;
        offset = phase_distance(phase + k * PCLK_PERIOD_NS - clk_period_ns * $floor((phase + k * PCLK_PERIOD_NS) / clk_period_ns), 0.0);
        if (offset < margin)
          margin = offset;
      end
      if (margin > best_margin) begin
        best_margin = margin;
        best = phase;
      end
    end
    return best;
  endfunction

  // Returns at the pclk drive point whose next edge, the setup edge of an access started
  // there, has the chosen phase
  task automatic wait_limit_phase(output realtime setup_edge);
    forever begin
      @(pclk_drive);
      setup_edge = pclk_edge_time + PCLK_PERIOD_NS;
      if (phase_distance(clk_phase(setup_edge), limit_phase) < PHASE_TOLERANCE_NS)
        return;
    end
  endtask

  // While a frame limited in every beat waits at the port, each probe writes CMD_LIMIT and
  // lets exactly one beat through, at clk edge j after the setup edge's, then reads LIMITED.
  // The beat sets LIMITED only if it comes after the edge at which the write reached CMD_LIMIT,
  // since the clear wins at that edge, so the first j that leaves LIMITED set is one past it.
  task automatic find_limit_reach();
    localparam int PROBES = 41;
    logic [31:0] values [3] = '{32'h8000_5690, 32'h0000_0000, 32'h8000_0000};
    bit outcome [PROBES];
    longint setup_clk [PROBES];
    realtime setup_time [PROBES];
    realtime ready_time [PROBES];
    realtime setup_edge;
    realtime reach_time;
    logic [31:0] data;
    apb_result_t result;
    int beats_before;
    int first_set;
    string pattern;
    activity = "timing CMD_LIMIT writes against single accepted beats";
    limit_phase = quiet_phase();
    for (int j = 0; j < PROBES; j++) begin
      beats_before = out_beat;
      wait_limit_phase(setup_edge);
      setup_time[j] = setup_edge;
      setup_clk[j] = clk_edge_before(setup_edge);
      ready_pulse_edge = setup_clk[j] + j;
      apb_write(ADDR_CMD_LIMIT, values[j % 3], result);
      if (result != APB_OKAY)
        fail($sformatf("timed CMD_LIMIT write %0d gave %s", j, result_name(result)));
      ready_time[j] = apb_end_time - 1.25 * PCLK_PERIOD_NS;
      while (cycle <= ready_pulse_edge)
        @(posedge clk);
      if (out_beat != beats_before + 1)
        fail($sformatf("timed CMD_LIMIT write %0d: %0d beats accepted around it instead of one", j, out_beat - beats_before));
      read_ok(ADDR_STATUS, data, $sformatf("LIMITED after timed CMD_LIMIT write %0d", j));
      outcome[j] = data[4];
    end
    ready_pulse_edge = -1;

    first_set = -1;
    pattern = "";
    for (int j = 0; j < PROBES; j++) begin
      pattern = {pattern, outcome[j] ? "1" : "0"};
      if (outcome[j] && first_set < 0)
        first_set = j;
    end
    $display("limit: LIMITED after a beat at clk edge j = 0..%0d after the setup edge's: %s", PROBES - 1, pattern);
    if (first_set < 1)
      fail($sformatf("LIMITED after timed writes is %s, expected a run of 0 and then only 1", pattern));
    for (int j = first_set; j < PROBES; j++)
      if (!outcome[j])
        fail($sformatf("LIMITED after timed writes is %s, expected a run of 0 and then only 1", pattern));
    limit_reach = first_set - 1;
    reach_time = (real'(setup_clk[first_set] + limit_reach) - 0.5) * clk_period_ns;
    $display("limit: setup edges %0.2f ns after a clk edge reach CMD_LIMIT %0d clk edges later, %0.1f ns after the setup edge and %0.1f ns before pready",
             limit_phase, limit_reach, reach_time - setup_time[first_set], ready_time[first_set] - reach_time);
    if (reach_time - setup_time[first_set] < LIMIT_REACH_AFTER_SETUP * clk_period_ns - 0.01)
      fail($sformatf("a CMD_LIMIT write reached the register %0.1f ns after its setup edge, less than %0d clk cycles",
                     reach_time - setup_time[first_set], LIMIT_REACH_AFTER_SETUP));
    if (ready_time[first_set] - reach_time < LIMIT_REACH_BEFORE_READY * clk_period_ns - 0.01)
      fail($sformatf("a CMD_LIMIT write reached the register %0.1f ns before pready rose, less than %0d clk cycles",
                     ready_time[first_set] - reach_time, LIMIT_REACH_BEFORE_READY));
  endtask

  // Sends a frame into the idle engine so that its edge F comes limit_reach + margin edges
  // after the clk edge of a timed write's setup edge, so that the write reaches CMD_LIMIT at
  // edge F - margin, and makes that write
  task automatic send_frame_meeting_limit_write(input int slot, input logic [31:0] data, input int margin, input string what);
    realtime setup_edge;
    longint setup_clk;
    longint start;
    longint frame_edge;
    apb_result_t result;
    activity = what;
    setup_edge = pclk_edge_time;
    forever begin
      setup_edge += PCLK_PERIOD_NS;
      setup_clk = clk_edge_before(setup_edge);
      frame_edge = setup_clk + limit_reach + margin;
      start = frame_edge - FRAME_LATENCY;
      if (start > cycle + 16 && phase_distance(clk_phase(setup_edge), limit_phase) < PHASE_TOLERANCE_NS)
        break;
    end
    while (cycle < start)
      @(clk_drive);
    send_frame(slot);
    if (last_in_cycle != start + BEATS)
      fail($sformatf("%s: the last input beat went in at clk edge %0d instead of %0d", what, last_in_cycle, start + BEATS));
    do
      @(pclk_drive);
    while (pclk_edge_time + PCLK_PERIOD_NS < setup_edge - 0.01);
    if (phase_distance(pclk_edge_time + PCLK_PERIOD_NS, setup_edge) > 0.01)
      fail($sformatf("%s: no pclk edge at %0.3f ns", what, setup_edge));
    apb_write(ADDR_CMD_LIMIT, data, result);
    if (result != APB_OKAY)
      fail($sformatf("%s: the write gave %s", what, result_name(result)));
    wait (frame_open);
    if (frame_start_edge != frame_edge)
      fail($sformatf("%s: out_valid rose with beat 0 after clk edge %0d, expected %0d", what, frame_start_edge, frame_edge));
  endtask

  // Limited frames with unity gains: the smoke frame at LIMIT 0 and 0x5690, the clipped tip
  // at 0x7FFF, which it meets exactly, the frame just under 0x7F7E, and LIMITED through BIST
  task automatic run_limited_frames(input int frames_before);
    localparam int SMOKE = 5;
    localparam int TIP = 6;
    localparam int UNDER = 7;
    localparam int SMOKE_ZERO = 5;
    localparam int SMOKE_MIDDLE = 6;
    localparam int TIP_TOP = 7;
    localparam int TIP_ZERO = 8;
    localparam int UNDER_LIMITED = 9;
    int saturation;
    int tip_saturation;
    int under_saturation;
    logic [31:0] data;
    load_gain_file("limit", "gains.hex", 0);
    require_unity_gains("limit");
    load_gain_table(0, "limit gains");
    load_stimulus("limit", 0, SMOKE);
    load_stimulus("limit", 1, TIP);
    load_stimulus("limit", 2, UNDER);
    load_limited_expected("limit", 0, 32'h8000_0000, SMOKE_ZERO);
    load_limited_expected("limit", 0, 32'h8000_5690, SMOKE_MIDDLE);
    load_limited_expected("limit", 1, 32'h8000_7FFF, TIP_TOP);
    load_limited_expected("limit", 1, 32'h8000_0000, TIP_ZERO);
    load_limited_expected("limit", 2, 32'h8000_7F7E, UNDER_LIMITED);
    model_saturation("limit", "00", saturation);
    model_saturation("limit", "01", tip_saturation);
    model_saturation("limit", "02", under_saturation);

    // LIMIT 0: the smoke frame leaves as zeros. Its beat 0 waits with out_ready low, which
    // must not move edge F, and the timed writes pass its beats one at a time.
    activity = "smoke frame at LIMIT 0";
    write_limit(32'h8000_0000, "LIMIT 0");
    check_limited(1'b0, "after writing LIMIT 0");
    ready_stall = 1'b1;
    expect_frame(SMOKE_ZERO);
    send_frame(SMOKE);
    wait (frame_open);
    if (frame_start_edge != last_in_cycle + FRAME_LATENCY - BEATS)
      fail($sformatf("out_valid rose with beat 0 %0d clk edges after the last input beat with out_ready low, expected %0d",
                     frame_start_edge - last_in_cycle, FRAME_LATENCY - BEATS));
    find_limit_reach();
    ready_stall = 1'b0;
    wait_frames_done("smoke frame at LIMIT 0");
    check_limited(1'b1, "after the smoke frame at LIMIT 0");
    check_saturation(saturation, "after the smoke frame at LIMIT 0");
    write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "clearing SATURATION");

    // 0x7FFF leaves the clipped tip's +-32767 alone. The write of LIMIT 0 that reaches
    // CMD_LIMIT at edge F - 1 applies only from the next frame.
    write_limit(32'h8000_7FFF, "LIMIT 0x7FFF");
    check_limited(1'b0, "after writing LIMIT 0x7FFF");
    expect_either_frame(TIP_TOP, TIP_ZERO);
    send_frame_meeting_limit_write(TIP, 32'h8000_0000, LIMIT_FRAME_EDGE - 1, "clipped tip, LIMIT 0 written at edge F - 1");
    wait_frames_done("clipped tip at 0x7FFF");
    check_frame_latency(last_frame_latency(), "clipped tip at 0x7FFF");
    if (out_choice[out_choice.size() - 1] != 1)
      fail("the clipped tip took LIMIT 0, written at edge F - 1, instead of 0x7FFF");
    check_limited(1'b0, "after the clipped tip at 0x7FFF");
    check_saturation(tip_saturation, "after the clipped tip at 0x7FFF");
    write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "clearing SATURATION");

    // 0x5690, written to reach CMD_LIMIT at edge F - 2, applies to the smoke frame
    expect_either_frame(SMOKE_ZERO, SMOKE_MIDDLE);
    send_frame_meeting_limit_write(SMOKE, 32'h8000_5690, LIMIT_FRAME_EDGE, "smoke frame, LIMIT 0x5690 written at edge F - 2");
    wait_frames_done("smoke frame at 0x5690");
    check_frame_latency(last_frame_latency(), "smoke frame at 0x5690");
    if (out_choice[out_choice.size() - 1] != 2)
      fail("the smoke frame kept LIMIT 0 although 0x5690 reached CMD_LIMIT at edge F - 2");
    check_limited(1'b1, "after the smoke frame at 0x5690");
    check_saturation(saturation, "after the smoke frame at 0x5690");
    write_expect(ADDR_SATURATION, 32'h0, APB_OKAY, "clearing SATURATION");
    check_limited(1'b1, "LIMITED after a SATURATION write");

    // Every lane carries values of both signs just under 0x7F7E at each of its set bits, so a
    // compare that ignored the lower bits at one of them would limit some of them. Two rows
    // and their negatives lie over the limit.
    write_limit(32'h8000_7F7E, "LIMIT 0x7F7E");
    check_limited(1'b0, "after writing LIMIT 0x7F7E");
    expect_frame(UNDER_LIMITED);
    send_frame(UNDER);
    wait_frames_done("frame under 0x7F7E");
    check_frame_latency(last_frame_latency(), "frame under 0x7F7E");
    check_limited(1'b1, "after the frame under 0x7F7E");
    check_saturation(under_saturation, "after the frame under 0x7F7E");
    read_expect(ADDR_FRAMES, frames_before + 4, "FRAMES after the limited frames");

    // BIST and its clear zero CMD_LIMIT and leave LIMITED
    enter_bist_while_idle("BIST with LIMITED set");
    wait_bist_done("BIST with LIMITED set");
    leave_bist("leaving BIST with LIMITED set");
    wait_core_ready("after BIST with LIMITED set");
    read_expect(ADDR_CMD_LIMIT, 32'h0, "CMD_LIMIT after BIST");
    check_limited(1'b1, "LIMITED after BIST");
    write_limit(32'h0000_0000, "CMD_LIMIT after BIST");
    check_limited(1'b0, "LIMITED after a write of 0");
    clear_gain_model();
  endtask

  task automatic test_edges();
    int frames;
    watchdog_cycles = 1_600_000;
    frames = count_frames("edges");
    if (frames < 4)
      fail($sformatf("the edges case has %0d frames, expected at least four", frames));
    for (int f = 0; f < frames; f++) begin
      load_stimulus("edges", f, f);
      load_expected("edges", $sformatf("%02d", f), f);
    end
    load_gain_file("edges", "gains.hex", 0);
    power_on_reset();
    load_gain_table(0, "edges gains");
    run_case_frames("edges", frames);
    run_limited_frames(frames);

    // pairs case, from reset
    frames = count_frames("pairs");
    if (frames < 1)
      fail("the pairs case has no frames");
    for (int f = 0; f < frames; f++) begin
      load_stimulus("pairs", f, f);
      load_expected("pairs", $sformatf("%02d", f), f);
    end
    load_gain_file("pairs", "gains.hex", 0);
    wait_inside_clk_cycle();
    pulse_core_reset("reset before the pairs case");
    wait_core_ready("reset before the pairs case");
    check_registers_after_reset("after the reset before the pairs case");
    load_gain_table(0, "pairs gains");
    run_case_frames("pairs", frames);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B1 ^ 32'h5BD1_E995;
      if (random_state == 0)
        random_state = 32'h2545_F491;
      pclk_phase_ns = 1.0 + random_below(38_000) / 1000.0;
    end
    $display("test %s: clk %0.3f ns, pclk %0.1f ns starting at %0.3f ns, seed %0d",
             test_name, clk_period_ns, PCLK_PERIOD_NS, pclk_phase_ns, seed);
    clear_gain_model();
    fork
      run_clk();
      run_pclk();
    join_none

    case (test_name)
      "smoke":        test_smoke();
      "workload":     test_workload();
      "saturated":    test_saturated();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "apb":          test_apb();
      "reload":       test_reload();
      "resets":       test_resets();
      "cdc":          test_cdc();
      "bist":         begin
                        test_bist();
                        test_bist_drain();
                      end
      "bist_drain":   test_bist_drain();
      "bist_stuck":   test_bist_stuck();
      "edges":        test_edges();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
