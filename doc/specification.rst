Islay-WFC block specification
=============================

Islay-WFC is the predictive Fourier wavefront controller of the adaptive-optics control
chip. It takes one 64x64 frame of reconstructed phase from the reconstructor, transforms
it with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams the predicted mirror
commands to the driver. The block is one flat level, ``islay_wfc``, on IHP SG13G2 at
103 MHz, with about 32,000 standard cells (estimate) and eleven
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. What is seen at the ports and registers is
specified in the interface description. This document covers what happens inside, and
how the block is clocked, placed and powered.

The parameter ``LANES`` sets the number of butterfly lanes, 1 or 2. We build 1, the
count whose synthesis comes nearest the estimated 32,000 cells.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Module
     - Job
   * - ``u_stream_in``
     - ``wfc_stream_in``
     - input register, beat counter, framing check on ``in_last``, IBUF writes
   * - ``u_fft``
     - ``wfc_fft_engine``
     - stage sequencer, address generation, twiddle ROM, ``LANES`` butterfly lanes
       (``g_lane[i].u_lane``, module ``wfc_butterfly``)
   * - ``u_pred``
     - ``wfc_predictor``
     - Kalman update with one time-shared complex multiplier, state write-back,
       conjugate and Nyquist writes, gain-table port, memory clear
   * - ``u_fbuf``
     - ``wfc_fbuf_ports``
     - combines the request bundles of the clients of IBUF, FA0, FA1, FB0 and FB1
   * - ``u_stream_out``
     - ``wfc_stream_out``
     - frame-buffer reads, eight-beat reorder buffer, output register, ``out_last``, and
       from release 1.2 the command limit and LIMITED
   * - ``u_ctrl``
     - ``wfc_frame_ctrl``
     - frame sequencer, clear and BIST sequencing, status and counters
   * - ``u_apb``
     - ``wfc_apb_slave``
     - APB3 slave in the ``pclk`` domain
   * - ``u_cdc``
     - ``wfc_apb_cdc``
     - four-phase request and acknowledge between ``pclk`` and ``clk``, ready flag
   * - ``u_regs``
     - ``wfc_regs``
     - register file and gain holding register, in the ``clk`` domain, and from release
       1.2 CMD_LIMIT
   * - ``u_mbist``
     - ``wfc_mbist``
     - March C- sequencer for all eleven macros
   * - ``u_ibuf`` ... ``u_gn3``
     - ``wfc_sram_1024x64``
     - SRAM wrapper with the macro ``u_macro`` and the read register ``dout_q``
   * - ``u_rst_core``, ``u_rst_apb``
     - ``wfc_reset_sync``
     - reset synchronizers of ``rst_n`` and ``presetn``

Data flow and schedule
----------------------

A frame passes through the block in five steps.

#. The input port writes the 1,024 beats into IBUF, beat b at word b.
#. The forward 2-D FFT runs 12 radix-2 stages, six along the rows and then six along
   the columns. Stage 0 reads IBUF and writes FA. After that the stages alternate
   between the two frame buffers FA and FB, so stage 11 writes FB.
#. The predictor walks the 2,048 half-plane modes in a fixed 4-cycle slot per mode. It
   reads the spectrum from FB, the layer states from ST0 and ST1 and the gain record
   from one GN pair, writes the new states back and writes the prediction, its
   conjugate or a Nyquist zero into FA.
#. The inverse 2-D FFT runs 12 more stages on the same lanes, from FA to FB and back,
   so stage 11 writes FA.
#. The output port reads FA, takes the real part and streams 1,024 beats.

.. list-table:: Source and target of each pass
   :header-rows: 1

   * - Pass
     - Reads
     - Writes
   * - forward stage 0
     - IBUF
     - FA
   * - forward stage k, k odd
     - FA
     - FB
   * - forward stage k, k even, k > 0
     - FB
     - FA
   * - predictor
     - FB, ST0, ST1, GN pair
     - FA, ST0, ST1
   * - inverse stage k, k even
     - FA
     - FB
   * - inverse stage k, k odd
     - FB
     - FA
   * - output
     - FA
     -

With two lanes a stage handles 2,048 butterflies, two per cycle, so it takes 1,024
cycles. With one lane it takes 2,048. Between passes the engine waits until the last
write of a pass has reached the macro, so no pass reads a word that is still on its way.
Stage 0 cannot overlap the input, because IBUF has a single port. IBUF is released to
the next frame as soon as stage 0 has read its last word, so the next frame can arrive
while the current one is processed.

The cycle budget follows from these numbers. The drain figures are estimates from the
stage lengths of the RTL as written (three cycles of read latency and feed, five in the
lane, one in the write register per stage, and a few cycles per hand-over in the frame
sequencer).

.. list-table:: Latency from the last input beat to the last output beat
   :header-rows: 1

   * -
     - LANES = 2
     - LANES = 1
   * - 24 FFT stages
     - 24 x 1,024 = 24,576
     - 24 x 2,048 = 49,152
   * - predictor, 2,048 x 4
     - 8,192
     - 8,192
   * - output pass
     - 1,024
     - 1,024
   * - nominal sum
     - 33,792
     - 58,368
   * - fill and drain (estimate)
     - about 260
     - about 270
   * - latency (estimate)
     - about 34,060
     - about 58,640
   * - margin to the 60,000-cycle limit
     - about 25,900 (43%)
     - about 1,360 (2.3%)

The schedule model in ``model/schedule.py`` gives 34,061 and 58,627 cycles with its own
pipeline assumptions. One lane is therefore acceptable only while the fill and drain of
all passes together stay under 1,632 cycles. The measured figure comes from the
workload run of the testbench.

Frames arrive at up to 1.5 kHz, one per 68,000 cycles. Because the next frame is
received while the current one is processed, the interval between frames that the
block can sustain is the length of one pass of the engine, about 34,050 cycles with two
lanes and 58,630 with one (estimates). With two lanes the engine is idle for about half
of each frame period at the full rate. The saturated run of the testbench measures the
interval with frames offered back to back.

The latency limit holds for frames offered at the specified rate or slower, because such
a frame always finds the engine idle. A frame offered sooner is accepted into IBUF and
waits there for the engine, so its latency is the remainder of the current frame plus
its own pass, up to about 114,000 cycles with one lane (about 66,000 with two) when frames
come back to back. The source is never stalled longer than one pass of the engine.

Number formats and arithmetic
-----------------------------

Samples, spectrum values, layer states and commands are 16-bit two's complement. A
complex value is stored as 32 bits, real part in bits 15:0 and imaginary part in bits
31:16. Gains and rotations are complex Q1.14 (16384 is 1.0). The model and the RTL agree
bit for bit on everything in this section.

Integer functions
~~~~~~~~~~~~~~~~~

All functions work on unbounded integers, and ``>>`` is an arithmetic shift (floor).

``sat16(x) = min(max(x, -32768), 32767)``
    A saturation event is a ``sat16`` whose input was outside that range.

``rne(x, s)`` for s >= 1
    Division by 2^s, rounded to nearest with ties to even. With ``q = x >> s``,
    ``r = x - (q << s)`` and ``h = 1 << (s - 1)``, the result is ``q + 1`` if ``r > h``
    or if ``r == h`` and q is odd, and q otherwise. For example ``rne(5, 1) = 2``,
    ``rne(7, 1) = 4`` and ``rne(-3, 1) = -2``.

``dith(x, d)`` with a 14-bit dither d in 0 to 16383
    ``(x + d) >> 14``. With d uniform over its range, the mean of the result is exactly
    x / 2^14, which plain rounding cannot give for small updates.

We round ties to even in the butterflies because ties are common there. In the last
forward stage every twiddle is 1, so half of all sums are odd, and rounding those ties
upward would put a fixed offset on every mode that the unscaled inverse adds up into
command (0, 0). The model's ``rounding_bias`` test shows +1,983 LSB there with ties
rounded up and a grand mean of +0.005 LSB with ties to even.

Twiddle ROM
~~~~~~~~~~~

For k = 0 to 31, ``wr[k] = round(16384 * cos(2 pi k / 64))`` and
``wi[k] = round(-16384 * sin(2 pi k / 64))``, rounded as Python's ``round`` does (no
ties occur apart from the exact values 0 and +-16384). The forward transform uses
W = (wr, wi), the inverse uses its conjugate. For example W[16] = (0, -16384) and
W[18] = (-3196, -16069).

Butterfly
~~~~~~~~~

Every stage is a constant-geometry radix-2 decimation-in-frequency pass over 64-point
lines. For a line x[0..63] and stage index s (0 to 5 within the line), butterfly i
(0 to 31) takes a = x[i] and b = x[i + 32], uses twiddle index ``k = (i >> s) << s``,
forms d = a - b with 17 bits per component, and writes y[2i] and y[2i + 1].

Forward stage, scaled by 1/2::

    y[2i].re   = sat16(rne(a.re + b.re, 1))
    y[2i].im   = sat16(rne(a.im + b.im, 1))
    y[2i+1].re = sat16(rne(d.re * wr - d.im * wi, 15))
    y[2i+1].im = sat16(rne(d.re * wi + d.im * wr, 15))

Inverse stage, unscaled, with d multiplied by conj(W)::

    y[2i].re   = sat16(a.re + b.re)
    y[2i].im   = sat16(a.im + b.im)
    y[2i+1].re = sat16(rne(d.re * wr + d.im * wi, 14))
    y[2i+1].im = sat16(rne(d.im * wr - d.re * wi, 14))

Every output component saturates, the forward ones too, because
rne(32767 + 32768, 1) = 32768 does not fit. Each saturating component of a forward or an
inverse butterfly counts as one event in the SATURATION register.

After six stages along a line, frequency k sits at position bitrev6(k). Stages 0 to 5
run along the rows (line = row r, index = column c) and stages 6 to 11 along the
columns (line = column c, index = row r, twiddle with s = stage - 6). Forward stage 0
takes the IBUF samples as real parts with zero imaginary parts. The forward result
therefore holds mode (u, v) at physical position (r, c) = (bitrev6(u), bitrev6(v)), and
the inverse, which uses the same pattern, leaves sample (r, c) at (bitrev6(r),
bitrev6(c)).

Predictor
~~~~~~~~~

Mode m = 32u + v, with row frequency u = 0 to 63 and column frequency v = 0 to 31, is
processed in increasing m. For each mode, y is the FB value at (bitrev6(u),
bitrev6(v)), s1 and s2 are the states of mode m in ST0 and ST1, and K1, K2, R1, R2 are
its gain record. The update is::

    e.re  = sat16(y.re - s1.re - s2.re)
    e.im  = sat16(y.im - s1.im - s2.im)
    a1.re = sat16(s1.re + dith(K1.re * e.re - K1.im * e.im, d0.re))
    a1.im = sat16(s1.im + dith(K1.re * e.im + K1.im * e.re, d0.im))
    a2    = the same with K2, s2 and d1
    s1'.re = sat16(dith(R1.re * a1.re - R1.im * a1.im, d2.re))
    s1'.im = sat16(dith(R1.re * a1.im + R1.im * a1.re, d2.im))
    s2'   = the same with R2, a2 and d3
    p.re  = sat16(s1'.re + s2'.re)
    p.im  = sat16(s1'.im + s2'.im)

The new states s1' and s2' go back to ST0 and ST1. The prediction p is written into FA
at natural position (u, v). For v from 1 to 31, conj(p) = (p.re, sat16(-p.im)) is also
written at ((64 - u) mod 64, 64 - v). For v = 0 the second write puts zero at (u, 32),
the Nyquist column. That is 2,048 + 1,984 + 64 = 4,096 writes, one per position.
Column 0 gets no conjugate writes, because the partner of (u, 0) is (64 - u, 0), a
half-plane mode of its own. The real part of the inverse then gives, for each pair of
column-0 modes, the mean of their two predictions. Predictor saturations are not
counted.

Without the dither a state would stop short of the measurement whenever the update
K * e is below half an LSB. With K1 = 1/16, a state that has reached 93 against a
measurement of 100 would stay at 93 for good. The model's ``dither_convergence`` test
shows the dithered states settling within 1 LSB of a floating-point filter, against a
lag of about 7 LSB with rounding to nearest.

Dither generator
~~~~~~~~~~~~~~~~

The dither comes from a 32-bit Galois LFSR with state L, loaded with 0xACE1_2345 by
``rst_n`` and by nothing else. One step is
``L = (L >> 1) ^ (0xA300_0000 if L & 1 else 0)`` (taps 32, 30, 26 and 25, maximal
length). The LFSR steps exactly four times per mode in the predictor pass, 8,192 times
per frame, and never at any other time, so memory BIST and the clear leave it alone.
For mode m, the states after steps 1, 2, 3 and 4 of that mode give d0, d1, d2 and d3,
each as ``d.re = L[13:0]`` and ``d.im = L[27:14]``. Mode 0 of the first frame after
reset therefore gets L = 0xF570_91A2, so d0 = (4514, 5570), and d1 comes from
L = 0x7AB8_48D1.

Output
~~~~~~

Output beat b = 16r + q carries samples (r, 4q + j), j = 0 to 3, in bits 16j+15:16j.
Sample (r, c) is the real part of the final FA value at (bitrev6(r), bitrev6(c)), with
no further rounding.

With K1 = R1 = 1.0, K2 = R2 = 0 and zero states, one frame gives e = a1 = s1' = p = y, so
the output equals the input up to the rounding of the forward stages, the averaging of
each column-0 pair and the zeroed Nyquist column. The model's ``round_trip_unity`` test
gives 44 LSB rms on half-scale frames.

Memories and address maps
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Macros
     - Contents
     - Map
   * - IBUF
     - one input frame
     - word b = beat b
   * - FA0, FA1
     - frame buffer A, banks 0 and 1
     - value (r, c) in bank c[5] ^ r[5], word {r[5:0], c[4:1]}, half c[0]
   * - FB0, FB1
     - frame buffer B, banks 0 and 1
     - as FA
   * - ST0, ST1
     - layer 1 and layer 2 states
     - mode m in word m[10:1], half m[0]
   * - GN0, GN1
     - modes 0 to 1023: GN0 {K2, K1}, GN1 {R2, R1}
     - word m[9:0]
   * - GN2, GN3
     - modes 1024 to 2047, as GN0 and GN1
     - word m[9:0]

Half 0 is bits 31:0 of a word and half 1 bits 63:32. In GN0 and GN2, K1 is in bits
31:0 and K2 in bits 63:32, and likewise R1 and R2 in GN1 and GN3. A bit-mask bit of 1
writes that bit. A read presented at the wrapper in cycle t returns its data in the
wrapper's ``dout`` in cycle t + 2 and holds it until the next read lands. No macro is
read and written in the same cycle, and none of IBUF, FA or FB carries data from one
frame to the next, because every pass writes every position before the next pass reads
it.

Frame-buffer stages
~~~~~~~~~~~~~~~~~~~

The bank rule puts the two values of every butterfly in different banks. In a row
stage, (r, i) and (r, i + 32) differ in c[5]. In a column stage, (i, c) and (i + 32, c)
differ in r[5]. A stage therefore reads one word from each bank of its source buffer
per slot. With two lanes a slot is one cycle and the two lanes take the two halves of
the word pair. With one lane a slot is two cycles and the lane takes half 0 and then
half 1.

The four results of a slot always fall into two words of one bank, so each slot writes
two words into the same bank. The slot order makes the written bank alternate from one
slot to the next, and a one-word skid register holds the second word of a slot for one
cycle while the next slot writes the other bank. Each bank is then written once per
cycle on average and never twice in one cycle. For slot t = 0 to 1023 of a stage:

* Row stages take row r = t[9:4] and column pair p = {t[0] ^ r[5], t[3:1]}. Lane 0
  takes columns 2p and 2p + 32, lane 1 takes 2p + 1 and 2p + 33. The written bank is
  t[0].
* Column stages take columns c0 = 2 t[9:5] (lane 0) and c0 + 1 (lane 1), and row index
  i = {t[0] ^ c0[5], t[4:1]}, with partner row i + 32. The written bank is t[0].

The XOR with r[5] (c0[5] in column stages) keeps the alternation across the middle of
the stage. Without it, slots 511 and 512 would write the same bank and the skid would
need a second word, which the write-port check of the schedule model shows.

Stage 0 reads IBUF instead, where word {r, q} holds columns 4q to 4q + 3 of row r. It
uses the same pair order and reads one IBUF word per slot, in the order in which the
butterflies first need them. For rows 0 to 31 that is q = 0, 8, 4, 12, 1, 9, 5, 13, 2,
10, 6, 14, 3, 11, 7, 15. Stage 0 starts feeding its lanes two slots late, after the
first four words of a row have arrived.

Worked example
~~~~~~~~~~~~~~

Forward stage 1 reads FA and writes FB. Slot t = 291 has r = 18 and p = {1, 001} = 9, so
lane 0 takes columns 18 and 50, and lane 1 takes columns 19 and 51. Because
k = (i >> 1) << 1, both lanes use W[18] = (-3196, -16069).

.. list-table:: Forward stage 1, slot 291 (row stage)
   :header-rows: 1

   * - Access
     - Macro
     - Word
     - Contents
   * - read
     - FA0
     - {18, 9} = 297
     - (18, 18) in half 0, (18, 19) in half 1
   * - read
     - FA1
     - {18, 9} = 297
     - (18, 50) in half 0, (18, 51) in half 1
   * - write
     - FB1
     - {18, 2} = 290
     - y[36] from lane 0 in half 0, y[37] from lane 0 in half 1
   * - write (skid)
     - FB1
     - {18, 3} = 291
     - y[38] from lane 1 in half 0, y[39] from lane 1 in half 1

The next slot, t = 292, takes columns 4, 5, 36 and 37 of row 18 and writes columns 8 to
11 into FB0, words 292 and 293, so FB0 and FB1 each take one word per cycle.

Forward stage 7 is a column stage and also reads FA and writes FB. Slot t = 291 has
c0 = 18 and i = {1, 0001} = 17, so both lanes work on rows 17 and 49, lane 0 in column
18 and lane 1 in column 19. With stage 7 using s = 1, k = 16 and W[16] = (0, -16384).

.. list-table:: Forward stage 7, slot 291 (column stage)
   :header-rows: 1

   * - Access
     - Macro
     - Word
     - Contents
   * - read
     - FA0
     - {17, 9} = 281
     - (17, 18) in half 0, (17, 19) in half 1
   * - read
     - FA1
     - {49, 9} = 793
     - (49, 18) in half 0, (49, 19) in half 1
   * - write
     - FB1
     - {34, 9} = 553
     - row 34 of columns 18 and 19 (y[34] of both lanes)
   * - write (skid)
     - FB1
     - {35, 9} = 569
     - row 35 of columns 18 and 19 (y[35] of both lanes)

Slot 292 then has i = 2 and writes rows 4 and 5 of the same columns into FB0, words 73
and 89.

Output reads
~~~~~~~~~~~~

Output beat q of row r needs columns bitrev6(4q + j) of physical row R = bitrev6(r),
which are B, B + 32, B + 16 and B + 48 with B = bitrev4(q). The first two lie in word
{R, B[3:1]} of both banks and the last two in word {R, 1, B[3:1]} of both banks. The
other halves of those four words hold beat q + 8 (q < 8). The output port therefore
reads, for q = 0 to 7 and each row, one word from each bank in each of two cycles, and
keeps the halves for beat q + 8 in an eight-beat reorder buffer. A beat can then leave
every cycle.

Predictor slot
~~~~~~~~~~~~~~

The predictor's counter advances once per cycle from 0, and slot m is counts 4m to
4m + 3. The phases below are the cycles in which requests are at the macro pins, by
count modulo 4.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Phase
     - Requests
     - For mode
   * - 1
     - read FB (bank u[0] ^ v[0], word {bitrev6(u), bitrev6(v)[4:1]}, half 0), ST0 and
       ST1 (word m[10:1]), GN0 and GN1 or GN2 and GN3 (word m[9:0])
     - m
   * - 0
     - masked write of s1' to ST0, word m[10:1], half m[0]
     - m - 4
   * - 2
     - masked write of s2' to ST1, and of p to FA (bank u[5], word m[10:1], half v[0])
     - m - 4
   * - 3
     - masked write to FA of conj(p) at ((64 - u) mod 64, 64 - v) or of zero at (u, 32).
       Both positions have bank ~r[5], c[4:0] = (-v) mod 32 and half v[0].
     - m - 4

The single complex multiplier forms K1 e and K2 e of the newest mode in phases 1 and 2,
and R1 a1 and R2 a2 of the mode before in phases 3 and 0. Modes 2k and 2k + 1 share a
state word, but each mode writes only its own half, so the order of one mode's write
against its neighbour's read does not matter. A pass takes 2,048 slots plus four slots
of drain, 8,208 cycles. The GN pair is read only in phase 1, which leaves three cycles
of every slot for the gain-table port.

Gain table
~~~~~~~~~~

A mode's gain record is 128 bits: {R2, R1, K2, K1}, K1 in bits 31:0. The APB reaches
it as four 32-bit words at 0x8000 + 16m + 4w (w = 0 for K1, 1 for K2, 2 for R1, 3 for
R2), so the table fills 0x8000 to 0xFFFF exactly. Bit m[10] selects the GN pair and
m[9:0] the word.

Words 0 to 2 go into a holding register in ``u_regs`` that keeps the mode number and a
valid bit per word. A word for another mode clears the valid bits and starts again. A
write of word 3 of mode m commits all 128 bits to the GN pair in one write, both macros
in the same cycle, if words 0 to 2 are valid for mode m. Otherwise nothing is written
and the access fails. Either way the valid bits are cleared. The holding register is
cleared only by ``rst_n`` and by word-3 writes, so it survives ``presetn``, memory BIST
and the clear.

The register file passes the commit to the predictor's table port, which takes the
first cycle in which the walk does not read that GN pair. The port is served within 8
cycles while a pass runs and at once while the predictor is idle. It is not served
during the clear. A committed record therefore takes effect whole, from the first
predictor slot whose read follows the write. Gain reads go through the same port and
return the committed record, never the holding register.

Memory clear
~~~~~~~~~~~~

After every ``rst_n`` and again on leaving memory BIST, ``u_pred`` writes zero to all
1,024 words of ST0, ST1 and GN0 to GN3, all six macros in parallel, in 1,024 cycles. The
predictor then starts from zero state and zero gains, and the commands stay zero until
gains are loaded. IBUF, FA and FB are not cleared.

Command limit
-------------

Release 1.2 adds a limit on the commands that leave the output port, set by the register
CMD_LIMIT, with a sticky flag in STATUS. The interface description gives its rules at the
ports. Release 1.1 is the block without it and without the mend of the ready flag
(design review, Faults found later). The limit stays close to the port and leaves the
function of every other register as it was.

Limiter
~~~~~~~

The limiter sits in ``u_stream_out`` right in front of the output register
``out_data_q``, after the select between the FIFO beat and the skid register. It acts on
exactly the bits that leave the port, beats that waited in the skid register included.
A sample x is over the limit when x > LIMIT or x < -LIMIT. For x >= 0 that is
x[14:0] > LIMIT. For x < 0, ~x[14:0] is -x - 1, so the sample is over the limit when
~x[14:0] >= LIMIT, that is when x[14:0] <= ~LIMIT. Neither compare needs an absolute
value, which for -32768 would not fit in 16 bits. An over-limit sample is replaced by
LIMIT or by -LIMIT, which is formed once for all four samples. For x = -32768 and
LIMIT = 0x7FFF, x[14:0] is 0 and ~LIMIT is 0, so the sample leaves as -32767. With ENABLE
at 0 the select always takes x, so ``out_data_q`` loads exactly what it loads in release
1.1.

The compares and the negation are written as plain operators, and synthesis chooses their
structure. Both compares are formed before the sign of the sample selects one, because the
sign arrives late with the FIFO's read select. The limiter lies on the path from the FIFO
entries to ``out_data_q``, which the flow times and repairs with the rest of the block. It
adds no register stage, so ``out_valid``, ``out_last``, LATENCY and the 58,629 cycles of
latency do not change, and ``out_data`` still leaves ``out_data_q`` with its 3.9 ns
output budget.

A flag beside ``out_data_q``, loaded with it, records whether the beat in the register was
limited. LIMITED is set when the port accepts a beat with the flag set, and cleared by a
write to CMD_LIMIT, which wins in the same cycle. Both LIMITED and the flag live in
``u_stream_out``, next to the handshake that sets them. The write strobe comes from the
register file's decode, and LIMITED goes back to it for the STATUS read.

Frame register
~~~~~~~~~~~~~~

CMD_LIMIT sits in ``u_regs`` and can be written at any time. The limiter uses a frame
register in ``u_stream_out`` instead, so that a frame never sees two values. The frame
register is a plain register with an enable (``capture``) on ``u_stream_out``'s gated
clock. It loads from CMD_LIMIT in every cycle of the output pass until the port takes
beat 0 of the frame into ``out_data_q``. It is last loaded one cycle before ``out_valid``
rises (edge F - 1 in the interface description) and then holds until the pass ends. We
load it one edge before beat 0 rather than with beat 0, so that the limiter reads it from
a register and not across the block from ``u_regs``. The path from ``u_regs`` in C1 to
the frame register at the east end of C2 and the south band is a full cycle from register
to register.

CMD_LIMIT has an asynchronous reset and is also zeroed when the frame sequencer starts
the clear, so it is 0 after ``rst_n`` and after memory BIST. The ready flag is low
throughout the clear, so no write can meet the zeroing. The frame register also has an
asynchronous reset, although it is always loaded before beat 0 of a frame.

Registers of the change
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 10 22 32

   * - Register
     - Bits
     - Clock
     - Change
   * - ``u_regs.limit_enable_q``, ``u_regs.limit_q``
     - 1 + 15
     - ``clk``
     - new, CMD_LIMIT
   * - ``u_stream_out.frame_limit_enable_q``, ``u_stream_out.frame_limit_q``
     - 1 + 15
     - ``u_stream_out.u_cg``
     - new, frame register, loaded on ``capture``
   * - ``u_stream_out.out_limited_q``
     - 1
     - ``u_stream_out.u_cg``
     - new, the beat in ``out_data_q`` was limited, loaded with ``out_data_q``
   * - ``u_stream_out.limited_q``
     - 1
     - ``clk``
     - new, LIMITED
   * - ``u_stream_out.out_data_q``
     - 64
     - ``u_stream_out.u_cg``
     - changed, limiter in front
   * - ``u_regs.rsp_rdata_q``, ``u_regs.rsp_error_q``
     - 16 + 1
     - ``clk``
     - changed, CMD_LIMIT and STATUS bit 4 in the read data, 0x0018 no longer refused

That is 34 new flops, all in the ``clk`` domain.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

With CMD_LIMIT at 0 every output beat is the beat of release 1.1, for every input and gain
set. The release 1.1 testbench reads and writes 0x0018 in its ``apb`` run as an unmapped
address and expects ``pslverr``, and its write of 0xA5A5_5A5A there would also turn the
limit on for the frame that follows. The testbench therefore uses 0x001C for those cases
and expects OKAY at 0x0018. A testbench shows the identity only for the inputs it runs, so
it was also proved by equivalence at RTL on release 1.1's RTL with the change (the proofs
of the change, which run at commit ``94cef8a``): ``u_stream_out`` with ENABLE held at 0
against release 1.1's, and the whole block with requests for 0x0018 left out on both sides
against release 1.1's. Neither proof has been run on the RTL as it stands, whose limiter
is written differently and whose ready flag differs from release 1.1's while a BIST
request waits for frames.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active
low, asserted asynchronously and released through a ``wfc_reset_sync`` in their own
domain two clock edges after the pin rises. In ``test_mode`` the synchronizer is
bypassed and the pin drives the reset directly.

The ``clk`` domain sends a ready flag (``core_ready``) to the ``pclk`` domain through
``u_sync_ready``. It is high only when the ``clk`` domain is out of reset, the clear has
finished and the block has not stopped for memory BIST. After a clear it rises only while
BIST is not requested, and once high it falls only for a reset or before BIST entry (see
Memory BIST). While the synchronized flag is low the APB slave refuses every access at
once.

``rst_n`` alone
    The whole ``clk`` domain is reset. The ready flag falls at once, ``in_ready`` and
    ``out_valid`` fall at once, and any frame in the block is lost. The LFSR is reseeded
    and FRAMES, SATURATION, FRAMING, LATENCY, CMD_LIMIT and LIMITED return to zero. After the release the
    clear runs, and then ``in_ready`` and the ready flag rise. An APB access in progress
    is ended by the ``pclk`` side with ``pslverr`` as soon as it sees the flag low,
    without waiting for the ``clk`` side. The ``clk`` side of the handshake ignores the
    request line until it has seen it low after its own reset, so a request that was
    pending before the reset is never executed afterwards.

``presetn`` alone
    The APB slave and the ``pclk`` half of the handshake go idle, and ``req_q`` falls.
    The crossing registers (``req_addr_q``, ``req_wdata_q``, ``req_write_q``) have no
    reset and are loaded only while the handshake is idle, so they stay stable while
    the ``clk`` side may still be sampling them. A request that the ``clk`` side has
    already seen is completed there (a write lands whole) and its answer is dropped.
    The ack synchronizer resets to 1, so after the release no new request starts until
    a low acknowledge has passed it. The ``clk`` domain and the frame traffic carry on.

Both together
    The effect of ``rst_n``, with the APB slave also reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles (39 ns)
     - Assertion is asynchronous, so the flip-flops clear at once. A reset during BIST
       drops ``A_BIST_EN`` at once, and the datasheet asks for a cycle without any
       access on each side of such a change. Four cycles keep every SRAM enable and
       ``A_BIST_EN`` low for at least three clock edges before the first access after
       reset. A word that was being accessed when the reset hit may be corrupted, which
       is harmless because ST and GN are cleared and IBUF, FA and FB hold nothing
       across frames. Four cycles are also enough for the APB handshake, because the
       clear that follows keeps the ready flag low for about 1,030 cycles, long enough
       for the ``pclk`` side to see it and end an access in progress.
   * - ``presetn``
     - 2 ``pclk`` cycles (80 ns)
     - After ``req_q`` falls, the ``clk`` side needs up to 4 ``clk`` cycles (39 ns)
       to see it low through ``u_sync_req`` and drop its acknowledge. If a new request
       rose before that, the ``clk`` side could take it for the one that the reset
       withdrew and answer it with the old data. The 80 ns of reset plus the two-edge
       release keep ``req_q`` low for well over 39 ns.

``pclk`` must not run faster than 25 MHz, because the ``presetn`` minimum rests on two
``pclk`` cycles covering four ``clk`` cycles. ``pclk`` must not run slower than 1 MHz, or
stop while ``presetn`` is high, because the ``pclk`` side must see the ready flag low
during the shortest clear (about 1,030 ``clk`` cycles) to end an access that ``rst_n`` or
BIST interrupted.

Memory BIST
-----------

``bist_en`` is an asynchronous level from the chip's test controller, synchronized by
``u_ctrl.u_sync_bist``. One register, ``u_mbist.bist_mode_q``, drives every
``A_BIST_EN``. Entry and exit follow the SRAM datasheet rule that no access may happen in
the cycle before and the cycle after ``A_BIST_EN`` changes.

Entry:

#. As soon as the synchronized ``bist_en`` is high, the input port stops accepting
   beats. ``in_ready`` is low from the fourth rising ``clk`` edge after ``bist_en``
   rises (two for the synchronizer, one for the sequencer's input enable and one for
   the port's ready register), or the fifth when ``bist_en`` changes close to an edge.
#. The frame in the engine, and a complete frame already waiting in IBUF, are processed
   and output as usual. The APB is served normally meanwhile, and the ready flag stays
   high through the idle cycle between the two frames.
#. When no frame is left, the sequencer enters its quiet state. A frame whose last beat
   was taken just before ``in_ready`` fell reaches the sequencer by the third quiet
   cycle. The sequencer starts it from there in the same cycle as it would from idle,
   so its latency is that of any frame that finds the engine idle, and the block
   returns to step 2. The ready flag therefore stays high for the first four quiet
   cycles and then falls, once, and the APB refuses every access from then on. 12
   cycles after the fall (enough for a gain-table access accepted just before it, which
   is served within 8) the input beat counter is reset, which drops a partial input
   frame.
#. ``u_mbist`` spends one cycle with every enable low, sets ``bist_mode_q``, and waits
   one more idle cycle.

Test: March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0), run once with
background 0x0000_0000_0000_0000 and once with 0x5555_5555_5555_5555 (its inverse is
0xAAAA_AAAA_AAAA_AAAA), on all eleven macros in parallel at the core clock. That is
2 x 10 x 1,024 = 20,480 operations, about 199 us. Each read is compared two cycles
later by a comparator beside its macro group. ``bist_done`` rises when both
backgrounds are finished, and ``bist_fail`` is sticky from the first mismatch. Both
hold while ``bist_en`` stays high.

Exit, when the synchronized ``bist_en`` falls: one idle cycle, ``bist_mode_q`` falls,
one more idle cycle, and ``bist_done`` and ``bist_fail`` return to 0. The clear then runs
again, because March C- leaves its patterns in GN and ST, and the ready flag and
``in_ready`` rise when it has finished. If ``bist_en`` falls before ``bist_done``, the
test stops and the same exit follows. If it falls before entry, BIST is not entered and
no clear runs. Gains, states and CMD_LIMIT keep their values, the input beat counter is
not reset, and ``in_ready`` rises again, as does the ready flag if it had fallen.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 9.708 ns (103.0 MHz)
     - everything except the APB slave
   * - ``pclk``
     - ``pclk``
     - 40 ns (25 MHz), in use 40 ns to 1 us (see Resets)
     - APB slave and the ``pclk`` half of the handshake, asynchronous to ``clk``

Uncertainty is 0.29 ns for setup and 0.05 ns for hold on every clock. Timing is closed
at slow_1p08V_125C and fast_1p32V_m40C, setup and hold at both, with 5% OCV, in each
mode. The kit characterizes the SRAM's fast corner at 1.32 V and -55 C, and we use that
model at the fast corner. The stream ports have 3.9 ns of input and output delay, since
the neighbour abuts, and the APB ports 20 ns. In scan shift both clocks run at 40 ns,
driven in phase by the tester.

Only ``req_q``, ``ack_q``, ``core_ready`` and ``bist_en`` cross between clocks or come
in asynchronously, each through a two-flop ``wfc_sync``. The crossing address, write
data and answer registers are held stable while the other side samples them, so the
constraints bound the delay of those paths instead of cutting them.

SRAM clock
~~~~~~~~~~

Every SRAM read lands straight in ``dout_q`` beside the macro pins, because the clock to
``A_DOUT`` delay is 7.35 ns at the slow corner (macro datasheet) out of a 9.708 ns
period. Every request to a macro comes from a register. The input hold times of the
macro are large at both corners (its Liberty models, since the datasheet tables give
no hold figures): about 1.06 ns on ``A_DIN`` and ``A_BM`` and 0.92 ns on ``A_ADDR`` at
slow, and about 0.42 ns on all three at fast. The kit also limits the load on ``A_DOUT``
to 64 fF. Global placement pulled some ``dout_q`` registers up to 1 mm from their macro
in the first routed run (295 fF), so the flow puts every register that ``A_DOUT`` drives
just outside the macro's pin edge, under its pin, before legalization
(flow/scripts/sram_read_registers.tcl).

We take the SRAM clock pins from an earlier point of the clock tree than the
registers, about 0.9 ns earlier at the slow corner. Hold at an SRAM input needs
clock-to-Q + wire + early clock >= hold + 0.05 ns. At slow a flip-flop's clock-to-Q is
about 0.29 ns, so 0.29 + 0.9 covers 1.06 + 0.05 with no hold buffer on the 1,408 data
and mask pins. The same tree segment is about half as long at fast, about 0.45 ns, and
0.13 + 0.45 covers 0.42 + 0.05. Sizing the early clock for the fast corner instead
(0.32 ns) would give only about 0.66 ns at slow and leave the data and mask pins
0.2 ns to 0.25 ns short. The early clock also adds 0.9 ns to the read path, and the
SRAM input setup paths keep more than 6 ns. These are planned figures, and the first
clock-tree run reports the real insertion difference and the hold slack at both
corners.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The tree builder makes one tree for the registers, with a fanout of at most 8 (the kit's
Liberty limit) at every level, and a separate tree below each clock gate. It pads every
branch with delay buffers to the latency of the slowest one, so the deepest gated tree sets
the insertion of the whole block. The builder uses sg13g2_buf_8 and buffers its trunks every
300 um. Clock nets are routed on Metal3 to Metal5, which keeps them off the crowded Metal2
and gives them about 1.5 ohm/um across and 0.6 ohm/um up, and the flow estimates them with
exactly those layers. A 300 um segment then carries about 60 fF and adds about 10 ps,
which a buf_8 drives well within the 150 ps clock slew.

The builder grows a gated tree from the middle of its registers and joins the gate to it
with a plain wire, so a gate whose registers lie in more than one channel needs help first.
``u_mbist``'s gate clocks the BIST broadcast registers of every macro row, in C1, C2 and
beside IBUF. Before the tree is built, flow/scripts/cts_pre.tcl splits the loads of such a
gate into groups by height (a gap of more than 100 um starts a group). The group nearest
the gate stays on it, and every other group gets a copy of the gate in its middle, on the
same clock, enable and test enable. Each copy is a sink of the register tree like any
other gate, with a short gated tree below it. Release 1.0 gave such a gate one buffer
beside it and one buffer per group instead, each with a tree of its own, and ``u_mbist``'s
registers sat 32 cells below ``clk``. That branch set the 4.6 ns insertion of release 1.0,
to which every other branch was padded. With the copies, release 1.1 has 5 to 25 cells
from ``clk`` to a register and a mean insertion of 3.22 ns at slow on the extraction
(release_1_1 in runs/).

Four steps follow the builder, in flow/scripts/cts_post.tcl, before the hold and setup
repair:

#. A register that the builder hung on a branch net (a net that also drives tree
   buffers) moves to the nearest leaf net with room. On a branch net it sees the whole
   wire between two buffer levels, which gave 250 ps of clock slew at typical in the
   first routed run (limit 150 ps). A clock net with more than 8 loads is split along its
   longer side, each part with its own copy of the driving buffer.
#. A clock wire longer than 600 um from a buf_16, 450 um from a buf_8 or 250 um from a
   clock gate or any weaker driver gets a buf_16 halfway to its farthest load, which takes
   over the loads within 200 um of that load. The builder put some branch buffers on the
   far side of a macro row from their loads (1,400 um and 1.03 ns of slew at slow in a
   trial tree), and a gate reached 0.51 ns at 390 um. The new buffers are legalized
   before any latency is measured.
#. Each SRAM clock pin is hung on the tree net whose latency is nearest the register
   mean minus 0.9 ns at the slow corner, as above.
#. The leaf buffer of any port register 0.15 ns or more from the register mean is hung
   on the tree net that brings it nearest the mean, or, behind a clock gate, the gate's
   clock pin. The budgets of the stream ports count from the mean clock arrival, and
   sign-off allows a port register 0.5 ns from it.

The last two steps measure latency on a global route of the whole block, not on placement
estimates. Placement estimates run a clock wire straight across a macro row, which blocks
Metal1 to Metal4, while the router must go round through a channel. In release 1.0 the
extraction gave some relay nets between C1 and C2 3.5 times their estimated capacitance,
and ``u_mbist``'s registers, estimated 0.06 ns behind the mean, came out 0.77 ns behind it
at slow. On the same layout the global route put them 0.53 ns behind.

What the global route still misses is taken up on the routed block. Each round of the
timing ECO measures the port registers on the extraction and hangs again, in the same way,
any group 0.2 ns or more from the mean, and its verdict fails when a port register is more
than 0.4 ns from the mean at either corner.

Timing closure
~~~~~~~~~~~~~~

Sign-off extracts the layout once with the kit's nominal rules and times the slow corner
with 1.12 times that capacitance and the fast corner with 0.88 times it, with 5% derates.
The flow repairs against the same corners: flow/scripts/corner_rc.tcl applies the
platform's wire estimates again per corner with that scale before every repair, and slew
and capacitance are repaired with 20% to spare at placement.

Antenna diodes load the nets that they protect, and the record of route_run6 in runs/ shows
pins left over the slew limit by the last antenna repair, after the last slew repair. The
antenna repair at global route follows the slew repair, and no repair can follow it in the
same step (repair_design stops with EST-0104), so from global route on slew is repaired
with 30% to spare. The diodes raised the slew of
their nets by up to 20% on a trial route of this placement, and
flow/scripts/route_antennas.tcl reports each diode net's slew before and after its diodes
in every run.

The SRAM abstract carries only the pin's own antenna figures, so check_antennas, in the
flow and in sign-off, never sees the wire and gates inside a macro. In the GDS they count,
together with the route outside. We therefore give every SRAM input a diode
(``sg13g2_antennanp``) just outside the macro edge beside it, and every gate that an SRAM
output drives a diode beside it. flow/scripts/macro_diodes.tcl places them after the tree
step's repair, before global routing, and the routing step and each ECO round give a new
one to any such pin that a repair has moved to another net. Each diode carries its pin's
name as a database property, which is how a moved pin is recognized. The 11 SRAMs have
3,146 inputs and 704 gates on their outputs, so about 3,850 diodes are placed, 21,000 um2
in all. Sign-off counts no diode against the fanout limit of 8, and neither does the ECO's
verdict. repair_design does count them, so the ECO first splits any net whose gates and
diodes together number over 8, and each diode stays with its nearest gate. ``make
own-antenna`` then checks the final GDS with a copy of the kit's antenna deck that counts a
diode only from the metal that joins it. The kit's limit is 200 for metal and 20 for vias.
The check lists every metal ratio over 200 in its report, fails on one over 220 or on any
via ratio over 20, and fails on any item of the deck's other antenna rules.

The last step, flow/scripts/eco_timing.tcl, extracts the routed block, reads the extraction
per corner with the same scale and repairs what is left of slew, setup and hold on the
routed database, then routes the changed nets again incrementally. Ahead of that repair it
hangs port registers nearer the mean clock arrival, as described under the clock tree. Nets
that the repair changes are timed on Steiner estimates. Its setup repair removes no buffer,
since merging the global routes of a removed buffer's two nets stopped it with GRT-0703 on
this block. Its own antenna repair can add diodes after its slew repair, so each round ends
with a verdict on a fresh extraction of its result. Rounds stop at the first clean verdict,
and the stage fails if a pin is still over its slew, capacitance or fanout limit, or a port
register more than 0.4 ns from the mean, after the third round. The ECO adds no clock
buffer, so it stops before its repair when a load of a clock gate lies more than 400 um
from the gate, because such a wire must be mended at the clock-tree step.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
     - ``clk`` 9.708 ns, ``pclk`` 40 ns
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 1, and
       ``u_mbist.bist_mode_q`` = 1
     - as ``func``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` and ``pclk`` both 40 ns, in phase

``bist_en`` reaches ``bist_mode_q`` only through a synchronizer and a sequencer, so the
``mbist`` case analysis is set on that register.

Timing exceptions
-----------------

Every exception in the constraints is listed here with the reason it is safe. Those
between ``clk`` and ``pclk`` and from the asynchronous inputs are bounds, not removals.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Why it holds
   * - ``set_max_delay 9.708 -ignore_clock_latency`` with ``set_false_path -hold`` into
       the first stage of each synchronizer (request, acknowledge, ready flag, ``bist_en``)
       and from the crossing registers of ``u_cdc``
     - all
     - The clocks have no phase relation. The synchronizer resolves the level, and the
       crossing registers are loaded only while the handshake is idle, so they are stable
       for at least two cycles of the receiving clock before it samples them. The bound
       keeps each wire shorter than one ``clk`` period.
   * - The same bound on ``rst_n``, ``presetn`` and ``bist_en``
     - all
     - Asynchronous inputs, each into its own synchronizer.
   * - Multicycle of 3 (hold 2) to ``bist_done`` and ``bist_fail``
     - all
     - Both are register outputs that change at most once per BIST entry or exit, and
       the sequencer spends thousands of cycles between those changes. The testbench
       asserts that neither output changes twice within three ``clk`` cycles.
   * - Multicycle of 3 (hold 2) from ``scan_in``
     - ``func``, ``mbist``
     - ``scan_in`` reaches only the scan data pins of the first flop of each chain, and
       ``scan_en`` = 0 selects the functional data pin at every scan flop, so ``scan_in``
       never reaches a register's state in these modes.
   * - False path to ``scan_out``
     - ``func``, ``mbist``
     - ``scan_out`` repeats the last flop of a chain and has no function outside shift.
   * - Bound on the lockup latches into the ``pclk`` flops
     - ``func``, ``mbist``
     - The latch lies only on the scan path, which ``scan_en`` = 0 deselects. In shift
       both clocks are in phase and the path is timed normally.

Floorplan
---------

The macros take 11 x 263,946 um2 = 2.90 mm2 (336.46 um by 784.48 um each). With about
0.75 mm2 of placed cells (estimate for 32,000 cells), 52% utilization needs
3.65 / 0.52 = 7.02 mm2 of core. At 1.6:1 with the long side south that is about
3,350 um by 2,095 um, which we round to 3,360 um by 2,100 um (7.06 mm2, 51.8%). The
outline is fixed at RTL freeze from the measured cell area.

The first routed layout (run route_run1), on a core sized for two lanes, held
3,717,375 um2 of cells and macros, and 52% of that is 7.15 mm2. R3 needs a core width
of 3,408 um (below), so the core is 3,408.00 um by 2,105.46 um (557 rows of 3.78 um,
7.175 mm2) and the die is 3,428.25 um by 2,128.14 um, 1.61:1 with the long side south.
The clock tree, hold buffers and the timing ECO add cells after placement, and the README
gives the utilization of the routed layout.

The macros block Metal1 to Metal4 and carry every signal pin on one long edge, the
south edge in R0. They are placed in R0 or MX so that the pin edge faces the logic that
uses them. Signals can cross a macro only on Metal5, which runs horizontally.

.. list-table:: Rows, from north to south (core coordinates, as placed)
   :header-rows: 1
   :widths: 18 18 42 22

   * - Row
     - y (um)
     - Contents
     - Pins face
   * - R1, north edge
     - 1,769 to 2,105.5
     - GN0, GN1, GN2, GN3 (R0), about 111 um from each side
     - south, into C1
   * - C1
     - 1,332.4 to 1,769
     - predictor, APB slave and registers and the BIST sequencer at the west end
     -
   * - R2
     - 995.9 to 1,332.4
     - ST0, ST1 (MX) at the west, logic east of them
     - north, into C1
   * - R3
     - 639.5 to 975.9
     - FA0, FA1 from x = 39, a 144 um channel at x = 1,608 to 1,752, FB0, FB1 (R0)
     - south, into C2
   * - C2
     - 336.5 to 639.5
     - FFT lanes in the centre, frame-buffer ports, output logic at the east
     -
   * - south band
     - 0 to 336.5
     - IBUF (MX) west of centre, input logic west of it, output logic east of it
     - north, into C2

R1, R2, R3 and the south band are at least 336.5 um high for the 336.46 um macros. R3
holds 4 x 784.48 + 144 = 3,282 um of macros and channel, leaving 39 um at each side.
The channel in R3 lines up with the free part of R2 east of ST1 (x > 1,569 um), so the
predictor's frame-buffer traffic, the BIST broadcast and the reset and control signals
reach C2 without crossing a macro. The predictor sends about 190 signals through it
(FA write requests with 32 distinct data bits per bank, FB read requests and the 32 used
bits of each FB word), against about 600 vertical tracks on Metal2 and Metal4
(estimate). The stream pins sit on the south edge beside IBUF, the input stream west
of it and the output stream east of it. The APB and test pins are on the west edge, APB
in the upper part next to the registers in C1.

Power grid
----------

The block has one rail pair, VDD and VSS, and its only supply pins are five VDD and five
VSS taps on TopMetal1 at fixed points along the north edge, where the chip grid drops
onto the block. VDD tap k (k = 0 to 4) is centred at x = (2k + 1) / 10 of the block
width, and its VSS tap 30 um east of it. TopMetal2 belongs to the chip grid and is not
used.

The grid has Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps.
A dense band of Metal5 straps over R1 spreads each tap's current sideways to every
TopMetal1 strap, and the TopMetal1 straps carry it south over the whole height. Over
every macro, Metal5 straps cross its Metal4 supply pins (VDD and VDDARRAY to VDD, and
VSS), and their pitch leaves Metal5 tracks for signals. Where a TopMetal1 strap straddles
a macro's edge, a followpin's via stack can land beside the macro straps' own TopVia1
array, closer than the cut spacing. The grid stage removes such a stack right after the
grid is built (flow/scripts/pdn_clearance.tcl tests TopVia1 cut spacing and Metal5
spacing), so the router sees the final grid, and the row stays joined to the grid at
every other strap.

The TopMetal1 straps come in 29 pairs of 24 um: 15 pairs at a pitch of one fifteenth of
the die width, one of them under each tap pair, and 14 pairs midway between them that
stop at the core edge. The midway pairs halve the run of each followpin to a via stack,
from 114 um to 57 um. We added them because the record of route_run6 in runs/ shows the
current density of a VSS followpin under the R3 read registers close to its limit with the
15 pairs alone. On a trial placement of the release design with a vectorless power
estimate (0.2 input activity), the midway pairs took the worst followpin under R3 from
49.9% to 31.4% of the limit, and global routing lost 0.75% of its resources and stayed
without overflow.

Peak workload
~~~~~~~~~~~~~

Dynamic power is proportional to the activity factor, and the activity is set at run
time by the data being worked on ("Adaptative Techniques to Reduce Power in Digital
Circuits", Section 1, Equation 1). The same review describes word-length reduction,
which saves power because the upper bits of a datapath stop switching (Section 3.1).
Full-scale uncorrelated data does the opposite and toggles every bit. The
peak workload is therefore back-to-back frames at the full 1.5 kHz rate with
uncorrelated full-scale phase and full-scale random gains. Its power is averaged over the
engine's busy span of a steady-state frame (the third frame of the workload run, from
``busy_start_ns`` to ``busy_end_ns``), not over the whole frame period, because with two
lanes the engine is idle and gated for half of it.

IR and current budget
~~~~~~~~~~~~~~~~~~~~~

We plan for 100 mW at 1.2 V, 83 mA per rail (plan, to be replaced by the workload's
measured power). The limit is 2% static drop at 1.25 times that power, and static drop
is linear in current, so the limit at the workload's own power is 1.6%, 19.2 mV per
rail. That is the block's own share, measured from its taps. The chip grid's drop down
to the taps belongs to the chip's budget. Current density at 1.25 times the power
(104 mA per rail) must stay under 70% of the DCCURRENTDENSITY of every layer and cut
in the SG13G2 technology LEF.

.. list-table:: Split of the 19.2 mV per rail (plan)
   :header-rows: 1

   * - Part
     - Budget
   * - Metal5 band over R1, sideways from the taps
     - 3 mV
   * - TopMetal1 straps, north to south
     - 8 mV
   * - Metal5 straps, via stacks, followpins and SRAM pins
     - 8.2 mV

Sideways band
    Each tap feeds a strip one fifth of the block wide, so the band carries current
    over at most 336 um each way from a tap, falling linearly to zero. The drop is
    R_sq I L / (2 W). With Metal5 at 0.103 ohm per square and the centre tap carrying
    28% of the current (23.3 mA, 11.7 mA each way), 3 mV needs W >= 67 um of Metal5 per
    rail in the band. The LEF allows 2 mA/um on Metal5, so 70% is 1.4 mA/um and
    14.6 mA needs only 10.4 um.

TopMetal1 straps
    The drop down a strap is R_sq I d / W, where d is the current-weighted mean distance
    of the load from the north edge. The frame buffers and C2 draw most of the current
    1.3 mm to 1.6 mm from the taps, and we estimate d at 1,240 um. With TopMetal1 at
    0.021 ohm per square, 8 mV needs W >= 0.021 x 83.3 mA x 1,240 um / 8 mV = 271 um,
    so we plan at least 275 um of TopMetal1 per rail (7.9 mV). Current density does not
    bind here: 104 mA at 70% of 15 mA/um needs only 10 um.

Via4 into the SRAMs
    A macro draws 118.1 uW/MHz (typical corner, datasheet), 12.2 mW at 103 MHz if it
    is accessed every cycle. At 1.25 times that is 12.7 mA per rail. Via4 allows
    0.4 mA per cut, 0.28 mA at 70%, so each macro needs at least 46 cuts per rail. The
    datasheet does not split the current between VDD and VDDARRAY, so we give each of
    them 46 cuts.

TopVia1 under the taps
    A fifth of 104 mA is 20.8 mA. TopVia1 allows 1.4 mA per cut, 0.98 mA at 70%, so an
    evenly loaded tap needs 22 cuts. The centre tap carries more than a fifth because
    the load is concentrated in the middle, so we plan 30 cuts per tap, which covers up
    to 29.4 mA (28% of the total).

The power figure is a plan and the SRAM power is a typical-corner datasheet figure, so
all of the above are estimates. The release run, release_1_1, measured 36.8 mW on the
workload (9.6 mW of it in the SRAMs), a worst static drop of 0.29% on VDD and 0.31% on
VSS, and at most 37.2% of the DC limit at 1.25 times that power, so the grid holds its
limits with wide margin.

Scan and clock gating
---------------------

Full scan is inserted after synthesis with eight balanced chains (``scan_in[7:0]``,
``scan_out[7:0]``), stitched by placement, with a lockup latch wherever a chain passes
from the ``clk`` tree to the ``pclk`` tree. ``scan_out`` is tied to zero in the RTL and
driven after scan insertion. In ``test_mode`` the reset synchronizers pass the pins
straight through, so scan controls both resets.

Clock gating uses a ``wfc_clock_gate`` instance ``u_cg`` in each of ``u_fft``,
``u_pred``, ``u_stream_out`` and ``u_mbist``, each wrapping one sg13g2_slgcp_1 with its
test enable on ``scan_en``, plus synthesis clock gating of enabled register banks. The
lanes, the predictor datapath and the output port stop when their pass is not running,
and the BIST sequencer runs only while BIST is requested or winding down.
