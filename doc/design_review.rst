Design review
=============

The plan was reviewed against the statement of work by reviewers who had no part in it.
They worked concrete cases through the plan and reported only faults they could show.
A second review later added six cases, all of which held for the plan as it stood. The
command limit of release 1.2 was reviewed in the same way before its RTL was written, and
its cases are in the third table. Faults of the block found after these reviews are in
the fourth table. The specification now contains every fix below. Severity is serious
where the block would give wrong commands or hang, and minor where a budget or a corner
case was wrong.

Testbench runs are named by their ``+test`` name, model tests by their function in
``model/test_model.py``.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The gain index m = 64 ky + kx put mode (32, 0) at 0x10000, which wrapped to
       0x0000, so 1,024 modes could not be loaded and landed in register space.
     - serious
     - m = 32u + v, table at 0x8000 to 0xFFFF, m[10] selects the GN pair.
     - apb (records of modes 0, 1023, 1024, 2047 and a frame that depends on mode
       (63, 31))
   * - 2
     - The constant-geometry stages leave the spectrum bit-reversed. A tilt put its
       energy in physical column 32, which the plan zeroed as Nyquist, and the raster
       output came out scrambled.
     - serious
     - Address maps for the predictor's reads and writes and for the output port.
     - ``single_mode_frames``, ``forward_transform``, edges (frames 02 and 03, a tilt and
       a diagonal wave with unity gains)
   * - 3
     - An early SRAM clock sized for the fast corner (0.32 ns) is about 0.66 ns at slow
       and leaves about -0.25 ns of hold on all 1,408 data and mask pins.
     - serious
     - SRAM clock about 0.9 ns early at the slow corner.
     - the release run, release_1_1: the tree step set every SRAM clock 0.9 ns early at
       slow on its global route, the extraction gives 0.61 to 0.98 ns at slow and 0.16 to
       0.40 ns at fast, 204 of the 1,408 pins have a hold buffer, and sign-off's hold
       passes at both corners (+0.052 ns at fast)
   * - 4
     - A beat offered as ``A_BIST_EN`` fell was accepted and never written, and March
       C- left its patterns in GN and ST, so the first frame after BIST gave large
       commands with no gains loaded.
     - serious
     - Synchronized ``bist_en``, one register for ``A_BIST_EN`` with quiet cycles around
       it, traffic and APB held off, clear on exit.
     - bist
   * - 5
     - A gain write during the clear was answered OKAY and then zeroed. With ``rst_n``
       alone, a pending APB access waited for a domain in reset, and a lost acknowledge
       replayed the write after release.
     - serious
     - Ready flag from the ``clk`` domain, refusal while it is low, and the ``clk``
       side waits to see the request low after its reset.
     - resets, cdc
   * - 6
     - With rows 0 to 31 at +32767 and rows 32 to 63 at -32768, the first column
       butterfly rounds (32767 + 32768) / 2 up to 32768, which wrapped to -32768.
     - serious
     - Every stage output saturates and is counted in SATURATION.
     - ``saturation_edges``, edges (clipped tip, full scale)
   * - 7
     - The four samples of an output beat lie in two words of one bank, so a beat took
       two cycles.
     - minor
     - One word from each bank per cycle and an eight-beat reorder buffer.
     - smoke and workload (``out_valid`` held through a frame), workload latency
   * - 8
     - Conjugate writes in column 0 made mode (59, 0) overwrite mode (5, 0), so the
       result depended on walk order.
     - minor
     - No conjugate writes in column 0. The output gives the mean of each pair.
     - ``column_zero_pairs``, edges (pairs case)
   * - 9
     - A record written as four APB words could be read by the predictor half updated.
     - minor
     - Holding register and one 128-bit commit on word 3.
     - reload
   * - 10
     - The frame-buffer word address (r, c without c[0]) was 11 bits for 1,024 words.
     - minor
     - Word {r[5:0], c[4:1]}, since the bank bit fixes c[5].
     - ``schedule_two_lanes``, ``schedule_one_lane``
   * - 11
     - Via4 into an SRAM needs 46 cuts per rail and TopVia1 under a tap 22, not 45 and
       21, and the south-heavy load puts 8.7 mV on 250 um of TopMetal1.
     - minor
     - 46 Via4 cuts per macro and rail, 30 TopVia1 cuts per tap, at least 275 um of
       TopMetal1 per rail.
     - the floorplan check (at least 46 Via4 cuts per macro and rail, 30 TopVia1 cuts
       under each tap), sign-off's IR check and signoff/scripts/current_density.py on
       the release run, release_1_1 (0.29% VDD, 0.31% VSS, 37.2% of the DC limit). The
       275 um of TopMetal1 per rail is set by flow/scripts/pdn.tcl (29 straps of 24 um,
       696 um) and is not checked on its own.
   * - 12
     - The one-lane plan overlapped the first stage with the input, which a
       single-port IBUF cannot serve.
     - minor
     - No overlap. One lane is acceptable only with under 1,632 cycles of fill and
       drain in all.
     - synth_lanes1 and synth_lanes2 (runs/synthesis.rst), ``schedule_one_lane``,
       workload
   * - 13
     - Row R2 was 336 um high for a 336.46 um macro.
     - minor
     - R2 from 997 to 1,333.5 um. The floorplan script now derives every row from the
       macro's own height.
     - floorplan check (a macro outside the core or over another fails it). No test
       checks the height of R2 on its own.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ties rounded upward in the halved forward stages, unity gains and
       full-scale random phase put a fixed offset of about +1,000 LSB (the model shows
       +1,983) on command (0, 0) in every frame, and a model with the same rule agrees.
     - serious
     - Round half to even in every forward and inverse rounding.
     - ``rounding_bias`` (mean error per sample over 256 frames against floating
       point), smoke
   * - S2
     - Layer states without fraction bits stop short of the measurement. With
       K1 = 1/16 a state at 93 against 100 stays there, 7 to 8 LSB short in most modes.
     - serious
     - Dithered rounding of every gain and rotation product from a specified LFSR.
     - ``dither_convergence``, ``lfsr_maximal_length``, workload
   * - S3
     - After ``rst_n`` alone at beat 500, the source's remaining beats were counted
       from zero, and a check that only reported the error would have shifted every
       later frame by 524 beats.
     - serious
     - ``in_last`` always resets the beat counter. Early and missing ``in_last``
       discard the frame and are counted in FRAMING.
     - framing, resets
   * - S4
     - ``presetn`` alone could change the crossing address and data while the ``clk``
       side sampled them, and write a damaged record to another mode.
     - serious
     - Crossing registers without reset, loaded only while the handshake is idle. A
       request already seen completes. Minimum ``presetn`` of 2 ``pclk`` cycles.
     - cdc, resets
   * - S5
     - Gain writes accepted during the clear after BIST were later zeroed by it, and
       the host was told they had succeeded.
     - serious
     - The ready flag falls before BIST entry and stays low until the clear after BIST
       has finished.
     - bist (gain writes through the clear after BIST)
   * - S6
     - A write of only word 3 committed the three words left in the holding register
       from another mode, so mode 5 took over the gains of mode 2047.
     - serious
     - Mode number and valid bit per word in the holding register. An incomplete
       commit writes nothing and returns ``pslverr``.
     - apb (lone word 3, mixed modes, interleaved records)

.. list-table:: Review of the command limit (release 1.2)
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The frame rule was tied to the APB response, a ``pclk`` event that the ``clk`` side
       cannot see. A write carried out in ``clk`` five cycles before beat 0 is answered
       about seven cycles after it, so read literally the frame both must and must not
       use it. Beat 0 held by ``out_ready`` low while a write is answered, and a write
       whose answer ``presetn`` drops, had no outcome at all.
     - serious
     - The rule is stated in ``clk`` edges. The output port copies CMD_LIMIT into a frame
       register one edge before ``out_valid`` rises with beat 0 and keeps the copy for
       all 1,024 beats, however long they stall. At the ports, a write answered before
       that rise applies to the frame, one whose setup phase follows it applies from the
       next frame, and for one in between the outcome is free but one value covers the
       frame. Rows for beat 0, a stall on beat 0 and ``presetn`` are in the table of
       meeting requests.
     - Release 1.2 testbench: a write stepped one ``pclk`` cycle at a time from 400 ns
       before to 400 ns after beat 0, with ``out_ready`` high and then held low for 2,000
       cycles from beat 0, each frame compared with the model at one value, and
       ``presetn`` during a CMD_LIMIT write.
   * - C2
     - The release 1.1 testbench cannot pass unchanged, because it expects ``pslverr`` at
       0x0018. Its write of 0xA5A5_5A5A there also turns the limit on, so later frames
       change as well.
     - serious
     - The release 1.2 testbench moves those cases to 0x001C and expects OKAY at 0x0018.
       Its other runs stay as they are. Bit identity with ENABLE at 0 is shown by
       equivalence, not by the testbench alone.
     - The release 1.1 runs on release 1.1's RTL with the change, where all but ``apb``
       pass and ``apb`` stops at the read of 0x0018. The proofs of the change, which run
       at commit ``94cef8a`` on the same RTL: ``u_stream_out`` with ENABLE tied to 0
       matches release 1.1's at every output and register, and the whole block at RTL,
       with requests for 0x0018 cut on both sides, matches release 1.1 at every output
       and register while CMD_LIMIT and the frame register stay 0. Each proof fails on
       its own bad change in the negative runs. No proof is run on the RTL as it stands
       or on a netlist.
   * - C3
     - LIMITED had no rule for a beat limited and loaded before a write but accepted after
       it, or for a frame still leaving when the limit is turned off at beat 300, whose
       last 723 beats set LIMITED again right after the write cleared it.
     - minor
     - A beat sets LIMITED when it is accepted, with at least one sample changed. The
       proposed mask that would ignore beats of the frame still leaving is not added: the
       change asks that every changed sample sets LIMITED. The interface description
       instead tells the host to write the same value again once the leaving frame has
       ended (FRAMES has advanced) to start a clean count.
     - Release 1.2 testbench: a clipped frame with the limit turned off at beat 300 (LIMITED
       1 after it, 0 after the second write and the next frame), and a limited beat
       stalled across a write.
   * - C4
     - The edges of the range were open. A compare on the absolute value passes -32768
       unchanged at LIMIT 0x7FFF, since its 16-bit absolute value is negative, and
       full-scale commands reach -32768 through the saturating inverse.
     - minor
     - The output is min(max(x, -LIMIT), LIMIT) and a sample counts as changed when it
       differs from x, with examples at LIMIT 0, 100 and 0x7FFF. Only ENABLE 0 turns the
       limit off. The RTL compares the low 15 bits of a sample with LIMIT, or with ~LIMIT
       for a negative sample, which needs no absolute value.
     - Model check over all 65,536 samples at LIMIT 0, 100 and 0x7FFF, and a testbench
       frame whose commands include -32768 and 32767 at those limits.
   * - C5
     - After BIST, CMD_LIMIT reads 0 while LIMITED may still read 1, and the limit stays off
       while the host reloads the gains for about 2.3 ms.
     - minor
     - LIMITED is kept, as the change asks, and still reports frames sent before BIST. The
       interface description tells the host to write CMD_LIMIT before the first gain record
       after ``rst_n`` or BIST, so no frame with non-zero gains leaves unlimited.
     - Release 1.2 testbench: BIST with LIMITED set, then STATUS and CMD_LIMIT read after
       the exit.
   * - C6
     - The frozen synthesis gives the 16 CMD_LIMIT flops a clock gate of their own with 16
       loads, over the kit's fanout of 8, and the ECO adds neither gates nor clock
       buffers.
     - serious
     - Release 1.2 is built by the full flow, whose clock tree step drives the loads of
       every clock gate through a tree with a fanout of at most 8.
     - Sign-off's fanout and clock slew checks, which the full flow's sign-off of
       release 1.2 covers.
   * - C7
     - CMD_LIMIT sits beside the APB slave, so the nearest chain segment may be a ``pclk``
       one. A ``clk`` flop stitched in front of a lockup latch, with the deeper ``clk``
       tree, loses a bit in shift.
     - minor
     - The 34 new flops are all ``clk`` flops. The full flow's scan insertion stitches
       them with every other flop and puts a lockup latch wherever a chain passes from
       the ``clk`` tree to the ``pclk`` tree.
     - Shift-mode hold at both corners and the scan shift simulation through every chain,
       which the full flow's sign-off of release 1.2 covers.
   * - C8
     - A register stage for the compare would move ``out_valid`` by a cycle even with
       ENABLE at 0 and break the exact latency of 58,629 cycles.
     - minor
     - No register stage. The compare and select sit between the sources of the output
       register and ``out_data_q``.
     - ``workload`` (exactly 58,629 cycles with the limit off), ``edges`` (``out_valid``
       rises with beat 0 of a frame limited at LIMIT 0 exactly 57,605 cycles after its last
       input beat), and setup at the ``out_data_q`` D pins, which the full flow's sign-off
       of release 1.2 covers.

.. list-table:: Faults found later
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A BIST request while one frame is in the engine and another waits in IBUF, with
       STATUS read back to back. The ready flag fell for the one idle cycle between the
       two frames, and a read that met it got ``pslverr``, although the APB is served
       until the frames are output. With ``bist_en`` rising just before a frame's last
       beats were taken, the flag fell and rose again, and that frame took one cycle more
       than any other frame that finds the engine idle.
     - minor
     - Once high, the ready flag stays high through the idle cycle between frames and the
       first four quiet cycles after a BIST request. A frame taken as the input closed
       reaches the sequencer by then, and the sequencer starts it from the quiet state as
       from idle. The flag falls once, when no frame is left, and BIST is entered 12
       cycles later.
     - ``bist`` (its drain cases, which fail on the sequencer before the fix)
   * - L2
     - Antenna ratios of the final GDS with the SRAMs' own wire and gates counted, and a
       diode counted only from the metal that joins it. Two SRAM address nets of the
       release 1.2 layout reached 221 on Metal4 and 224 on Metal3 against 200, although
       the router's check_antennas and sign-off's antenna check passed them, since both
       read the macro abstract.
     - major
     - Every SRAM input gets an antenna diode just outside the macro edge beside it, and
       every gate that an SRAM output drives gets one beside it, before global routing.
       The routing step and each ECO round give a new diode to any such pin that a repair
       has moved to a new net.
     - ``make own-antenna`` on the final GDS
