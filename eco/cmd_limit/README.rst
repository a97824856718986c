Command limit (release 1.2)
===========================

``rtl.patch`` adds the command limit of release 1.2 to the release 1.1 RTL. It is applied
with ``patch -p1`` from the root of a copy of the repository, and rtl/ itself stays at
release 1.1. The specification's Command limit section describes the design and the
interface description gives the register and the frame rule.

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
not by name. A yosys proof (``equiv_simple`` and ``equiv_induct``, with the clock gate
modelled as open) shows that the patched ``wfc_stream_out`` with ``limit_enable`` at 0
matches release 1.1's at every output and register, and a SAT proof of the limiter alone
shows that every sample leaves as min(max(x, -LIMIT), LIMIT) and that the limited flag is
set exactly when a sample changes. A bounded check of ``wfc_stream_out`` over 30 cycles
from reset, in which beat 0 of a frame can leave from cycle 17, found the frame copy equal
to CMD_LIMIT two cycles before ``out_valid`` rises with beat 0 and unchanged through the
rest of the frame. These checks ran on scratch copies, and their scripts are not kept
here. The release 1.1 testbench on the patched RTL passes 11 of its 12 runs,
and ``apb`` stops, as expected, at its read of 0x0018, which now answers OKAY. Not run:
the release 1.2 testbench, gate-level simulation, scan, and any timing with wires.
