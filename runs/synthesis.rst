Synthesis and cell counts
=========================

We synthesize with ``flow/synth.tcl``: Yosys with its built-in ``read_slang``, flat, with
Kogge-Stone carry chains, ``clockgate`` on every bank of eight or more enabled registers
ahead of ``dfflibmap``, register names kept (``splitnets``, ``rename -wire`` to ``*_reg``)
and ABC with the flow's area script, which maps for delay, at the slow corner with a
9.708 ns target. The counts below come from ``flow/checks/cell_count.py`` on Yosys's
``stat`` report, for the RTL as it stood at the time of each run.

Results
-------

==========================  ============  ============  =====  ===========  ===============
Run                         Cells         Cells without Flops  Clock gates  Cell area (um2),
                                          ABC buffers                       without buffers
==========================  ============  ============  =====  ===========  ===============
``synth_first`` (LANES=2)   81,684        39,742        5,959  64           629,624
``synth_lanes`` LANES=2     47,491        39,038        6,100  63           616,542
``synth_lanes`` LANES=1     36,725        30,070        5,583  64           509,583
==========================  ============  ============  =====  ===========  ===============

The first run left 41,940 buffers from ABC's own sizing, most of them ``sg13g2_buf_1``, and
seven delay cells. The delay cells are now barred from mapping, since they belong to hold
repair, and the floorplan step removes ABC's buffers (``REMOVE_ABC_BUFFERS``), so cell area
is counted without them. Between the first run and the later ones the RTL changed, and the
later pair is the one to compare: one lane saves 8,968 cells and 107,000 um2.

The generated clock gates are ``sg13g2_slgcp_1``, like the wrapped ones, with the test
enable joined to ``scan_en`` after ``clockgate``, so that every gate passes the clock in
shift. ``sg13g2_lgcp_1`` has no test enable.

Open points
-----------

In the first run some flops had no name from the RTL (for example ``_150499_``). In the
latest netlist one is left, ``_61394_``, which drives ``u_stream_out.lower_read_q[1]``. The planned size of
32,000 cells is met at one lane and exceeded by 22% at two.
