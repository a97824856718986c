Clock tree and routing: first runs
==================================

Run 1 took the placed database of placement run 3 through the clock tree, timing repair,
global and detailed routing, fill, extraction and the GDS (``make -f flow/Makefile.backend
flow-cts flow-route flow-final flow-views``, work folder ``build/be/orfs``, 8 threads pinned).
It gave a routed GDS with no router violation and no antenna violation, and it missed
timing after extraction by 0.14 ns. Run 2 repeated the clock tree and routing on the
database of placement run 5, with the tree's branches balanced by a script of our own
(work folder ``build/be/orfs2``). It came out worse after extraction, so run 1 is the
routed database that the views come from, and the balance script was taken out of the flow.

Clock tree
----------

The tree is built with clusters of at most 8 sinks and a buffer every 100 um, since
Liberty's fanout limit of 8 binds the clock too. Before the tree is built the eleven SRAM
clock pins are taken off ``clk``. After it, each is hung on the buffered net of the tree
(ahead of every clock gate, below the fanout limit, near the pin) whose latency is nearest
the register mean less 0.9 ns at the slow corner. The flow's SDC is then read again with
``::clock_tree_built`` set, so that the port budgets count from the mean arrival, and
``repair_timing`` runs at both corners with a hold margin of 0.1 ns.

The tree builder treats the 42 clock gates as macros and builds their own tree over the
whole die, so every register behind a gate sits at the end of two trees::

    [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 972 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

It then balances the ungated registers against them with chains of up to ten delay
buffers (``delaybuf_*``). The mean register latency came to 4.04 ns at the slow corner
(2.17 ns fast). Every gated branch was tight in itself, within 0.02 ns, but the ungated
register tree spread from 0.19 ns before to 0.82 ns after the mean, and two gated branches
sat 0.6 ns late. The registers of the stream ports are mostly in that ungated tree, and
the worst was 0.78 ns from the mean at the slow corner, against the 0.3 ns that sign-off
allows. Input paths then needed hold buffers at the ports.

A larger cluster diameter for the clock gates (200 um) and ``-balance_levels`` each left
the spread at about 1.2 ns. For run 2, a balance step moved whole branches instead:
each buffer or clock gate whose registers all sit on one side of the mean, by more than
0.15 ns on average, is moved with its branch to a tree net within 400 um whose latency
differs by that offset (two passes, 7 branches). Stream port registers still more than
0.15 ns off then get their own clock pin moved (15 of 161). Moving only leaf buffers did
not help, because the late leaves sit in a late part of the tree with no earlier net
near them.

Early SRAM clock
----------------

================================  ====================  ====================
Clock figure (after the tree)     Run 1                 Run 2
================================  ====================  ====================
Register latency, slow / fast     4.04 / 2.17 ns        4.12 / 2.21 ns
SRAM clock early, slow            0.81 to 0.98 ns       0.84 to 1.01 ns
SRAM clock early, fast            0.25 to 0.49 ns       0.23 to 0.54 ns
SRAM inputs with hold < 0         77 of 1,551           81 of 1,551
Port registers from mean, slow    0.78 ns               0.19 ns
Port registers from mean, fast    0.53 ns               0.27 ns
Hold buffers after the tree       1,299                 1,187
================================  ====================  ====================

The SRAM pins are chosen by their slow-corner latency, and the fast corner follows only
roughly: ``u_gn3`` and ``u_ibuf`` come out 0.25 to 0.3 ns early at fast, against the
0.45 ns planned. All SRAM data, mask and address pins met hold after repair at both corners
with the tree's placement parasitics. With the extracted parasitics of run 1 the SRAM
inputs keep 0.028 ns of hold slack at slow and 0.041 ns at fast, and the read paths
from ``A_CLK`` keep 0.92 ns of setup slack at slow.

Routing
-------

Global routing used the layer adjustments of the floorplan (0.65 on Metal2, 0.5 on Metal3,
0.15 above) on Metal2 to Metal5, and had no overflow in either run::

    Metal2          420911         95758           22.75%             0 /  0 /  0
    Metal3          695173        178699           25.71%             0 /  0 /  0
    Total          3320256        514373           15.49%             0 /  0 /  0

Setup at global route started at -0.64 ns (run 1) and -0.60 ns (run 2) on the
predictor's and the lane's product registers, and repair ended at +0.047 and +0.056 ns.
Hold repair added 315 and 273 buffers. ``repair_antennas -ratio_margin 30`` after global
routing took 187 antenna violations to none with 175 diodes and 124 jumpers (run 1).

Detailed routing (run 1) went from 11,674 violations to none in five iterations. The
check after it found 26 antenna violations, the flow added 47 diodes and routed again (314
to none), then 6 more (72 to none), and the last check found none. Each round repeated pin
access and took 10 to 15 minutes. Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only
(909,057 instances), placed after routing.

Figures
-------

Slack is in ns. Up to global route it rests on the flow's placement or global-route
parasitics, and in the last row on OpenRCX with the platform's single rule set, read for
both corners. The SRAM views are the kit's Liberty with the A_DOUT capacitance limit
removed.

===========================  ========  ========  ==========  =============  ============  ===========  ==================
Run 1 stage                  WNS slow  TNS slow  Hold worst  Hold buffers   Overflow      DRC          Area (um2, util.)
===========================  ========  ========  ==========  =============  ============  ===========  ==================
Tree, before repair          -0.90     -15.9     -1.79       0              --            --           --
Tree, after repair           +0.02     0.0       +0.10       1,299          --            --           3,708,393 (51%)
Global route, after repair   +0.044    0.0       -0.019      1,614          0             --           3,717,086 (51%)
Routed and extracted         -0.117    -0.32     -0.136      1,614          0             0 (router)   3,717,375 (51%)
===========================  ========  ========  ==========  =============  ============  ===========  ==================

After extraction the clock latency fell from 4.1 to 3.3 ns at the slow corner, and the
branches moved against each other. The stream port registers are then 0.74 ns (slow) and
0.44 ns (fast) from the mean. Setup misses on four ``u_fft.din_q`` registers (-0.12
ns at slow, TNS -0.32 ns), and hold misses on 13 endpoints at slow and more at fast (worst
-0.136 and -0.112 ns, TNS -3.68 ns), mostly scan data inputs (``SCD``) of the predictor's
and the FFT's registers and a few stream input registers. Fast-corner setup keeps 3.7 ns.

========================  =========  ===========
Stage (run 1)             Runtime    Peak memory
========================  =========  ===========
Clock tree and repair     2 m 29 s   0.7 GB
Global route and repair   15 m 24 s  1.4 GB
Detailed route, 3 rounds  52 m 08 s  4.2 GB
Fill cells                25 s       1.0 GB
Final report, RCX         5 m 52 s   3.2 GB
GDS merge                 40 s       1.2 GB
Views                     1 m 41 s   --
========================  =========  ===========

Run 2 ran beside run 1 on the same eight cores, so its times are longer: 3 m 36 s for the
tree, 24 m 44 s for global routing and 43 m 51 s for detailed routing in three rounds.

Run 2 after extraction
----------------------

Run 2 reached global route with positive slack at both corners (setup +0.043 ns, hold
+0.021 ns, 1,460 hold buffers) and routed with no router violation. Its third antenna
round left one net over the limit, which the flow's two repair rounds did not clear::

    Net: u_mbist.element_q\[0\]
      Cumulative area ratio:  294.08
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

With the extracted parasitics it missed setup by 0.51 ns at slow (TNS -4.56 ns) and hold
by 0.21 ns (slow) and 0.10 ns (fast), with -0.10 ns at an SRAM input, and the port
registers were 0.41 ns (slow) and 0.22 ns (fast) from the mean. The balance step chose
branches by latencies from placement parasitics, which overstate the clock wires by about
a fifth (4.2 against 3.4 ns of register latency), and it moved branches up to 400 um. The
offsets that it corrected did not hold once the wires were extracted. A balance of this
kind needs latencies from global-route or extracted parasitics and a shorter reach.

Not done and open
-----------------

- Run 1 misses setup by 0.12 ns and hold by 0.14 ns after extraction. No timing ECO on the
  routed database was run.
- The port-register skew of run 1 (0.74 ns after extraction) fails sign-off's 0.3 ns.
  Run 2's balance did not hold after extraction (0.41 ns) and cost setup.
- The tree's clock gates sit on a tree of their own over the whole die, which gives 3.3 ns
  of latency after extraction and the skew above. A tree built with the gates as ordinary
  sinks, or a trunk of our own, was not tried.
- KLayout DRC, LVS and ``signoff run`` were not run on either GDS. The router's own check
  is clean.
- The SPEF has 88 warnings of the form ``pin scan_lockup_6:32 not found``: a net of the
  scan stitch has the same name as the lockup latch instance, and that net's parasitics
  are not read.
- The timing views rest on the platform's single extraction rule set, not on separate
  minimum and maximum RC.
- Repair used only the flow's SDC (functional clocks with the test inputs free). The
  ``func``, ``mbist`` and ``shift`` sign-off modes were not timed here.
- The flow's final report shows 2.5 to 2.6% static drop on VDD and VSS with its own
  default activity. That is not the peak workload of the specification and was not judged.
