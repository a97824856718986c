Release 1.1
===========

Release 1.1 of ``islay_wfc`` comes from run release_1_1, one uninterrupted ``make
signoff`` in a clean clone of commit ``4c22800`` with an empty build folder, and a second
sign-off run with ``--release`` on the same build at the release commit ``b6304c4``.
Release 1.0 failed sign-off on port skew alone, and the project's utilization check was
over. This release has the clock tree of runs/clock_tree_1_1.rst: a copy of a clock gate
for each distant load group, buf_8 every 300 um, clock nets on Metal3 to Metal5, and port
registers balanced on a global route at the tree step and on the extraction in the ECO.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout 4c22800
    ln -s /var/cache/<empty folder> build      # a new, empty folder
    make signoff BE_CPUS=0-7                     # back end pinned to 8 threads

    git pull                                     # the release commit b6304c4, same build
    signoff run signoff/islay_wfc.toml --release

The release commit holds only what that ``make signoff`` wrote (views/, runs/routed.png and
runs/signoff.csv from ``--record``) with this record and an empty pending list. Before the
``--release`` run, the views and the picture in the build were compared with those of
``b6304c4`` by ``cmp`` and are byte-identical, and ``signoff lock`` found the locked limits
unchanged.

Starts
------

Four starts were made, and only the last ran uninterrupted to the end.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Start
     - Commit
     - What happened
   * - 1, 07:38 UTC
     - ``a777c34``
     - Stopped by hand in placement, to take the stale ``clocks`` row off the pending list
       first, since the routed trial block had passed sign-off's clocks check.
   * - 2, 07:45 UTC
     - ``9ce1484``
     - Built every stage through the ECO (clean in round 2), the GDS and the views in 77
       minutes, then stopped in ``flow-records``: the clock correlation, run as a plain
       openroad session, had no routing layers (``can't read "::env(ISLAY_SIGNAL_LAYERS)"``).
       Fix ``be30609``: the correlation runs inside the flow.
   * - 3, 09:21 UTC
     - ``be30609``
     - Stopped by hand in detailed routing. A sign-off run on the build of start 2 (same
       layout, since every stage repeats exactly at 8 threads) failed equivalence and the
       rtl comparison on 64 ``u_stream_out.out_data_q`` registers, and antenna on one net.
       The ECO had hung ``synth_clock_gate_58``, which sits behind ``u_stream_out``'s gate,
       on the ungated tree, and the ECO's two antenna repairs had left
       ``eco_relay_net_64`` at a ratio of 315 on Metal2 (limit 200). Fix ``4c22800``: no
       gate behind another gate is hung, the clock-source check follows every gate up to
       ``clk`` (on start 2's databases it names exactly those 64 registers), and an antenna
       net over the ratio makes the ECO round MISSES.
   * - 4, 10:40 UTC
     - ``4c22800``
     - The release run. ``make signoff`` exited 0 at 12:38 UTC.

Runtimes
--------

From the logs' own elapsed times and the times their files were written (back end on 8
threads, sign-off on 15 cores):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis and scan replacement
     - 0.4
   * - Floorplan, grid, global placement, repair and detailed placement
     - 10.7 (repair 8.2)
   * - Clock tree with its hold repair
     - 3.6
   * - Global route with its repairs and antenna repair
     - 7.0
   * - Detailed route
     - 20.6
   * - Fill and report
     - 3.9
   * - Timing ECO, round 1 and round 2 with their extractions
     - 17.8 and 11.5
   * - Report, GDS merge, views and records
     - 7.3
   * - Sign-off (``--record``)
     - 28
   * - Own scripts and hand-off reports
     - 6
   * - ``signoff run --release`` at ``b6304c4``
     - 31

Figures by stage
----------------

The flow times its own constraints (flow/constraints/flow.sdc, the functional clocks with
every exception of ``func`` and ``mbist``) at the slow corner for setup and at both corners
for hold. Sign-off times each mode on its own, at the end.

.. list-table:: Flow's own figures (ns); utilization from flow/scripts/area_classes.tcl
   :header-rows: 1
   :widths: 34 12 10 12 10 10 12

   * - Stage
     - Setup, worst
     - TNS
     - Hold, worst
     - Overflow
     - Router violations
     - Utilization
   * - Placement (ideal clocks)
     - +0.03
     - 0.00
     - not timed
     -
     -
     - 50.50%
   * - Tree step after its hold repair (placement estimates)
     - -1.58
     - -49.23
     - -0.11 slow, -0.25 fast
     -
     -
     - 51.38%
   * - Global route after its repairs (1,426 hold buffers in all)
     - +0.14
     - 0.00
     - +0.10
     - 0
     -
     - 51.49%
   * - Detailed route
     - not timed
     -
     -
     -
     - 0, antenna 0
     -
   * - Routed and extracted, the ECO's input
     - -0.27
     - -1.33
     - -0.06 (fast)
     -
     -
     -
   * - ECO round 1 (MISSES on 1 antenna net)
     - +0.133
     - 0.00
     - +0.009
     -
     -
     -
   * - ECO round 2 (CLEAN)
     - +0.132
     - 0.00
     - +0.052
     -
     - 0, antenna 0
     - 51.55%

The worst setup at the tree step is a predictor path launched behind
``synth_clock_gate_9``. The step measures on placement estimates, which draw the clock and
data wires of C1 straight across the macro rows. Global route sees the real routes, and its
repair took that path and every other to +0.14 ns. The two ECO verdicts were::

    ECO MISSES: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.133 ns, hold 0.009 ns, 98 diodes, 1 antenna nets (antennas over), port skew 0.235 ns (clean), 3 clock pins hung
    ECO CLEAN: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.132 ns, hold 0.052 ns, 101 diodes, 0 antenna nets (antennas clean), port skew 0.231 ns (clean), 0 clock pins hung

The utilization on the final layout is 51.55% by signoff/scripts/utilization.py, the
project's own check (target 52% +- 0.5), against 52.61% in release_1_0.

Sign-off by mode and corner, from the report of the ``--record`` run (ns, worst of each; TNS
is 0.00 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.132 / +2.750 / +3.739
     - +0.167 / +0.081 / +0.052
   * - ``mbist``
     - +0.132 / +2.750 / +3.739
     - +0.167 / +0.081 / +0.052
   * - ``shift``
     - +3.744 / +6.117 / +7.462
     - +0.167 / +0.081 / +0.052

Cell area by class
------------------

flow/scripts/area_classes.tcl on the databases of the release run (records in
build/be/records), um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Tree step
     - Global route
     - Final
   * - Logic
     - 292,864
     - 294,493
     - 294,960
     - 295,208
   * - Scan registers
     - 361,251
     - 361,251
     - 361,321
     - 361,506
   * - Repair buffers
     - 64,360
     - 64,398
     - 68,036
     - 68,942
   * - Clock buffers
     -
     - 41,227
     - 41,227
     - 41,227
   * - Clock gates
     - 2,036
     - 2,190
     - 2,190
     - 2,190
   * - Hold buffers
     -
     - 19,759
     - 23,279
     - 24,228
   * - Diodes and ECO relays
     -
     -
     - 278
     - 2,330
   * - Cells and macros over the core
     - 50.50%
     - 51.38%
     - 51.49%
     - 51.55%

Against release_1_0's final layout, the clock buffers fell from 106,052 to 41,227 um2 and
the hold buffers from 35,589 to 24,228 um2. Logic, scan registers and repair buffers are
within 0.6% of release 1.0.

Clock tree
----------

Measured on the final database of the release run. Latencies are sign-off's (extraction at
its corner scale), the counts come from walking each register's clock pin up to ``clk``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
   * - Mean register clock arrival at slow
     - 4.61 ns
     - 3.22 ns
   * - Mean at fast
     - not recorded
     - 1.36 ns
   * - Clock tree path arcs of ``clk`` in the Liberty models, slow and fast
     - 4.15 to 5.39 ns, 1.85 to 2.64 ns
     - 2.03 to 4.14 ns, 0.90 to 1.86 ns
   * - Cells from ``clk`` to a register
     - 11 to 46, 36 on average
     - 5 to 25, 18.2 on average
   * - Clock buffers
     - 2,338
     - 1,686 (1,619 buf_8, 67 buf_16)
   * - Delay buffers among them
     - 292
     - 152
   * - Hold buffers
     - 1,623 at the tree step
     - 1,210 at the tree step, 1,485 on the final layout
   * - Clock pin slew at typical
     - 85 ps
     - 89 ps
   * - Port register skew from the mean at slow (limit 0.5 ns)
     - 0.771 ns
     - 0.231 ns

The tree step placed every SRAM clock pin at the register mean minus 0.9 ns on the global
route (register latency 3.579 ns, SRAM clock target 2.679 ns at slow). On the extraction the
register mean came out 0.36 ns earlier, so the SRAM clocks are 0.61 to 0.98 ns early at slow
and 0.16 to 0.40 ns early at fast (``::islay_latency`` on the hand-off SPEF of each corner).
Sign-off's hold at both corners is met at every SRAM input, with hold buffers where the
early clock falls short: 204 of the 1,408 SRAM data and mask pins are driven by a hold
buffer on the final layout.

Clock correlation
-----------------

flow/scripts/clock_correlation.tcl on the final database (build/be/records/
clock_correlation.txt), the 20 port registers farthest from the mean on the extraction,
with the global route estimate that the tree step used:

::

    Clock arrival at slow, ns: global_route estimate, extraction, difference, and offset from the mean in each
      mean of all registers                      3.617   3.221  -0.396
      port registers 170, worst offset from the mean on the extraction 0.231, worst difference against the mean's 0.213
      u_stream_out.out_data_q[8]_reg             3.832   3.452  -0.380   offset   0.216   0.231
      u_stream_out.out_data_q[1]_reg             3.831   3.452  -0.380   offset   0.215   0.231
      u_stream_out.out_data_q[5]_reg             3.831   3.451  -0.380   offset   0.214   0.231
      u_stream_out.out_data_q[32]_reg            3.831   3.451  -0.380   offset   0.215   0.230
      u_stream_out.out_data_q[29]_reg            3.810   3.448  -0.362   offset   0.194   0.228
      u_stream_out.out_data_q[57]_reg            3.809   3.448  -0.361   offset   0.193   0.228
      u_stream_out.out_data_q[6]_reg             3.828   3.448  -0.380   offset   0.211   0.228
      u_stream_out.out_data_q[63]_reg            3.810   3.448  -0.362   offset   0.194   0.228
      u_stream_out.out_data_q[58]_reg            3.809   3.448  -0.361   offset   0.193   0.227
      u_stream_out.out_data_q[16]_reg            3.828   3.448  -0.380   offset   0.211   0.227
      u_stream_out.out_data_q[7]_reg             3.827   3.448  -0.380   offset   0.211   0.227
      u_stream_out.out_data_q[22]_reg            3.827   3.448  -0.380   offset   0.211   0.227
      u_stream_out.out_data_q[52]_reg            3.816   3.446  -0.369   offset   0.199   0.226
      u_stream_out.out_data_q[53]_reg            3.816   3.446  -0.369   offset   0.199   0.226
      u_stream_out.out_data_q[59]_reg            3.815   3.446  -0.369   offset   0.199   0.226
      u_stream_out.out_data_q[15]_reg            3.815   3.446  -0.369   offset   0.199   0.226
      u_stream_out.out_data_q[26]_reg            3.804   3.444  -0.360   offset   0.188   0.224
      u_stream_out.out_data_q[61]_reg            3.804   3.444  -0.360   offset   0.188   0.223
      u_stream_out.out_data_q[45]_reg            3.805   3.444  -0.361   offset   0.188   0.223
      u_stream_out.out_data_q[47]_reg            3.804   3.444  -0.361   offset   0.188   0.223

At fast the mean is 1.565 ns estimated and 1.362 ns extracted, the worst port register
(``u_cdc.u_sync_req.meta_q``) is 0.115 ns from the mean, and the worst difference against
the mean's own shift is 0.092 ns. The routed clock wire is 285,609 um on 1,757 nets: 16.7%
on Metal2, 50.2% on Metal3, 21.5% on Metal4 and 11.6% on Metal5.

The aim for the global route estimate was 0.15 ns against the extraction per port register,
measured against the mean's own shift, and at slow it reached 0.213 ns, so it is missed.
The same script with its list sorted by that difference (run by hand on the same database)
shows that one register misses it:

::

    u_cdc.u_sync_req.meta_q_reg                3.462   3.279   0.213   offset  -0.154   0.058
    u_stream_in.write_addr_q[0]_reg            3.817   3.293  -0.128   offset   0.200   0.072
    u_stream_in.in_ready_q_reg                 3.819   3.295  -0.128   offset   0.202   0.074
    u_stream_out.done_q_reg                    3.624   3.106  -0.122   offset   0.008  -0.114

(third column here: difference less the mean's shift of -0.396 ns). The request
synchronizer's first flop was estimated 0.154 ns ahead of the mean and came out 0.058 ns
behind it, and every other port register is within 0.128 ns. It was the outlier of release
1.0 too (0.131 ns estimated, 0.278 ns extracted, on placement estimates). Its clock path
has not been traced to the net that the estimate misreads. The global route estimate uses
Metal3 and Metal4 resistance for every clock net, while 16.7% of the clock wire was routed
on Metal2, which is one candidate. The ECO measures the port registers on the extraction
and hangs any group 0.2 ns or more from the mean, and its verdict allows 0.4 ns, so the
skew closes at 0.231 ns against sign-off's 0.5 ns.

Worst paths
-----------

From sign-off's reports of the ``--record`` run (timing/MODE/CORNER/setup.rpt and
hold.rpt), with the clock arrival at each end:

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 48

   * - Mode, check
     - Slack
     - From, to
     - Clocks and what limits it
   * - ``func`` and ``mbist``, setup at slow
     - +0.132 ns
     - ``u_pred.count_q[4]`` to ``u_pred.fa1_addr_q[7]``
     - Launch clock 3.572 ns (behind ``synth_clock_gate_9``), capture 2.932 ns, so the
       skew costs 0.64 ns. The data path is the predictor's slot counter ripple (nor2 and
       inverter pairs, 2.4 ns), a fanout tree of six buffers to the address logic in C1,
       then four wire buffers down to the FA1 address register (1.4 ns, one net of
       437 fF).
   * - ``shift``, setup at slow
     - +3.744 ns
     - ``u_cdc.req_addr_q[1]`` (``pclk``) to ``u_regs.saturation_q[4]`` (``clk``)
     - A crossing bounded by ``set_max_delay`` 9.708 ns with ``-ignore_clock_latency``,
       so no clock arrival enters. The APB address decode to the saturation counters.
   * - ``func`` and ``mbist``, hold at fast
     - +0.052 ns
     - ``u_pred.st0_addr_q[1]`` to ``u_st0.u_macro/A_ADDR[1]``
     - Launch clock 1.303 ns, capture (the SRAM clock) 1.259 ns, against the macro's
       address hold time. This is the macro whose clock came out least early (0.16 ns at
       fast).
   * - ``shift``, hold at fast
     - +0.052 ns
     - ``u_pred.rotation_din_q[40]`` to ``u_regs.table_wdata_q[72]`` (scan input)
     - Launch clock 1.261 ns, capture 1.461 ns, a scan hop between two units, held at
       the repair margin by hold buffers.

Power, IR drop and current density
----------------------------------

Sign-off's power check on the ``workload`` run (typ_1p20V_25C, ``func``, busy span of the
third frame, 3,720,132 to 4,289,301 ns, 100% of 143,080 pins annotated) gives 36.81 mW:
27.01 mW internal, 9.78 mW switching, 0.02 mW leakage, of which the clock network takes
9.74 mW and the SRAMs 9.64 mW. Release 1.0 drew 45.46 mW, with 18.18 mW in its clock
network, and the smaller tree accounts for nearly all of the difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - release_1_1
   * - Static drop, VDD
     - 1.6% at the workload (2% at 1.25 times)
     - 3.49 mV, 0.29% (average 1.36 mV)
   * - Static drop, VSS
     - as VDD
     - 3.70 mV, 0.31% (average 1.34 mV)
   * - Current density at 1.25 times the workload
     - 70% of the LEF's DC limit
     - 37.2%, a VDD Metal1 followpin at (2,594.6, 626.8) um

Tests on the final netlist
--------------------------

All on the final database of the release run, build/be/final/islay_wfc.odb (the ECO's
6_final.odb with the lockup nets named apart), at commit ``4c22800``:

* Sign-off's gatesim check ran all twelve bench runs on the synthesized and on the final
  netlist, each from registers at all ones and at three random seeds, and all passed. Among
  them are the March BIST run (``test=bist``) and the stuck-bit run (``test=bist_stuck
  +sram_stuck=u_gn3.u_macro +sram_stuck_bit=5``), in which the BIST must report a fail.
* Scan shift (signoff/scripts/scan_shift.py, ``make own-scan``) through all eight chains
  of the netlist written from that database, 1,466 bits a chain with ``clk`` and ``pclk``
  at 40 ns in phase: chains 0 to 2 have 709 flops, chains 3 to 7 have 708, chain 6 holds
  the one lockup latch, 5,667 of 5,667 scan flops, every chain passing.
* Four-state reset (signoff/scripts/reset_x.py, ``make own-reset``) on the synthesized and
  the final netlists: ``rst_n`` low for 4 ``clk`` cycles and ``presetn`` for 2 ``pclk``
  cycles, then 1,500 cycles, with no sample of ``in_ready``, ``out_valid``, ``out_last``,
  ``bist_done``, ``bist_fail``, ``pready`` or ``pslverr`` unknown.
* Utilization 51.55%, current density 37.2% and the own scripts' failing cases
  (``make own-tests``) all passed.

Verdicts
--------

``signoff run signoff/islay_wfc.toml --record`` inside ``make signoff`` at ``4c22800``::

    SIGNOFF PASS islay_wfc: 31 passed; not applicable: frozen, levels, record

``signoff run signoff/islay_wfc.toml --release`` at the release commit ``b6304c4``, on the
same build (31 minutes)::

    SIGNOFF PASS islay_wfc: 32 passed; not applicable: frozen, levels

With ``--release`` no pending row would be honoured, and there were none. ``record``
passed 20 of 20 figures against the runs/signoff.csv of the release commit, ``rebuilt``
found the six committed views equal to those of the build, and ``lock`` found the locked
limits unchanged. Every other check gave the same figures as the ``--record`` run.
Release 1.1 is therefore signed off.

Not met or not run
------------------

* The global route estimate of the port registers' clock arrival missed its 0.15 ns aim
  against the extraction at slow (0.213 ns), as above. The ECO's balancing on the
  extraction closes the skew.
* ``u_pred.done_q_reg`` sits in ROW_260, a one-row sliver between the FA and ST macro rows,
  where no diode fits. Its relay net needed the ECO's second round to clear its antenna
  ratio.
* The kit's extra DRC rules and density were not run. The SPEF and SDC views were not
  compared line by line with sign-off's own.
