Tests of the command limit
==========================

The model, vectors and testbench of release 1.2 are the patches ``model.patch`` (model,
model tests and the ``limit`` case in ``tests/cases``) and ``tb.patch`` (testbench and its
README), applied with ``patch -p1`` after ``rtl.patch``. The limit is covered inside the
twelve runs of release 1.1, and no run was dropped. The rules are those of the interface
description, section Command limit, and its table of meeting requests.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Rule
     - Where it is checked
   * - Clamp to -LIMIT..+LIMIT, a sample at the limit unchanged, LIMIT 0 gives zeros,
       0x7FFF changes only -32768
     - Model tests ``command_limit_samples`` (all 65,536 samples at 45 limits, the
       interface description's examples). Frames: ``saturated`` (smoke frame at
       0x8000_7FFF, 41 samples of -32768), ``edges`` (smoke frame at LIMIT 0 and at
       0x5690, clipped tip at 0x7FFF)
   * - The compare decides at every bit of LIMIT, in every lane: a sample that agrees
       with LIMIT above bit k, has 0 at bit k and is larger below is not limited
     - ``edges`` (frame 02 of the ``limit`` case at 0x7F7E, with such samples of both
       signs in every lane at bits 1 to 6 and 8 to 14, bit 7 from the smoke frame at
       0x5690, bit 0 from -32,767 in the clipped tip at 0x7FFF with LIMITED 0). Model test
       ``command_limit_near_misses``. Every limited vector is checked against
       min(max(x, -LIMIT), LIMIT) of the unlimited one when the bench loads it
   * - ENABLE 0 gives the release 1.1 beats whatever LIMIT holds
     - ``apb`` (``apbmodes`` frame with LIMIT 1), ``saturated`` (frames 0, 2 and 3),
       ``backpressure``. ``smoke``, ``workload``, ``framing``, ``reload``, ``resets``,
       ``cdc``, ``bist`` and ``bist_stuck`` run with ENABLE 0 against the unchanged release
       1.1 vectors. Model test ``command_limit_per_frame`` with random gains
   * - Register: bits 31 and 14:0 stored, the rest read zero, reset value 0
     - ``apb`` (walking one, the five register examples), ``smoke``, ``apb`` and ``edges``
       after reset
   * - 0x0018 answered OKAY, 0x0019 to 0x001C and up to 0x7FFF refused
     - ``apb``
   * - One value per frame, taken at edge F - 1 (a write reaching CMD_LIMIT at F - 2
       applies, at F - 1 it does not)
     - ``edges`` (timed writes at F - 1 and F - 2), every frame compared with one vector
       for all 1,024 beats
   * - Port rule: answered before F applies, setup after F does not, in between either
     - Assertion ``beat_inside_frame_limit`` in every run, ``saturated`` (writes during
       frames), ``backpressure`` (write while beat 0 is held)
   * - A held beat has left and does not change
     - Assertion ``held_beat_stays`` in every run, ``backpressure``
   * - LIMITED set by an accepted limited beat, sticky, cleared by any CMD_LIMIT write
     - STATUS check on every read in every run, ``saturated`` (set, kept through an
       unlimited frame, cleared by a write of the same value), ``edges``
   * - The clear wins over a limited beat accepted at the same edge
     - ``edges`` (41 timed writes, one beat each, the reach edge found and cross-checked
       with the frame rule)
   * - A write reaches CMD_LIMIT at least 3 ``clk`` cycles after its setup phase and 10
       before ``pready``
     - ``edges`` (75.7 ns and 124.3 ns on the patched RTL)
   * - ``rst_n`` zeroes CMD_LIMIT and LIMITED, writes during the clear refused
     - ``resets``, ``cdc`` (12 positions of ``rst_n`` over a CMD_LIMIT write)
   * - ``presetn`` leaves CMD_LIMIT, a cut write lands whole or not at all
     - ``resets``, ``cdc`` (12 positions of ``presetn`` over a CMD_LIMIT write)
   * - BIST and its clear: writes refused, CMD_LIMIT 0 afterwards, LIMITED kept
     - ``bist``, ``edges`` (BIST with LIMITED set)
   * - Latency and SATURATION unchanged with the limit on
     - ``edges`` (58,629 cycles and SATURATION for the limited frames), ``saturated``

Results
-------

``signoff run signoff/islay_wfc.toml --only lock,design,bench`` on copies of the release
1.1 tree with these patches:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - RTL
     - Bench
     - Runs
   * - release 1.1 with ``rtl.patch``
     - PASS, 16 of 16
     - all twelve pass, 23.6 s of simulation. With the frame under 0x7F7E, 20.8 s on a
       shared machine that gave 25.1 s just before it, and ``edges`` 4.4 s against 4.2 s
   * - release 1.1 without it
     - FAIL, 8 of 16
     - ``smoke``, ``saturated``, ``backpressure``, ``apb``, ``resets``, ``cdc``, ``bist``
       and ``edges`` fail at their first access to 0x0018, which release 1.1 refuses.
       ``workload``, ``framing``, ``reload`` and ``bist_stuck`` never touch the limit and
       pass.

The model tests pass (18 of 18), and ``model/gen_cases.py`` writes the committed vectors.
``signoff run signoff/islay_wfc_cmd_limit.toml --only lock,design,bench,coverage,mutants``
at ``ed0f223`` (the patches as at ``0ac5151``) passed: the bench 16 of 16 and coverage
passed, and the mutants drawn over all modules were caught at 90% (27 of 30, with 4 taken
as equivalent and 1 set aside), and 18 of the 20 in control logic. Mutant 6, the
limiter's compare with ``~(key[i]^bound[i])`` stuck at 1 in ``wfc_stream_out``, which
survived the earlier draw, is now caught by ``edges``. The five survivors, 9, 12, 26
(``u_fft.capture_index_q`` without reset), 102 and 104, are mutants of release 1.1's
logic and stand in the table of mutants that the ports cannot show in tb/README.rst.
Gate-level runs were not run on the patched design.

Not covered
-----------

The review of the change names a write stepped one ``pclk`` cycle at a time across beat 0,
in 40 frames. It is not run, because the twelve runs must stay under 40 s and each frame
costs about a third of a second. The timed writes at edges F - 1 and F - 2 check the same
rule at its edges. No frame is limited at LIMIT 100, which the model test covers.
