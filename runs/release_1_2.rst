Release 1.2
===========

Release 1.2 of ``islay_wfc`` comes from run release_1_2, one uninterrupted ``make signoff``
in a clean clone of commit ``dffb1a8`` with an empty build folder. It is the first layout
with the command limit and the mended ready flag, built from RTL by the same flow as
release 1.1. The command limit ECO on release 1.1's routed block (runs/eco_cmd_limit_tries.rst)
is not part of it.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout dffb1a8
    ln -s /var/cache/<empty folder> build      # a new, empty folder
    make signoff                                 # back end pinned to CPUs 7-14, 8 threads

    git pull                                     # the release commit, same build
    make own-checks OWN_FINAL_ODB=build/be/final/islay_wfc.odb OWN_LAYOUT=build/be/final/islay_wfc.odb \
      OWN_IR_DIR=build/signoff/islay_wfc/ir
    signoff run signoff/islay_wfc.toml --release

``make signoff`` ran sign-off with ``--record`` (``SIGNOFF PASS``) and then the own scripts.
All of them passed except the scan shift script's self-test, whose ``flop_moved`` case
reported ``NOT CAUGHT (passed)``. The case moves one flop from chain 0 to chain 1 and
expects the check to call the chains unbalanced. In this netlist chain 0 had 713 flops and
chain 1 had 712, so the move left them at 712 and 713, still balanced, and the check was
right to pass. The same case had passed on release 1.1, whose chains 0 and 1 had other
lengths. Commit ``6db822d`` moves the flop from a shortest chain to a longest other one
(711 and 714 here), so the case is a bad input on any netlist. The release commit has
that fix, and ``make own-checks`` ran again at it on the same build (below). The other own
scripts, the IR and current reports and the views were not touched.

Starts
------

Three starts were made, and only the last ran uninterrupted to the end.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Start
     - Commit
     - What happened
   * - 1, 16:51 UTC
     - ``c030bb8``
     - Stopped by hand in synthesis. A trial placement of an uncommitted draft of that RTL
       (the same limiter, the ready-flag mend with 20 quiet cycles) had the
       ``out_limited_q`` path at +0.055 ns with ideal clocks at slow, 1.0 ns of it in the
       sign's fanout to the ones' complement key. Fix ``eee875c``: both compares are made
       before the sign selects one.
   * - 2, 16:52 UTC
     - ``eee875c``
     - Stopped by hand in global placement, to write CMD_LIMIT with a plain enable
       (``dffb1a8``) in place of the AND-OR hold that had served the ECO.
   * - 3, 16:57 UTC
     - ``dffb1a8``
     - The release run. ``make signoff`` exited 1 at 21:45 UTC, after sign-off had passed, because the scan shift self-test
       failed (below).

Runtimes
--------

From the times the stage files were written (flow through placement on 4 threads, back end
on 8 threads pinned to CPUs 7 to 14, sign-off on 15 cores). The machine also ran CI, bench
checks and a copy of an ECO round on CPUs 0 to 6 during the back end, so these are longer
than release 1.1's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement, floorplan, grid and placement
     - 27
   * - Clock tree with its hold repair
     - 9
   * - Global route with its repairs and antenna repair
     - 15
   * - Detailed route, fill and report
     - 41
   * - Timing ECO, rounds 1, 2 and 3 with their extractions
     - 39, 35 and 38
   * - Report, GDS merge, views and records
     - 17
   * - Sign-off (``--record``)
     - 52
   * - Own scripts and hand-off reports
     - 12

Figures by stage
----------------

The flow times its own constraints (flow/constraints/flow.sdc) at the slow corner for setup
and at both corners for hold. Sign-off times each mode on its own, at the end.

.. list-table:: Flow's own figures (ns)
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Stage
     - Setup, worst
     - Hold, worst
     - Overflow
     - Router violations
   * - Placement, ideal clocks (flow/scripts/placed_timing.tcl, func)
     - +0.290
     - not timed
     -
     -
   * - Tree step after its repair (placement estimates, 1,229 hold buffers)
     - -0.50
     - -0.33
     -
     -
   * - Global route after its repairs (381 more hold buffers)
     - +0.06
     - +0.10
     - 0
     -
   * - Detailed route
     - not timed
     -
     -
     - 0
   * - Routed and extracted, the ECO's input
     - -0.13
     - -0.04
     -
     -
   * - ECO round 1 (MISSES on 1 antenna net)
     - +0.107
     - +0.025
     -
     -
   * - ECO round 2 (MISSES on the same net)
     - +0.105
     - +0.030
     -
     -
   * - ECO round 3 (CLEAN)
     - +0.093
     - +0.029
     -
     - 0, antenna 0

The three verdicts were::

    ECO MISSES: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.107 ns, hold 0.025 ns, 95 diodes, 1 antenna nets (antennas over), port skew 0.172 ns (clean), 0 clock pins hung
    ECO MISSES: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.105 ns, hold 0.030 ns, 97 diodes, 1 antenna nets (antennas over), port skew 0.174 ns (clean), 0 clock pins hung
    ECO CLEAN: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.093 ns, hold 0.029 ns, 99 diodes, 0 antenna nets (antennas clean), port skew 0.174 ns (clean), 0 clock pins hung

The antenna net of rounds 1 and 2 was ``clk_relay_net_47``. The clock tree put its relay
buffer at the midpoint towards ``u_fb1``'s ``A_BIST_CLK``, over the macro, and the legalizer
moved it to the macro's north side, so the wire to the pin on the south edge runs about
800 um of Metal3 round the row (ratio 389 against 200 on Metal3 after round 2, with five
diodes beside the pin that join the wire above Metal3). Round 3's diodes mended it. Commit
``8663d0b`` adds one more ECO round for a net still over the ratio after the last round,
which buffers it with a buf_16 beside each macro pin. On a copy of round 2's database that
round gave ``ECO CLEAN`` (setup 0.094 ns, hold 0.029 ns, 0 antenna nets); the release run
did not reach it, and rounds 1 to 3 are the same with or without it.

Synthesis gave 30,764 cells without ABC's buffers (37,554 with them), 5,697 flops and 68
clock gates, against 30,004, 5,667 and 66 in release 1.1. Sign-off counts 30,753 cells.

Sign-off by mode and corner
---------------------------

From the report of the ``--record`` run (ns, worst of each; TNS is 0.00 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.093 / +3.166 / +4.054
     - +0.196 / +0.103 / +0.029
   * - ``mbist``
     - +0.093 / +3.166 / +4.054
     - +0.196 / +0.103 / +0.029
   * - ``shift``
     - +4.569 / +6.618 / +7.791
     - +0.196 / +0.103 / +0.029

The worst setup paths at slow are in the predictor: ``u_pred.count_q[4]`` to
``u_pred.fa0_addr_q[7]`` (+0.093 ns) and ``u_pred.fa1_addr_q[7]`` (+0.112 ns), then three
paths into ``u_pred.fa0_din_q`` (+0.42 to +0.74 ns). The command limit's output path
(``u_stream_out.upper_read_q`` to ``out_data_q`` and ``out_limited_q``) is not among the
five worst setup paths that sign-off lists, so it has more than 0.74 ns.

Verdicts
--------

``signoff run signoff/islay_wfc.toml --record`` in the release run::

    SIGNOFF PASS islay_wfc: 31 passed; not applicable: frozen, levels, record

Its figures went to runs/signoff.csv: power 37.024 mW over the workload's busy span,
setup +0.093 ns, hold +0.029 ns, 48,595 timed endpoints, 29 exceptions. The own scripts in
that run: scan shift, reset, current density and utilization passed, and own-tests failed
on ``flop_moved`` as above. ``make own-checks`` at the release commit on the same build::

    OWN own-scan: pass
    OWN own-reset: pass
    OWN own-current: pass
    OWN own-util: pass
    OWN own-tests: pass

with ``flop_moved: fails as it must (chains are unbalanced: 711 to 714 flops)``. Chains are
712 to 713 flops, utilization 51.75%, and the worst supply current density 39.4% of the
limit at 1.25 times the workload (a VSS Metal1 followpin at (1,282, 639) um).

``signoff run signoff/islay_wfc.toml --release`` at the release commit ``a9d8341``, on the
same build, after ``make own-checks``::

    SIGNOFF PASS islay_wfc: 32 passed; not applicable: frozen, levels

It ran the bench of the release commit, with the drain cases of ``bist``: line and branch
coverage 99.3% and 98.6%, mutants 86.7% (26 of 30) and 90% in control logic (18 of 20),
against 98.8%, 98.2% and 85% (17 of 20) in ``--record`` at ``dffb1a8``. The control survivor
that the drain cases catch is the ``frame_ready`` arm of ``BIST_QUIET`` in the logic of
``frame_release_q``. The views in build/be/views were compared with those of the release
commit by ``cmp`` before the run and are byte-identical. The run took 62 minutes on 15 cores
beside CI.
