Placement with setup repair, one lane
=====================================

Timing-driven global placement took 682 s, over half the time CI allows the flow. These
runs go back to plain routability-driven placement and keep the setup repair after detailed
placement, which is what the flow now does.

The first attempt stopped in the chain stitching::

    [ERROR FLW-0947] chain 5 has no plain pclk flop to end on

The few pclk flops of that band were all crossing registers and synchronizer stages. All
pclk flops now go into the one chain whose band holds their median height, and that chain
takes as many clk flops fewer. The design then has one lockup latch and one passage from
the clk tree to the pclk tree. The second fault was in the taps: the VDD taps had no
TopVia1 under them, since the last Metal5 pair of the band put only its VSS strap below
the 24 um pin. The taps are now 40 um long and have 140 (VDD) and 280 (VSS) cuts each. The
lockup bound, which the floorplan's constraints could not name, is now applied again after
detailed placement, so that the repair and every later stage see it.

Results
-------

The last run (``place_ci``) went through ``flow/ci.sh`` as CI runs it, with the synthesis
already up to date. Placed timing at the slow corner, 5% derates, 0.29 ns setup uncertainty,
ideal clocks:

========================  ==========  ==========  ==========  ==========  ===========
Run                       func WNS    func TNS    mbist WNS   shift WNS   Hold WNS
========================  ==========  ==========  ==========  ==========  ===========
``place_timing_driven``   +0.553      0.000       +0.553      +3.807      -0.700
``place_repair``          -0.038      -0.038      -0.038      +2.840      -0.708
``place_ci``              -0.038      -0.038      -0.038      +2.840      -0.708
========================  ==========  ==========  ==========  ==========  ===========

Both repair runs gave the same database (same cells, 685,230 um2, same slack), so the
pinned thread count repeats. The one failing endpoint is in the butterfly::

    Startpoint: u_fft.g_lane[0].u_lane.diff_im_q[3]_reg
    Endpoint: u_fft.g_lane[0].u_lane.product_ir_high_q[23]_reg
    -0.038   slack (VIOLATED)

It is the 17x16 product in one cycle: 40 cells, of which four buffers fan the operand bit
out to the partial products (2.2 ns) and a chain of nine ``sg13g2_a21o_1`` forms the carry
of the final adder (2.0 ns). Splitting the product over two cycles, or copying the operand
register for each half of the array, gives margin.

The gate passed in all four modes, the floorplan and scan check passed (eight chains of 697
and 698 flops, one lockup latch, utilization 0.494), and its seven failing cases failed as
they should. Sign-off's early run passed lock, constrained and exceptions and failed sdc
for the port entries that the configuration lacks (see ``place_timing_driven``).

Stage times of ``place_ci`` on four threads: floorplan 10 s, macros 1 s, rows 1 s, grid
4 s, global placement with stitching 246 s, ``repair_design`` 451 s, detailed placement and
setup repair 51 s, 797 s to the placed database. Synthesis takes 55 to 60 s and the scan
flops 10 s on top, the gate 60 s, the floorplan check 15 s and sign-off's early run 55 s:
about 17 minutes for the flow's part of CI.

Not run
-------

Clock tree, hold repair, global and detailed routing, and any check at the fast corner.
The routability estimate of global placement again reported about a quarter of its tiles
over capacity, mostly over the macros. Hold figures above are with ideal clocks.
