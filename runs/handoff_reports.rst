Hand-off reports: IR drop and current density at the peak workload
==================================================================

``make handoff-reports`` copies the static IR drop of each rail and the current density of
every supply wire and via into build/be/views/reports, beside the other hand-off views. The
IR figures are sign-off's own (one OpenROAD psm run per rail in build/signoff/islay_wfc/ir),
and the current densities come from signoff/scripts/current_density.py on the currents of
those runs. ``make signoff`` writes both reports at its end, so this record holds the
figures of the release run, release_1_1, on its final database.

The grid of this run has 29 TopMetal1 strap pairs. The 14 pairs midway between the tap
pairs were added because the record of route_run6 in runs/ showed the current density of a
Metal1 followpin under the R3 read registers close to its limit.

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
     - 3,720,132 ns to 4,289,301 ns
       (58,629 cycles of 9.708 ns)
   * - Corner and mode
     - typ_1p20V_25C, ``func``, ``clk`` at 9.708 ns and ``pclk`` at 40 ns
   * - Total power
     - 36.81 mW
   * - Internal, switching, leakage
     - 27.01, 9.78 and 0.020 mW
   * - Clock network, SRAMs
     - 9.74 and 9.64 mW
   * - Pins annotated with activity
     - 100% of 143,080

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
     - 3.49 mV (0.29%)
     - 0.36%
     - 1.36 mV
     - hold11895, (1,320.2, 627.8)
   * - VSS
     - 3.70 mV (0.31%)
     - 0.39%
     - 1.34 mV
     - wire13034, (2,404.2, 624.1)

The drop of the chip grid down to the taps is not included.

Current density
---------------

The currents of both psm runs are scaled by 1.25 and compared with 70% of the
DCCURRENTDENSITY of each layer in the kit's technology LEF (sg13g2_tech.lef), and the
script fails if any segment or via array goes over that share. The table gives the worst
segment or via array of each layer as a share of its DC limit. The report itself also gives
the current and the place of each.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Layer
     - DC limit
     - VDD, worst of limit
     - VSS, worst of limit
   * - Metal1
     - 1 mA/um
     - 37.2%
     - 31.4%
   * - Via1 to Via4
     - 0.4 mA/cut
     - 6.1%
     - 7.1%
   * - Metal4
     - 2 mA/um
     - 5.1%
     - 2.4%
   * - Metal5
     - 2 mA/um
     - 7.6%
     - 6.6%
   * - TopVia1
     - 1.4 mA/cut
     - 1.7%
     - 2.0%
   * - TopMetal1
     - 15 mA/um
     - 2.0%
     - 1.9%

The worst segment of all is on a VDD Metal1 followpin at (2,594.6, 626.8) um, at the top
of C2 below row R3. Release 1.0 had 44.1% on a VSS followpin, with 45.5 mW.
The report has no Metal2 or Metal3 row, because the grid has no wires on them and its via
stacks only pass through, and TopVia2 and TopMetal2 are not used.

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
the inside of the SRAMs were not analysed. In ``make signoff`` the own checks write the
current-density report into build/own/current/report.txt from sign-off's IR folder, and
``make handoff-reports`` copies it beside the IR reports.

A failed run leaves no report
-----------------------------

``make own-current`` now removes its report first and writes it only when the script
passes, and ``make handoff-reports`` clears its folder before it copies. Both were tried
once on a stale report: a copy of release_1_0's current-density report, then
``make own-current`` with an IR folder that held nothing.

::

    == make own-current with no IR results
    FAIL: cannot run: no current file /var/cache/islay/stale/no_ir/VDD.current.csv
    CURRENT DENSITY FAIL
    make: *** [signoff/Makefile.own:57: own-current] Error 1
    == make handoff-reports
    cp: cannot stat '/var/cache/islay/stale/own/current/report.txt': No such file or directory
    make: *** [Makefile:40: handoff-reports] Error 1

``make own-checks`` also runs every check and prints a line for each, whatever an earlier
one gave. On release_1_0's final database with the same empty IR folder it printed:

::

    OWN own-scan: pass
    OWN own-reset: pass
    OWN own-current: FAIL
    OWN own-util: FAIL
    OWN own-tests: FAIL

own-util failed on release_1_0's 52.61%, and own-tests on the missing IR results.
