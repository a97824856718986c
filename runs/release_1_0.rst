Release 1.0
===========

Release 1.0 of ``islay_wfc`` comes from run release_1_0, one ``make signoff`` in a clean
clone of the repository with an empty build folder, and a second sign-off run with
``--release`` on the same build at the release commit. This record gives the commands,
the commits, the figures by stage and the verdicts.

How it ran
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Step
     - Commit
     - What happened
   * - ``make signoff``, clean clone, empty build
     - ``b6b6df3``
     - Started at 00:58 UTC. Synthesis, scan, floorplan, grid and placement (8 minutes on
       4 threads), clock tree (1.7 minutes), global route with its repairs and antenna
       repair (5.7 minutes), detailed route (21.7 minutes, no violation), fill and report.
       The timing ECO then stopped after three rounds, as it must with a pin over a
       limit: two pins at 1.04 ns of slew, the loads of one buf_8 at the end of 755 um of
       vertical wire.
   * - Fix
     - ``f85d1ec``
     - The ECO's long-wire step moved ahead of repair_design and now reads the extracted
       slew, at 90% of the limit. Only flow/scripts/eco_timing.tcl changed.
   * - ``make signoff`` again, same build
     - ``f85d1ec``
     - Started at 02:21 UTC after ``git pull``. Every stage up to the ECO was up to date,
       since none of its inputs had changed, so make began at the ECO: round 1 (21 minutes)
       and round 2 (12 minutes, clean verdict), report and GDS (3.6 minutes), views
       (3 minutes), then ``signoff run signoff/islay_wfc.toml --record`` and the own scripts.
   * - Release commit
     - ``539bfb1``
     - The views and the picture that ``make flow-views`` copied, runs/signoff.csv from
       ``--record``, this record and the documents.
   * - ``signoff run signoff/islay_wfc.toml --release``
     - ``539bfb1``
     - On the same build.

So the layout is the result of ``make signoff`` at ``f85d1ec``, with the stages before the
ECO built by the same commands from identical inputs at ``b6b6df3``. It is not a single
uninterrupted ``make signoff`` from an empty build at one commit.

Three earlier clean starts did not get that far, and each led to a fix:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - What stopped it, and the fix
   * - ``e386f8b``
     - Stopped by hand after the clock tree: a port register (``u_stream_in.write_addr_q[0]``)
       sat 0.482 ns from the mean at slow (limit 0.5 ns). A long-wire buffer had turned its
       leaf net into a branch net, outside the balancing. The branch step now runs again
       after those buffers, and the balancing repeats up to four passes (``1b5738c``):
       0.138 ns on the same placement.
   * - ``1b5738c``
     - Global route stopped with GRT-0116 in the flow's incremental route after hold repair.
       The first route had no overflow, against capacities that fastroute.tcl reduces by 15
       to 65%. The 14 midway TopMetal1 pairs of the grid fix took 0.75% of the routing
       resources.
   * - ``5675cd2``
     - The same stop: ``-allow_congestion`` in GLOBAL_ROUTE_ARGS is read by each
       global_route call, so the flow's later incremental calls did not see it. The repairs
       now run in the hook with ``-allow_congestion`` on their incremental routes
       (``b6b6df3``); the release run's routes then had no overflow at all.

Figures by stage
----------------

.. list-table:: Flow's own figures, slow corner (ns)
   :header-rows: 1

   * - Stage
     - Setup, worst
     - Hold, worst
     - Worst slew
     - Pins over 1 ns
     - Diodes
   * - Global route, after its repairs and before the antenna repair
     - +0.09
     - +0.05
     - 0.866
     - 0
     - 0
   * - Global route, after the antenna repair
     - not timed again
     -
     - 0.866
     - 0
     - 81
   * - Routed, extracted, before the ECO
     - -0.01
     - -0.13
     - not counted
     -
     - 81 and the detailed router's
   * - ECO round 1 (21 min), on its own extraction
     - +0.068
     - +0.049
     - 0.981
     - 0 (2 nets over the fanout limit)
     - 130
   * - ECO round 2 (12 min), on its own extraction: clean
     - +0.050
     - +0.052
     - 0.894
     - 0
     - 132

The antenna repair at global route raised the slew of its 63 diode nets by up to 47.6%,
which the 30% margin (a limit of 0.7 ns, so up to 43% of headroom) covered here because
the worst net stayed at 0.866 ns. Round 1 of the ECO relayed 84 pins over 0.9 ns on the
extraction, split 5 nets over the fanout limit and repaired the rest; its own antenna
repair then took two nets past the fanout limit of 8 with diodes, which round 2 split.
The failed attempt at ``b6b6df3`` had ended its three rounds at 1.038 ns on two pins.

Clock tree
----------

The tree step gave 4 clock gates (``u_mbist``'s among them) a buffer per load group, moved
43 and then 9 register clock pins off branch nets, added 61 buffers on long clock wires,
and balanced the port registers in three passes. After repair (1,623 hold buffers) it
reported the port registers within 0.138 ns of the mean at slow and 0.202 ns at fast, and
every SRAM clock 0.85 to 0.93 ns early at slow and 0.36 to 0.45 ns at fast, with no SRAM
input left with negative hold. The final tree has 2,338 clock buffers and 66 clock gates:
1,667 branch buffers of the builder's trees, 289 leaf buffers, 292 delay buffers, 61
long-wire buffers, 13 row buffers below clock gates and a few of its own wire buffers.
From the ``clk`` pin to a register there are 11 to 46 cells, 36 on average.

Sign-off reads the register clock arrival at 4.15 to 5.39 ns at slow (mean 4.61 ns) and
1.85 to 2.64 ns at fast, for a 9.708 ns period. What sets the insertion delay is the tree
builder's latency balancing: to bring the ungated registers level with the trees behind
the 66 clock gates it strings delay buffers in series, ten or more on one branch
(``delaybuf_128`` to ``delaybuf_140`` on the path below), each about 0.1 ns at slow, on
top of a trunk that crosses the die from the west-edge pin. Clock pin slew is 85 ps at
typical. The port skew misses: ``u_mbist``'s registers arrive at 5.36 to 5.39 ns, 0.77 ns
after the mean, with 14 of 170 port registers over 0.5 ns at slow. On placement
estimates the tree step had them within 0.2 ns. After extraction the rest of the tree came
out about 0.5 ns faster than estimated (mean 4.61 against 5.09 ns) and the gated tree of
``u_mbist`` did not.

Sign-off
--------

``signoff run signoff/islay_wfc.toml --record`` inside ``make signoff`` (30 minutes)::

    SIGNOFF FAIL islay_wfc (not signed off): 29 passed; failed: electrical; open: clocks; not applicable: frozen, levels, record

The one failed item of ``electrical`` was its pending row: nothing failed under it, so the
row was removed at the release commit. ``clocks`` stayed open on port skew.

``signoff run signoff/islay_wfc.toml --release`` at the release commit ``539bfb1``, on the
same build (27 minutes)::

    SIGNOFF FAIL islay_wfc (not signed off): 31 passed; failed: clocks; not applicable: frozen, levels

With ``--release`` no pending row is honoured, so the port skew of ``clocks`` fails, with
the same figures. ``record`` passed against the runs/signoff.csv of the release commit,
and ``rebuilt`` against its views. Release 1.0 is therefore made from this database and is
not signed off. The project's utilization check (52.61%) is not part of sign-off and is
open in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_run6 (signoff_run4)
     - release_1_0
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +0.013 / +2.584 / +3.627
     - +0.050 / +2.440 / +3.538
   * - Setup, shift (ns)
     - +3.747 / +6.124 / +7.462
     - +3.697 / +6.094 / +7.453
   * - Hold, every mode (ns)
     - +0.121 / +0.078 / +0.046
     - +0.132 / +0.093 / +0.052
   * - Port skew, worst (limit 0.5 ns)
     - 1.064 ns
     - 0.771 ns
   * - Clock pin slew at typical (limit 150 ps)
     - 794 ps
     - 85 ps
   * - Pins over the slew limit, fanout and capacitance misses
     - 15 pins
     - none
   * - IR drop VDD / VSS, power
     - 0.68% / 0.61%, 44.4 mW
     - 0.37% / 0.37%, 45.5 mW
   * - Current density at 1.25 times (limit 70%)
     - 69.0%
     - 44.1% (VSS Metal1 at (1,071, 624) um)
   * - Mutants, all modules / control
     - 86.7% / 90%
     - 90% / 90%
   * - DRC (main rules), LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Worst paths
-----------

From sign-off's reports of this run (timing/MODE/CORNER/setup.rpt and hold.rpt):

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 48

   * - Mode, check
     - Slack
     - From, to
     - Clocks and what limits it
   * - func and mbist, setup at slow
     - +0.050 ns
     - ``u_pred.count_q[7]`` to ``u_pred.fa1_din_q[15]``
     - Launch clock 5.378 ns (behind ``synth_clock_gate_9``), capture 4.413 ns, so the
       skew costs 0.96 ns. The data path is the predictor's slot counter ripple (eight
       nor2 and inverter pairs, 2.6 ns), a fanout tree, then five wire buffers from C1
       down to the write registers of FA1 (1.5 ns) and a nor3 into the register.
   * - shift, setup at slow
     - +3.697 ns
     - ``u_cdc.req_addr_q[1]`` to ``u_regs.saturation_q[4]``
     - Both on ``clk`` at 40 ns; the APB address decode to the saturation counters.
   * - func and mbist, hold at fast
     - +0.052 ns
     - ``u_fft.hold_q[0][60]`` to ``u_fft.feed_slot_q[0]`` (scan input SCD)
     - Launch clock 1.837 ns, capture 2.221 ns. A hold buffer (dlygate4sd3, 0.245 ns)
       brings the scan hop to the repair margin of 0.05 ns.
   * - shift, hold at fast
     - +0.052 ns
     - the same path
     - as above

Own checks on the final netlist
-------------------------------

``make signoff`` ran the project's scripts on the final database
(build/be/final/islay_wfc.odb) of this run, at ``f85d1ec``:

* Scan shift (signoff/scripts/scan_shift.py) through all eight chains of the written
  netlist: 708 to 709 flops each, 5,667 of 5,667 scan flops, one lockup latch in chain 6,
  every chain passing.
* Four-state reset (signoff/scripts/reset_x.py) on the synthesized and the final
  netlists: no control output unknown after ``rst_n`` and ``presetn``.
* Current density: 44.1% of the DC limit at 1.25 times the workload, pass.
* Utilization: 52.61%, outside the project's 52% +- 0.5, fail (listed in signoff/pending).

The March BIST run and the stuck-bit run (``+test=bist_stuck +sram_stuck=u_gn3.u_macro
+sram_stuck_bit=5``) ran on the synthesized and the final netlists in sign-off's gatesim
check, together with the other ten bench runs, each with registers started at all ones
and at three random seeds, and all passed.

Not checked
-----------

The kit's extra DRC rules and density were not run. The SPEF and SDC views were not
compared line by line with sign-off's own. The ECO's long-wire relays and fanout splits
were judged only by the next extraction and by sign-off.
