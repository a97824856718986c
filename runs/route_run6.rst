Run 6: the rebuild of the closure, from a clean checkout
=======================================================

Run 6 is the rebuild that the closure called for, with every fix found so far: the BIST
broadcast register per macro row and flip-flops kept apart in synthesis, the grid clearance
at the grid stage, the clock-tree step over every port register on both clocks, scan
chains ordered by row groups, and the ECO repeated on fresh extractions. It started with
``make signoff`` from a clean clone of commit ``396476e`` with an empty build folder.

How it ran
----------

The run did not go through in one command, and the steps are given here as they happened.

#. ``make signoff`` at ``396476e`` built synthesis, scan, the floorplan and placement,
   the clock tree, and stopped in the global-route hook with EST-0104 (``inconsistent
   parasitics state``) at the repair_design that followed the antenna repair. The hook
   went back to antenna repair alone (commit ``29cc584``).
#. While placement ran, commits ``60b9aa8`` (the ECO in two rounds) and ``22159c5`` (views
   per mode) were pulled into the clone. A second ``make signoff`` after the hook fix started
   placement again, because the pin order document had changed (its south table did not
   change, and the floorplan check of the new document passed on run 6's placement). It was
   stopped at once, and the back end was run from the placed database with ``make
   flow-final flow-views`` and the rest of the ``make signoff`` recipe.
#. Global routing and detailed routing ran clean. In the first ECO round the routed,
   extracted layout showed 2.25 ns of slew on u_mbist's gated clock. Commit ``a01e006``
   added the gate step to the ECO script, which the second round used.
#. The second round mended the slew but left -0.77 ns of hold. The ECO became three rounds
   (commit ``819dcf8``), and the third round was run by hand with the Makefile's commands
   before ``make`` took over again for the report, GDS, views and sign-off.

So the layout is not yet the result of one ``make signoff`` at one commit. A clean rerun
at the final commit would also run the gate step in the first ECO round.

Figures by stage
----------------

Synthesis gave 30,004 cells without buffers and ties and 5,667 flip-flops, and sign-off's
rtl check passes on that netlist. Placement took 23 minutes on 4 threads and ended at
-0.01 ns of setup slack at slow. Each scan chain now crosses a macro row at most once::

    [INFO FLW-0945] chain 4: 708 flops, from u_fft.din_q\[32\]_reg to u_st0.dout_q\[0\]_reg, 1 hops over 300 um in height

The clock-tree step (4.3 minutes) counted 170 port registers on ``clk`` and 87 on
``pclk``, hung 16 leaf buffers, and left the worst port register 0.16 ns from the mean at
slow and 0.24 ns at fast. The register latency is 5.01 ns at slow and 2.45 ns at fast, and
every SRAM clock lies 0.77 to 1.00 ns early at slow. 1,386 hold buffers went in.

Global routing (17.8 minutes) needed 13 extra iterations and ended with no overflow::

    Total          3253798        551049           16.94%             0 /  0 /  0

Its congestion report held 4,334 congested cells at iteration 5 (2,215 of them in row R3,
y 600 to 1,000 um) and 2 at iteration 10, against 7,812 units of overflow at iteration 15
in route_run4 and 1,514 cells at iteration 20 in route_run5. The repair at global route
took setup from -0.749 to +0.062 ns and hold to +0.100 ns, both with the flow's margins,
and the antenna repair added 67 diodes. Detailed routing took 38.8 minutes and ended with
no violation.

The timing ECO
--------------

.. list-table:: Flow's figures on the extracted layout, corner-scaled (ns)
   :header-rows: 1

   * - Stage
     - Setup, worst
     - Hold, worst
     - Misses that mattered
   * - Routed, before the ECO
     - -0.20
     - -0.19
     - 2.25 ns of slew on u_mbist's gated clock; clock leaf fanout 20 and 13
   * - After round 1 (32 min)
     - -0.13
     - +0.02
     - the same clock slew; 36 diodes added after the slew repair
   * - After round 2 (17 min)
     - +0.04
     - -0.77
     - the gate buffer moved the C2 branch of u_mbist's tree early
   * - After round 3 (29 min)
     - +0.01
     - +0.05
     - 13 slew pins over 1 ns (worst 1.64), clock leaf fanout 20 and 13

The mbist clock is the new weak point. Each macro row now has its own BIST registers, so
u_mbist's one clock gate clocks registers both in C1 and in C2, and the tree builder left
the gate (an sg13g2_slgcp_1) driving a delay buffer 740 um away across R2 and R3::

    u_mbist.gated_clk (3 pins): delaybuf_131_clk/A (sg13g2_buf_16) at (1073, 623)
      clkbuf_regs_2_clk/A (sg13g2_buf_16) at (1116, 1360)  u_mbist.u_cg.u_icg/GCLK at (1112, 1364)

The ECO's gate step mended that slew, but the C2 branch then arrived about 1.06 ns before
the mean at slow, which puts ``u_mbist.done_q`` (behind ``bist_done``) outside the port
skew limit, and two leaf buffers of the same gated tree drive 20 and 13 registers. The fix
belongs at the clock-tree step (a buffer below the gate per macro row before the tree is
balanced), which means a new run from the clock tree.

Sign-off
--------

Sign-off (``signoff run signoff/islay_wfc.toml --record``, run signoff_run4, 49 minutes on
the final database) gave::

    SIGNOFF OPEN islay_wfc (not signed off): 28 passed; open: clocks, electrical; not applicable: lock, frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_run3 (route_run3)
     - signoff_run4 (route_run6)
   * - Setup slack, func and mbist, slow / typical / fast (ns)
     - +0.006 / +2.715 / +3.713
     - +0.013 / +2.584 / +3.627
   * - Setup slack, shift (ns)
     - +2.855 / +5.627 / +7.171
     - +3.747 / +6.124 / +7.462
   * - Hold slack, every mode, slow / typical / fast (ns)
     - +0.058 / +0.097 / +0.040
     - +0.121 / +0.078 / +0.046
   * - rtl (final netlist against the RTL)
     - not matched
     - pass
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30 (86.7%)
   * - Port skew, worst (limit 0.5 ns)
     - 0.511 ns
     - 1.064 ns (u_mbist.done_q)
   * - Clock pin slew at typical (limit 150 ps)
     - 83 ps
     - 794 ps (43 pins of u_mbist's tree)
   * - Pins over the slew limit at slow
     - 33 (worst 2.005 ns)
     - 15 (worst 1.636 ns)
   * - Capacitance, fast-corner SRAM pin slew
     - 309 fF, 0.408 ns (open)
     - pass, pass
   * - IR drop VDD / VSS, power
     - 0.69% / 0.59%, 43.3 mW
     - 0.68% / 0.61%, 44.4 mW
   * - Current density at 1.25 times (limit 70%)
     - 53.6%
     - 69.0% (VSS Metal1 at (2650, 631) um, under R3)
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean

The own scripts passed on the final netlist: scan shift through all eight chains (708 to
709 flops, 5,667 of 5,667 scan flops), the four-state reset check on both netlists,
utilization 52.49%, current density, and each script's own failing cases. The bench's
twelve runs, bist_stuck included, passed on both netlists (gatesim, 24 items).

Setup and hold now hold in every mode at both corners with more margin than route_run3,
and the rtl and mutants checks pass. What remains comes from u_mbist's clock tree and
from the last antenna repair. Current density rose to 69.0%, close to its 70% limit, on a
Metal1 followpin under the R3 read registers; it passes, but it leaves little room.
