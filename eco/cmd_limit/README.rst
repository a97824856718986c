Command limit (release 1.2)
===========================

These patches, the proofs below and the ECO stage in flow/eco/ made the command limit as a
functional ECO on release 1.1's routed block. They run at commit 94cef8a, where rtl/ is
release 1.1's. Release 1.2 is now built from rtl/, which holds the command limit with its
compare and frame copy written for a full synthesis, so nothing here is run by make or CI.

``rtl.patch`` adds the command limit to the release 1.1 RTL. It is applied with
``patch -p1`` from the root of a copy of the repository. The specification's Command
limit section describes the design and the interface description gives the register and
the frame rule.

* ``wfc_regs``: CMD_LIMIT at 0x0018 (``limit_enable_q``, ``limit_q``), zeroed by
  ``rst_n`` and at the start of every clear, its read, STATUS bit 4, and the write strobe.
* ``wfc_stream_out``: the frame copy (``frame_limit_enable_q``, ``frame_limit_q``) on
  ``u_cg``'s clock, the limiter in front of ``out_data_q``, the limited flag
  ``out_limited_q`` beside it, and LIMITED (``limited_q``).
* ``islay_wfc``: the wires between them, and ``clear_start`` into ``wfc_regs``.

What was run on the patched copy: ``verilator --lint-only -Wall`` gives the same nine
warnings as release 1.1 and no new one. The frozen synthesis script gives 37,981 cells
against 36,631 (31,200 against 30,004 without ABC buffers), 5,701 flops against 5,667 and
the same 66 clock gates. The 34 new flops keep their RTL names. Synthesis also sweeps a
different set of the ``u_fft.hold_q[3]`` bits that it finds redundant (it keeps bits 6, 9,
21, 28 and 30 in place of 5, 11, 13, 17 and 23), and names ``u_stream_out.lower_read_q[1]``,
which release 1.1's netlist leaves unnamed, so the ECO must pair those flops by function,
not by name. The release 1.1 testbench on the patched RTL passes 11 of its 12 runs,
and ``apb`` stops, as expected, at its read of 0x0018, which now answers OKAY. The release 1.2
testbench, its coverage and its mutants are reported in TESTS.rst. No gate-level
simulation of the patched synthesis was run, and no equivalence of the ECO's database
against release 1.1 below RTL (the proofs below are at RTL; sign-off's equiv check
compares the ECO's final netlist with the patched synthesis).

Proofs
------

The scripts in ``proofs/`` check the patched RTL against release 1.1 and against the
interface description. ``make eco-cmd-limit-proofs`` runs all four on the patched copy
and fails unless the log of each holds its tool's own success line.
``make eco-cmd-limit-proofs-negative`` runs each proof once more on a scratch copy with
one bad change from ``proofs/negative/``, where the proof must report a failure. A crash,
a time-out or a missing verdict line fails both targets. Both run in ``signoff/check.sh``,
and they take 38 s and 31 s one after the other, or 58 s side by side on three CPUs.

Every proof models the clock gates as open (``proofs/wfc_clock_gate_open.sv``). The two
equivalence proofs pair the registers and outputs of both sides by name and prove each pair
from the pairs one cycle earlier (``equiv_simple`` and ``equiv_induct``, one step), so the
result does not depend on when the clocks tick or the gates open. Registers without a
reset are taken as equal on both sides at the start. The new registers are paired with
zeros on the release 1.1 side, so the proofs also show that they stay 0.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Proof
     - What it shows
     - Result
   * - ``stream_out_release``
     - ``wfc_stream_out`` with ``limit_enable`` tied to 0 matches release 1.1's at every
       output and at all 1,291 register bits of release 1.1. The frame copy's ENABLE bit,
       the limited flag and LIMITED stay 0. The frame copy's LIMIT bits follow
       ``limit_value`` and reach no output.
     - PASS, 1,929 pairs, 3 s
   * - ``limiter``
     - With the beat select and the frame copy cut into free inputs, each sample leaves
       the limiter as min(max(x, -LIMIT), LIMIT) with ENABLE 1 and as x with ENABLE 0,
       and ``next_limited`` is 1 exactly when a sample changes. One SAT call covers every
       beat, LIMIT and ENABLE.
     - PASS, 2 s
   * - ``frame_copy``
     - ``wfc_stream_out`` from reset over 30 cycles with free inputs and ``scan_en`` at
       0. At the edge F at which ``out_valid`` rises with beat 0, the frame copy holds
       CMD_LIMIT as it stood just before edge F - 1, so a write that reached CMD_LIMIT at
       edge F - 2 applies and one at F - 1 does not. The copy then stays unchanged while
       the frame lasts. The cover task reaches F at step 16 and the twelfth accepted beat
       at step 28, so the bound covers the start of the first frame only.
     - PASS, 3 s
   * - ``islay_wfc_release``
     - The whole patched ``islay_wfc`` against release 1.1's, every module from RTL, with
       the SRAM macros cut out (their outputs shared, their inputs compared). The request
       valid into ``u_regs`` is cut for address 0x0018 on both sides, because the two
       releases answer that address differently by design. Every output and all 5,676
       register bits of release 1.1 match, and CMD_LIMIT, the frame copy, the limited
       flag and LIMITED (34 bits) stay 0.
     - PASS, 28,226 pairs, 28 s

.. list-table:: Negative runs
   :header-rows: 1
   :widths: 48 22 30

   * - Bad change
     - Proof
     - Result
   * - ``limiter_enable_dropped``: the limiter ignores the frame copy's ENABLE
     - ``stream_out_release``
     - FAIL, 129 pairs unproven
   * - ``limiter_bound_off_by_one``: the compare bound is {LIMIT, 1}, so -LIMIT - 1
       passes unchanged
     - ``limiter``
     - FAIL, at LIMIT 18,111 a sample of -18,112 passes
   * - ``frame_copy_late``: the frame copy also loads at edge F
     - ``frame_copy``
     - FAIL, first assertion at step 16
   * - ``limit_reset_enabled``: CMD_LIMIT's ENABLE resets to 1
     - ``islay_wfc_release``
     - FAIL, ``u_regs.limit_enable_q`` unproven

Not proved: the frame rule after the first 30 cycles (later frames and the end of a
frame), the outcome of accesses to 0x0018 in the block proof, the clock gates themselves,
and any equivalence below RTL.
