Islay-WFC interface description
===============================

The block has two valid/ready streams on the core clock, an APB3 slave on its own clock,
and the scan and memory BIST pins. Frames of phase come in on the input stream, predicted
mirror commands go out on the output stream, and the host loads the predictor's gains
and reads status through the APB. This document gives everything that is seen at the
ports and registers. The specification describes how the block works inside.

It describes release 1.2, which adds a command limit on the output stream (the register
CMD_LIMIT and bit 4 of STATUS) to release 1.1. Release 1.2 is built from its RTL by the
full flow, and with the limit off its output stream is bit for bit that of release 1.1.
Release 1.1 is the same block without the limit. Its ready flag can also fall and rise
again while a BIST request waits for frames, which release 1.2 mends (design review, Faults
found later).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 9.708 ns (103 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low, at least 4 ``clk`` cycles
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block accepts an input beat
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of an input frame
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - four phase samples
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the driver accepts an output beat
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of an output frame
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - four mirror commands
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 ns (25 MHz) to 1 us (1 MHz), running without a stop while
       ``presetn`` is high, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low, at least 2 ``pclk`` cycles
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, zero except in the last cycle of a successful read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in function and BIST
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also forces the clock gates on
   * - ``scan_in``
     - in
     - 8
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - scan chain outputs, zero before scan insertion
   * - ``bist_en``
     - in
     - 1
     - async
     - level that requests memory BIST
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - March test finished
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - a mismatch was seen, valid when ``bist_done`` is 1

Every stream output comes from a register, and no stream output depends on a stream
input in the same cycle.

Streams
-------

A beat moves on a rising ``clk`` edge at which valid and ready are both high. The block
never holds ``in_ready`` back waiting for ``in_valid``. The source may drop ``in_valid``
between beats and may withdraw a beat that has not been taken. Once ``out_valid`` is
high, it stays high, and ``out_data`` and ``out_last`` hold, until the beat is accepted.

A frame is 64 x 64 samples in raster order, sample n = 64r + c for row r and column c,
16-bit two's complement. Beat b (0 to 1023) carries samples 4b to 4b + 3, sample 4b + j
in bits 16j+15:16j. The output uses the same format, so beat b = 16r + q of a command
frame carries commands (r, 4q) to (r, 4q + 3).

.. list-table:: Example beat
   :header-rows: 1

   * - Bits
     - 63:48
     - 47:32
     - 31:16
     - 15:0
   * - beat 17
     - sample (1, 7)
     - sample (1, 6)
     - sample (1, 5)
     - sample (1, 4)

Input framing
~~~~~~~~~~~~~

The input port counts accepted beats from zero. ``in_last`` always returns the counter
to zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - ``in_last`` on beat 1,023
     - the frame is good and is processed
   * - ``in_last`` on an earlier beat
     - the frame is discarded and FRAMING[15:0] counts one
   * - beat 1,023 without ``in_last``
     - the frame is discarded and FRAMING[31:16] counts one. Every following beat up to
       and including the next ``in_last`` is discarded too, without a further count.

The counter is zero after ``rst_n`` and after memory BIST. A source that resumes in the
middle of a frame after either of them therefore produces one early ``in_last``, and
the frame after it is stored correctly.

Input flow
~~~~~~~~~~

``in_ready`` is low during ``rst_n``, during the memory clear, while IBUF holds a good
frame that the first forward stage has not yet read, and after a BIST request. It falls at
the fourth rising ``clk`` edge after ``bist_en`` rises, or the fifth when ``bist_en``
changes close to an edge, and stays low until the clear after BIST has finished or until
``bist_en`` falls before entry. IBUF is free again when the first forward stage has read
it, about 2,050 cycles (about 1,030 with two lanes) after the engine starts on that frame.
A frame offered while the engine is busy is therefore accepted as long as IBUF is free,
and then waits there until the engine finishes the current frame. A frame offered while
IBUF is still full waits at the port with ``in_ready`` low and is accepted once the engine
has read IBUF. Apart from these cases, ``in_ready`` stays high, also in the middle of a
frame.

Output flow
~~~~~~~~~~~

The output port sends the 1,024 beats of each processed frame in order, with
``out_last`` on beat 1,023. With ``out_ready`` held high, ``out_valid`` stays high for
1,024 consecutive cycles. ``out_ready`` may stay low for any length of time. The output
pass then stops, and with it the engine, because the next frame's first stage writes the
buffer that the output port reads. Nothing is lost: the next frame waits in IBUF, and
the port after it waits with ``in_ready`` low. ``out_valid`` is low during ``rst_n`` and
the clear.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

From the acceptance of a frame's last input beat to the acceptance of its last output
beat, with ``out_ready`` held high and the engine idle when the frame arrives, the block
takes exactly 58,629 cycles as built (``LANES`` = 1), within the limit of 60,000. The
engine's schedule has no step that depends on the data, the gains, APB traffic or a BIST
request, so every such frame takes the same number of cycles, also one whose last beat is
taken just after ``bist_en`` rises. Two lanes would take about 34,060 (estimate). With
frames offered back to back, a new frame can start every 68,000 cycles or less.

APB
---

The slave follows APB3 with wait states. Every access is carried to the register file
in the ``clk`` domain by a four-phase handshake, and ``pready`` stays low until the
answer returns. A register access takes about seven ``pclk`` cycles from the setup
phase to the end of the access, depending on the phase between the clocks, and a gain
access up to 8 ``clk`` cycles more (estimates from the handshake's synchronizer
stages). ``prdata`` is zero except in the last cycle of a successful read. All
registers are 32 bits wide and ``paddr[1:0]`` must be zero.

Every access acts in the ``clk`` domain (a register is read or written, a gain word is
held or committed) at one ``clk`` edge at least three ``clk`` cycles after its setup phase
and at least ten ``clk`` cycles before ``pready`` rises, because of the synchronizers of
the handshake (``pclk`` at 1 to 25 MHz).

.. list-table:: Register map
   :header-rows: 1
   :widths: 17 13 8 15 47

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x1571_0001
     - block identifier
   * - 0x0004
     - STATUS
     - RO
     - 0x0000_0001 after the clear
     - see below
   * - 0x0008
     - FRAMES
     - RO
     - 0
     - frames whose last output beat was accepted
   * - 0x000C
     - SATURATION
     - RW
     - 0
     - FFT saturation events (forward and inverse) since reset or the last write,
       saturating at 0xFFFF_FFFF. Any write clears it, whatever the data.
   * - 0x0010
     - FRAMING
     - RW
     - 0
     - [15:0] early ``in_last`` count, [31:16] missing ``in_last`` count, each
       saturating at 0xFFFF. Any write clears both.
   * - 0x0014
     - LATENCY
     - RO
     - 0
     - cycles from the last input beat to the last output beat of the most recent frame
   * - 0x0018
     - CMD_LIMIT
     - RW
     - 0 after every clear
     - command limit on ``out_data``: bit 31 ENABLE, bits 14:0 LIMIT (release 1.2, see
       Command limit)
   * - 0x8000 + 16m + 4w
     - GAIN
     - RW
     - 0 after every clear
     - mode m (0 to 2047), word w: 0 K1, 1 K2, 2 R1, 3 R2

LATENCY counts between internal pulses that lag the port handshakes by a few cycles,
so it may differ from the cycle count at the ports by up to 8 cycles. FRAMES and FRAMING
count at most 8 ``clk`` cycles after the port handshake that they count (the accepted
last output beat, or the input beat that ends a bad frame). FRAMES and LATENCY wrap at
2^32.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - core_ready
     - the ``clk`` domain is out of reset, the clear has finished and the block has not
       stopped for BIST
   * - 1
     - engine_busy
     - a frame is in the engine or the output port
   * - 2
     - frame_ready
     - IBUF holds a good frame that the first forward stage has not yet read
   * - 3
     - bist_mode
     - the macros are in BIST mode
   * - 4
     - limited
     - a beat whose samples the command limit changed has been accepted at the output
       port since ``rst_n`` or the last write to CMD_LIMIT (release 1.2)
   * - 31:5
     -
     - zero

Every access is refused while the ready flag is low, so a successful read always shows
bit 0 set and bit 3 clear.

Gain words
~~~~~~~~~~

Each 32-bit gain word holds one complex Q1.14 value, real part in bits 15:0 and
imaginary part in bits 31:16 (16384 is 1.0). A mode's record is committed in one piece:

* Words 0, 1 and 2 of mode m go into a holding register that remembers the mode and a
  valid bit per word. They are answered OKAY. Writing a word again replaces it, and the
  three words may come in any order.
* A word 0 to 2 for a different mode clears the valid bits and starts a new record.
* A write of word 3 of mode m commits all 128 bits if words 0, 1 and 2 are valid for
  mode m, and is answered OKAY. Otherwise nothing is written and the answer is
  ``pslverr``. Either way the valid bits are cleared, so every record needs all four
  words again.
* A read returns the word of the committed record, never the holding register.

For example, after a full load of the table, a write of only 0x8000 + 16 x 5 + 12
(R2 of mode 5) fails and leaves mode 5 unchanged. Words 0, 1 and 2 of mode 200 followed
by word 1 of mode 201 leave only that one word held, so a word-3 write of either mode
then fails. Words of two modes written in turn (mode 100 word 0, mode 1500 word 0,
mode 100 word 1, ...) make both word-3 writes fail.
A refused access of any kind (unaligned, not ready) leaves the holding register as it
was.

Error responses
~~~~~~~~~~~~~~~

``pslverr`` is 1, read data is zero and a write has no effect for:

* an address with ``paddr[1:0]`` not zero,
* an address from 0x001C to 0x7FFF (0x0018 to 0x7FFF in release 1.1),
* a write to ID, STATUS, FRAMES or LATENCY,
* a word-3 gain write that does not complete a record, as above,
* any access while the ready flag is low, that is during ``rst_n`` and the clear after
  it, from the time the block has output the frames it took before a BIST request until
  the clear after BIST has finished, and in the first four ``pclk`` cycles after
  ``presetn`` rises.

An access refused because the ready flag is low ends at once, with ``pready`` and
``pslverr`` high in the first cycle of the access phase.

Command limit
-------------

The mirror driver behind the block needs its commands kept inside a stroke range that
software sets, so that a diverging prediction cannot drive the mirror to its stops. With
ENABLE set, each 16-bit two's complement sample x of ``out_data`` leaves the block as
min(max(x, -LIMIT), LIMIT), that is

* LIMIT if x > LIMIT,
* -LIMIT if x < -LIMIT,
* x otherwise.

A sample is changed when the value that leaves differs from x. LIMIT 0 therefore gives
all-zero commands. -LIMIT is always representable, so a sample at the limit is never
wrapped. LIMIT 0x7FFF still changes one value, -32768, which leaves as -32767 (0x8001), and
that beat counts as limited. Only ENABLE at 0 turns the limit off. With ENABLE at 0 every
sample leaves unchanged, whatever LIMIT holds, and every beat is bit for bit the beat of
release 1.1. The limit acts on the four samples of each beat independently and on nothing
else. ``out_valid``, ``out_last``, the beat order, the latency and every other register are
the same with the limit on or off.

.. list-table:: CMD_LIMIT (0x0018, RW)
   :header-rows: 1
   :widths: 12 14 18 56

   * - Bits
     - Name
     - After reset and every clear
     - Meaning
   * - 31
     - ENABLE
     - 0
     - 1 limits every sample of the output stream to -LIMIT to +LIMIT
   * - 30:15
     -
     - 0
     - reserved, read as zero, writes ignored
   * - 14:0
     - LIMIT
     - 0
     - magnitude limit, 0 to 32,767

A write is always answered OKAY (unless the ready flag is low or the address is
unaligned, as for every register) and stores bits 31 and 14:0 of the write data. A read
returns the register as last written, also while a frame that uses an older value is still
leaving. ``rst_n`` and the clear after memory BIST set it to 0, and ``presetn`` leaves it
alone.

.. list-table:: Register examples
   :header-rows: 1

   * - Write data
     - Read back
     - Effect on the next frame
   * - 0x8000_03E8
     - 0x8000_03E8
     - samples limited to -1,000 to +1,000
   * - 0xFFFF_FFFF
     - 0x8000_7FFF
     - only -32768 changes, to -32767
   * - 0x8000_0000
     - 0x8000_0000
     - all-zero commands
   * - 0x7FFF_8000
     - 0x0000_0000
     - no limit
   * - 0x0001_0064
     - 0x0000_0064
     - no limit, LIMIT holds 100

.. list-table:: Sample examples with ENABLE = 1 and LIMIT = 1,000 (0x8000_03E8)
   :header-rows: 1

   * - Sample in
     - Sample out
     - Changed
   * - 5,000 (0x1388)
     - 1,000 (0x03E8)
     - yes
   * - 1,001 (0x03E9)
     - 1,000 (0x03E8)
     - yes
   * - 1,000 (0x03E8)
     - 1,000 (0x03E8)
     - no
   * - -1,000 (0xFC18)
     - -1,000 (0xFC18)
     - no
   * - -1,001 (0xFC17)
     - -1,000 (0xFC18)
     - yes
   * - -32,768 (0x8000)
     - -1,000 (0xFC18)
     - yes

.. list-table:: Sample examples at the edges, ENABLE = 1
   :header-rows: 1

   * - LIMIT
     - Sample in
     - Sample out
     - Changed
   * - 0
     - 0
     - 0
     - no
   * - 0
     - -1 (0xFFFF)
     - 0
     - yes
   * - 0
     - -32,768 (0x8000)
     - 0
     - yes
   * - 100
     - 100 and -100
     - unchanged
     - no
   * - 100
     - -101 (0xFF9B)
     - -100 (0xFF9C)
     - yes
   * - 0x7FFF
     - 32,767 (0x7FFF)
     - 32,767 (0x7FFF)
     - no
   * - 0x7FFF
     - -32,767 (0x8001)
     - -32,767 (0x8001)
     - no
   * - 0x7FFF
     - -32,768 (0x8000)
     - -32,767 (0x8001)
     - yes

For example, a beat that release 1.1 would send as 0x8000_03E9_FC18_1388 (samples 5,000,
-1,000, 1,001 and -32,768 in bits 15:0 to 63:48) leaves as 0xFC18_03E8_FC18_03E8, and it
is a limited beat.

Which frame uses which value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output frame is limited with one value of CMD_LIMIT, ENABLE and LIMIT together, for
all 1,024 beats. Call F the rising ``clk`` edge after which ``out_valid`` is high with a
frame's first beat (beat 0). That beat has then left the block, because ``out_data`` holds
it from edge F until the driver accepts it. The output port copies CMD_LIMIT into a frame
register of its own at edge F - 1, one ``clk`` cycle before F, and limits the whole frame
with the copy. A write that reaches CMD_LIMIT at edge F - 2 or earlier therefore applies to
the frame, and one that reaches it at edge F - 1 or later applies from the next frame.
``out_ready`` does not move edge F, because ``out_valid`` is always low when the output
port starts a frame.

A write reaches CMD_LIMIT inside the window that APB gives for every access (``pclk`` at
1 to 25 MHz). At the ports this gives the rule:

* A write whose ``pready`` rises before edge F applies to the frame, and to every later
  frame until the next write.
* A write whose setup phase is sampled at or after edge F does not apply to the frame. It
  applies from the next one.
* A write whose access is in progress at edge F applies either to this frame or from the
  next one, depending on the ``clk`` edge at which it reached the register. The frame still
  uses one value for all of its beats.

The rule holds with any ``out_ready`` pattern. In particular, while the driver holds
``out_ready`` low on beat 0, the beat has already left and been limited, so a write
answered then applies from the next frame.

As an example, suppose a frame's beat 0 appears at edge F = 1,000 and CMD_LIMIT holds 0.
A write of 0x8000_03E8 that reaches the register at edge 998 limits this frame to
+-1,000, from beat 0 to beat 1,023. The same write reaching it at edge 999 leaves this
frame unlimited and limits the next. A second write of 0 during the frame, at edge 1,500,
is read back at once but does not lift the limit until the next frame.

LIMITED
~~~~~~~

A beat is limited when the limit changed at least one of its four samples, that is with
ENABLE 1 in the frame's value and a sample above LIMIT or below -LIMIT. A sample equal to
LIMIT or -LIMIT is not changed.

* STATUS bit 4 (LIMITED) is set at the rising ``clk`` edge at which a limited beat is
  accepted (``out_valid`` and ``out_ready`` both high).
* Any write to CMD_LIMIT clears it at the edge at which it reaches CMD_LIMIT, whatever the
  data. If a limited beat is accepted at that same edge, the clear wins and the beat does
  not set LIMITED.
* ``rst_n`` clears it. The clear after memory BIST and ``presetn`` leave it as it was.
* Otherwise it stays set. A frame keeps its value after a write, so its later beats can
  set LIMITED again right after the write has cleared it.

A read of STATUS shows LIMITED as it is at the ``clk`` edge at which the read reaches the
register file. Once the driver has accepted a frame's last beat, LIMITED therefore shows
whether any beat of that frame or an earlier one since the last write was limited.

Using the limit
~~~~~~~~~~~~~~~

``rst_n`` and memory BIST end with the clear, which sets CMD_LIMIT to 0 and all gains to
zero. The commands are zero until gains are loaded, so the host writes CMD_LIMIT before
the first gain record, and every frame with non-zero gains is then limited. LIMITED is not
cleared by BIST, so after BIST it still tells whether a frame sent before BIST was limited.

A frame that is leaving when CMD_LIMIT is written keeps its value, and its remaining beats
set LIMITED again. To learn whether a new value clips, the host writes it, waits until
FRAMES has advanced (the frame that was leaving has ended), writes the same value again to
clear LIMITED, and reads LIMITED after the frames that follow. The next frame's first beat
comes at least about 57,000 cycles (0.55 ms) after the last beat of the frame before with
one lane, and about 33,000 cycles (0.32 ms) with two, which leaves ample time for the
second write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Gain commit against the predictor reading the same mode
     - The predictor uses either the whole old or the whole new record, never a mix.
       The new record is used from the first predictor slot whose read follows the
       write. When the word-3 write has been answered before a frame's predictor pass
       starts, that pass uses the new record. Within a running pass the order is free.
   * - Gain read during a predictor pass
     - Served within 8 ``clk`` cycles, with no effect on the pass.
   * - Counter event in the cycle of a clearing write to SATURATION or FRAMING
     - The clear wins and that cycle's events are not counted.
   * - CMD_LIMIT write meeting a frame start (its access in progress at edge F, when
       ``out_valid`` rises with beat 0)
     - The frame uses the new value if the write reached CMD_LIMIT at edge F - 2 or
       earlier, else the old one, and uses it for all 1,024 beats. A write answered before
       edge F always applies to the frame. The next frame uses the new value in either
       case.
   * - CMD_LIMIT write during a frame (setup phase at or after edge F)
     - Answered OKAY and read back at once. The frame keeps its value up to and including
       the beat with ``out_last``, and the new value applies from the next frame. LIMITED
       is cleared by the write and set again by any limited beat of the running frame
       accepted after it.
   * - CMD_LIMIT write answered while no frame is leaving the output port
     - Applies to the next frame.
   * - Limited beat accepted in the cycle of a write to CMD_LIMIT
     - The clear wins and LIMITED stays 0 after that edge.
   * - CMD_LIMIT access during ``rst_n``, the clear after it, BIST or the clear after BIST
     - Refused at once with ``pslverr``, as every access. CMD_LIMIT is 0 after the clear,
       so the limit is off until it is written again. LIMITED is 0 after ``rst_n`` and
       unchanged by BIST and its clear.
   * - CMD_LIMIT write in progress when ``rst_n`` falls or the ready flag falls for BIST
     - Ended as any access in that case. Whether or not it landed, CMD_LIMIT is 0 after
       the clear that follows. If ``bist_en`` falls before entry, no clear runs, and the
       host reads CMD_LIMIT back.
   * - CMD_LIMIT write in progress when ``presetn`` falls
     - As any access: it lands whole or not at all, and the host reads CMD_LIMIT back.
   * - APB access during ``rst_n`` or the clear after it
     - Refused at once with ``pslverr``. After the clear all gains are zero and
       FRAMES, SATURATION, FRAMING and LATENCY read zero.
   * - APB access in progress when ``rst_n`` falls
     - Ended by the ``pclk`` side with ``pslverr`` within about three ``pclk`` cycles,
       or completed normally if its answer had already crossed. Its effect is lost in
       the reset in either case, and it is never executed after the reset.
   * - APB access during ``presetn``
     - The slave holds ``pready`` low. An access that is still in its access phase when
       the reset is released ends with ``pslverr``.
   * - APB access in progress when ``presetn`` falls
     - If the ``clk`` side has already seen it, it completes there (a gain record is
       committed whole or not at all) and its answer is dropped. Otherwise it is not
       executed. The host cannot tell which, so it rereads what it wrote.
   * - APB access in the first cycles after ``presetn`` rises
     - Refused with ``pslverr`` if its setup phase is sampled by one of the first four
       rising ``pclk`` edges after the release (two for the reset synchronizer, two
       for the ready flag's), provided the ready flag was high all along. One set up on
       the first or second edge ends with ``pslverr`` at the fourth edge, and one set up
       on the third or fourth edge is refused at once. An access whose setup phase meets
       the fifth edge or a later one is served normally.
   * - APB access in the first cycle after the ready flag rises
     - Served normally.
   * - APB access during BIST and the clear after it
     - Refused at once with ``pslverr``. After the clear all gains are zero.
   * - APB access in progress when the ready flag falls for BIST
     - Ended with ``pslverr``, or completed normally if its answer had already crossed.
       After ``pslverr`` the ``clk`` side may still have carried it out (a word
       stored in the holding register, a counter cleared, a record committed). After
       any ``pslverr`` on a gain word the host rewrites the whole record.
   * - Input frame offered while the engine is busy
     - Accepted into IBUF once the current frame's first stage has read IBUF, then
       processed when the engine is free. No beat is accepted while ``in_ready`` is low.
   * - Long output backpressure
     - The engine stalls and nothing is lost, as in Output flow.
   * - BIST requested during traffic
     - ``in_ready`` falls four or five ``clk`` edges after ``bist_en`` rises, as in Input
       flow. The frame in the engine and a good frame already complete in IBUF, also one
       whose last beat was taken before ``in_ready`` fell, are processed and output first,
       and the APB is served meanwhile. Then the ready flag falls, once, and the APB is
       refused. 12 ``clk`` cycles later a partial input frame is dropped and BIST is
       entered. After BIST the remaining beats of that partial frame end in an early
       ``in_last``.
   * - ``bist_en`` falls before ``bist_done``
     - The test stops, ``bist_done`` and ``bist_fail`` stay or return to 0, and the
       clear runs as on a normal exit. If it falls before entry (before the 12 quiet
       cycles after the ready flag fell have passed), BIST is not entered and no clear
       runs.
   * - ``rst_n`` alone in the middle of a frame
     - The frame is lost, ``in_ready`` and ``out_valid`` fall at once, and output beats
       not yet accepted are never sent. Beats of the interrupted input frame offered
       after the clear end in an early ``in_last``.
   * - ``rst_n`` during BIST
     - BIST stops, ``bist_done`` and ``bist_fail`` fall, and the clear runs.
   * - ``presetn`` alone during traffic or BIST
     - No effect on the streams or on BIST.

Memory BIST
-----------

Hold ``bist_en`` high to run the March test. The block first finishes the frames it has
accepted and serves the APB until they have been output. The ready flag then falls, once,
12 ``clk`` cycles later BIST is entered, and the block tests all eleven macros and raises
``bist_done``. When the block is idle (no frame in the engine or in IBUF), ``bist_done``
rises at exactly the 20,508th rising ``clk`` edge after ``bist_en`` rises (199 us). This
covers the synchronizer, the quiet period and entry, the 20,480 March operations and the
drain of the last compares. A ``bist_en`` edge close to a ``clk`` edge can take one cycle
more to pass the synchronizer. Every run starts from the first March element, also after
an earlier run was stopped by ``bist_en`` falling, so it takes the same time and, on
working macros, ends with ``bist_fail`` low.

``bist_fail`` is valid when ``bist_done`` is 1 and stays until ``bist_en`` falls. After
``bist_en`` falls, ``bist_done`` and ``bist_fail`` return to 0, the state and gain memories
are cleared, and the block is ready again (STATUS readable, ``in_ready`` high) about 1,030
cycles later. The gains must then be loaded again. If ``bist_en`` falls before entry,
BIST is not entered and no clear runs, so gains, states and CMD_LIMIT keep their values.

Figures printed by the testbench
--------------------------------

The testbench ``tb/islay_wfc_tb.sv`` is run with ``+test=NAME``. Runs that measure
something print these lines, and every run ends with ``BENCH PASS`` or ``BENCH FAIL``
and its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Line
     - Run
     - Meaning
   * - ``FIGURE latency_cycles N``
     - workload
     - longest latency in ``clk`` cycles from a frame's last input beat to its last
       output beat, with ``out_ready`` held high and frames every 68,000 cycles. The
       limit is 60,000.
   * - ``FIGURE frame_interval_cycles N``
     - saturated
     - steady-state interval in ``clk`` cycles between the first input beats of frames
       offered back to back. The limit is 68,000.
   * - ``FIGURE busy_start_ns N``
     - workload
     - start of the power window, the last input beat of the third frame
   * - ``FIGURE busy_end_ns N``
     - workload
     - end of the power window, the last output beat of the same frame
