First placement, two lanes
==========================

The first full run of the flow on the RTL, at two lanes (47,491 cells from synthesis,
6,100 flops), went through the floorplan, grid, scan flops, global placement without timing
drive, chain stitching, ``repair_design`` and detailed placement. It decided the outline and
showed where the constraints and the RTL fall short.

Outline
-------

Utilization counts standard cells and macros over the core. The eleven SRAMs take
2,903,408 um2. The cells came to 616,542 um2 without ABC's buffers, scan flops add 14.5 um2
each (``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``, 88,500 um2 in all), and the tie cells
on the reset pins of flops without reset add about 34,000 um2: the floorplan step reported
739,255 um2 of cells. The clock tree, timing and hold repair add 15 to 20% on IHP, so we
size for 858,000 um2 of cells, and the core for 52% needs (2,903,408 + 858,000) / 0.52 =
7.23 mm2.

The width follows from row R3: a 40 um keep-out at the west edge, four macros of 784.48 um,
two 20 um gaps and the 144 um channel make 3,361.9 um. The core is 3,408.00 um wide
(7,100 sites) and 564 rows, or 2,131.92 um, high, 1.60:1 and 7.27 mm2. The die adds
10.08 um on the west and 11.34 um on the south, and is 3,428.25 x 2,154.60 um, so that a
tenth and a thirtieth of its width fall on the 5 nm grid for the taps.

=============  =================  ==============================================
Row            y in die (um)      Contents
=============  =================  ==============================================
South band     11.34 to 347.80    IBUF (MX), pins north, at a quarter of the core
C2             347.80 to 650.16   FFT lanes, frame-buffer ports, output
R3             650.16 to 986.62   FA0, FA1, 144 um channel, FB0, FB1 (R0)
gap            986.62 to 1005.48  blocked: pinless edges of R3 and R2
R2             1005.48 to 1341.94 ST0, ST1 (MX), pins north, at the west
C1             1341.94 to 1806.80 predictor, APB, registers, BIST
R1             1806.80 to 2143.26 GN0 to GN3 (R0), pins south, 61.3 um apart
=============  =================  ==============================================

Results
-------

The gate passed in the flow's own mode and in shift, and failed in the functional and BIST
modes::

    Warning: There are 8 unconstrained endpoints.
      u_fa0.dout_q[17]_reg/SCD

A false path from ``scan_in`` left the first flop of each chain with no check, so those
modes now allow the 20 ns budget three core cycles instead. Chain 7 ended on
``u_cdc.req_wdata_q[4]``, whose crossing bound then covered the path to ``scan_out[7]``
(-11.97 ns in shift). The stitching no longer ends a clock domain's part of a chain on a
crossing register. The lockup latches' hop into pclk was timed as a crossing in the
functional modes (-1.85 ns) and is now bounded like the others.

Placed timing at the slow corner, with 5% derates and 0.29 ns setup uncertainty, ideal
clocks:

=====  ==============  ===========  ======================
Mode   Setup WNS (ns)  TNS (ns)     Cell utilization
=====  ==============  ===========  ======================
func   -2.366          -31.754      0.511 (807,279 um2)
mbist  -2.366          -31.754
=====  ==============  ===========  ======================

The worst path runs from ``u_pred.count_q[0]`` to ``u_pred.fa0_din_q[1]``: 20 cells, of
which nine are buffers of the slot decode's fanout (the select of all 64 write-data bits),
and a ``sg13g2_nor3_1`` at the end that drives 0.10 pF across to the register (1.64 ns,
2.0 ns slew). The register sits by FA0's pins in C2 and its logic in C1, so the wire
crosses the channel. The RTL can register the decoded slot one cycle earlier, or copy the
slot counter for each half of the word. The placement then had no timing drive and no
repair.

Global placement took 128 s, ``repair_design`` 424 s and detailed placement 56 s.
