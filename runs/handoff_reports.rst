Hand-off reports: IR drop and current density at the peak workload
==================================================================

``make handoff-reports`` copies the static IR drop of each rail and the current density of
every supply wire and via into build/be/views/reports, beside the other hand-off views. The
IR figures are sign-off's own (one OpenROAD psm run per rail in build/signoff/islay_wfc/ir),
and the current densities come from signoff/scripts/current_density.py on the currents of
those runs. This record holds the figures of the reports now in that folder, which were
written from sign-off run signoff_run3 on the final database of route_run3 after the grid
step of commit ad4d29b. The block is not signed off, and a new run replaces the figures
below.

The reports were written again from signoff_run4 on route_run6. There the workload's
power is 44.4 mW, the worst drop 0.68% on VDD (8.18 mV) and 0.61% on VSS (7.33 mV), and
the worst current density at 1.25 times 69.0% of the DC limit, on a VSS Metal1 followpin
at (2650.34, 631.26) um under the R3 read registers, against a limit of 70%. The tables
below still hold the figures of signoff_run3.

Workload and power
------------------

Sign-off takes the activity from the testbench run named in the ``[power]`` table of
signoff/islay_wfc.toml (``test=workload``), between the times that the run prints as
``busy_start_ns`` and ``busy_end_ns``. The workload run sends three frames of uncorrelated
full-scale phase (every sample an independent 16-bit value) with random full-scale gains,
one frame every 68,000 ``clk`` cycles, which is the full 1.5 kHz rate. ``in_valid`` stays
high through each frame and ``out_ready`` stays high throughout. The window is the busy span
of the third frame, from its last input beat to its last output beat, so the frame's own
input beats and the idle time between frames are left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Window
     - 3,720,132 ns to 4,289,301 ns (569,169 ns, 58,629 cycles of 9.708 ns)
   * - Corner and mode
     - typ_1p20V_25C, ``func``, ``clk`` at 9.708 ns and ``pclk`` at 40 ns
   * - Total power
     - 43.28 mW
   * - Internal, switching, leakage
     - 32.60, 10.66 and 0.02 mW
   * - Clock network, SRAMs
     - 16.10 and 9.64 mW
   * - Pins annotated with activity
     - 100% of 145,172

The activity comes from a simulation without cell delays, so glitch power is left out.

Static IR drop
--------------

Each rail is solved with its five TopMetal1 taps as ideal sources at the workload's power.
The limit is 2% at 1.25 times that power, and since static drop is linear in current that
is 1.6% at the workload's own power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At 1.25 times
     - Average drop
     - Where (um, die coordinates)
   * - VDD
     - 8.27 mV (0.69%)
     - 0.86%
     - 2.54 mV
     - ``clkbuf_3_7_2_clk_regs`` at (2018.64, 627.99)
   * - VSS
     - 7.12 mV (0.59%)
     - 0.74%
     - 2.54 mV
     - ``clkbuf_4_12_0_clk_regs`` at (2060.88, 624.09)

Both worst points lie in C2 about 23 um south of FB0's pin edge, where the flow places the
read registers of the frame buffers. The drop of the chip grid down to the taps is not
included.

Current density
---------------

The currents of both psm runs are scaled by 1.25 and compared with 70% of the
DCCURRENTDENSITY of each layer in the kit's technology LEF (sg13g2_tech.lef). The check
passes. The worst segment or via array of each layer:

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 16 10 40

   * - Net
     - Layer
     - DC limit
     - Worst
     - Of limit
     - Where (um)
   * - VDD
     - Metal1
     - 1 mA/um
     - 0.5356 mA/um
     - 53.6%
     - (2601.84, 627.48), 0.26 um wide
   * - VDD
     - Via1 to Via4
     - 0.4 mA/cut
     - 0.0521 mA/cut
     - 13.0%
     - stack at (2399.07, 627.39), 4 cuts each
   * - VDD
     - Metal4
     - 2 mA/um
     - 0.1166 mA/um
     - 5.8%
     - (335.39, 1979.52), 2.81 um wide
   * - VDD
     - Metal5
     - 2 mA/um
     - 0.2414 mA/um
     - 12.1%
     - (2398.51, 627.48), 0.2 um wide
   * - VDD
     - TopVia1
     - 1.4 mA/cut
     - 0.0521 mA/cut
     - 3.7%
     - same stack, 4 cuts
   * - VDD
     - TopMetal1
     - 15 mA/um
     - 0.3497 mA/um
     - 2.3%
     - (1038.97, 2077.12), 24 um wide
   * - VSS
     - Metal1
     - 1 mA/um
     - 0.5362 mA/um
     - 53.6%
     - (2182.45, 623.70), 0.235 um wide
   * - VSS
     - Via1 to Via4
     - 0.4 mA/cut
     - 0.0427 mA/cut
     - 10.7%
     - stack at (1514.87, 631.17), 4 cuts each
   * - VSS
     - Metal4
     - 2 mA/um
     - 0.0635 mA/um
     - 3.2%
     - (1976.81, 1929.52), 2.81 um wide
   * - VSS
     - Metal5
     - 2 mA/um
     - 0.1979 mA/um
     - 9.9%
     - (1514.32, 631.26), 0.2 um wide
   * - VSS
     - TopVia1
     - 1.4 mA/cut
     - 0.0427 mA/cut
     - 3.0%
     - same stack, 4 cuts
   * - VSS
     - TopMetal1
     - 15 mA/um
     - 0.3318 mA/um
     - 2.2%
     - (1068.97, 2067.12), 24 um wide

The worst wires are Metal1 followpins in the same rows south of FB0 and FB1 as the worst
drop. The report has no Metal2 or Metal3 row, because the grid has no wires on them and its
via stacks only pass through, and TopVia2 and TopMetal2 are not used.

How the limits are read
~~~~~~~~~~~~~~~~~~~~~~~

The script takes every routing and cut layer of the technology LEF with a single value in
``DCCURRENTDENSITY AVERAGE``, and stops on a layer given as a table. On a routing layer the
value is in mA per um of wire width, and the width of a segment is that of the narrowest
supply shape under its midpoint. That is the wire's width for current along a strap, and
errs on the safe side for current across one. On a cut layer the value is taken as mA per
cut, so the kit's 0.4 on Via1 to Via4 and 1.4 on TopVia1 are limits per via. The kit's
process specification gives the same figures in mA per via (SG13G2 Process Specification,
Section 2.15, Maximum Current Densities), for 11 years at 105 C. psm models a via array as
one connection per cut and merges nodes within half the layer's node pitch, so the script
shares each connection's current over the arrays within that reach of both its nodes, and
each array's current evenly over its cuts.

Not covered
-----------

The reports rest on the typical corner's power and on the kit's SRAM Liberty for the
macros' share. The current through each tap, the drop of the chip grid above the taps and
the inside of the SRAMs were not analysed. build/own/current/report.txt, where ``make
own-current`` writes, holds at present the expected failure of that target on a missing
IR folder, so the figures above come from the copy in build/be/views/reports.
