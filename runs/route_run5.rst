Run 5: new BIST broadcast and scan chains across a macro row (stopped in global routing)
======================================================================================

Run 5 was the first rebuild from synthesis after the RTL change of commit ``36d2665``
(one BIST broadcast register per macro row), with flip-flops kept apart in synthesis, the
grid clearance at the grid stage, and the clock-tree step that balances every port
register. It started from a clean checkout of commit ``36fcc47`` with an empty build
folder, as ``make signoff`` does.

Synthesis gave 30,004 cells without buffers and ties, with 5,667 flip-flops, and
sign-off's rtl check passed on the synthesized netlist, which it had failed since
route_run1. The grid step removed three followpin stacks (FLW-0983, at x 1,264.27 um).
Placement ended at -0.01 ns of setup slack at slow (place_run6: +0.010). The clock-tree step
counted 170 port registers on ``clk`` and 87 on ``pclk``, hung 15 leaf buffers, and put
1,366 hold buffers in after the tree.

Global routing did not converge::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 13/30

The congestion report of iteration 20 held 1,514 congested cells, 89% of them vertical,
all in y 600 to 1,000 um (row R3) and most between x 1,400 and 2,200 um. The nets most
often named were scan data nets such as ``net8857``, which joins
``u_st0.dout_q[58]_reg/SCD`` at (758, 1,349) um, above R2, to a buffer at (758, 619) um,
under R3. So the scan chain ran from a register under R3 straight to one above R2.

The cause was in the stitch script. Each chain takes a band of flip-flops by height and
orders each half of the band by x alone. Chain 4's band held SRAM read registers both
under R3 and above R2, which are placed beside their macros' pins, so the chain crossed
R3 and R2 at almost every step. Counted on run 5's global placement, chain 4 had 349 hops
of more than 300 um in height, and the other chains none. route_run3 had escaped this
because its bands happened not to straddle the macro rows.

Fix (commit ``396476e``): a gap of more than 100 um in height now starts a new group within
the band, and each group is walked east and back west before the next, so a chain crosses
a macro row once, at the west end. On the same global placement chain 4 then had one such
hop. The stitch now logs that count for each chain. We stopped run 5 after 13 extra
iterations, and the next run started from a clean checkout again.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_run4
     - route_run5
   * - BIST broadcast
     - one register, 64 data bits
     - one per macro row, 2 data bits
   * - Chain 4 hops over 300 um in height
     - not counted
     - 349
   * - Congestion over R3 at global route
     - 7,812 units of overflow (iteration 15)
     - 1,514 congested cells (iteration 20)
