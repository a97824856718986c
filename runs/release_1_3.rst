Release 1.3
===========

Release 1.3 of ``islay_wfc`` puts an antenna diode beside every SRAM pin. The RTL, the
constraints, the floorplan and the placement are those of release 1.2. A build of
release 1.2 from commit ``b68bc7d`` had two SRAM address nets over the antenna ratio in
the GDS, once the wire and gates inside the macros were counted and a diode was counted
only from the metal that joins it:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Cumulative ratio
   * - ``u_st0.u_macro/A_BIST_ADDR[1]``
     - ``net13735``
     - 224 on Metal3, against 200
   * - ``u_gn1.u_macro/A_ADDR[5]``
     - ``net10447``
     - 221 on Metal4, against 200

check_antennas, in the flow and in sign-off, passed both, since the SRAM abstract has no
wire or gate inside the macro. The kit's own antenna deck passes them too, because it counts
a diode on the net even where only a higher metal joins it.

Fix
---

flow/scripts/macro_diodes.tcl gives every SRAM input an ``sg13g2_antennanp`` just outside
the macro edge beside it, and every gate that an SRAM output drives one beside it. The
tree step places them after its repair, ahead of global routing. The routing step and each
ECO round add a diode to any such pin that a repair has moved to another net, which they
recognize by the pin name that each diode carries as a property. The timing ECO splits a net
whose gates and diodes together exceed 8, as repair_design counts them, and keeps each diode
with its nearest gate. ``make own-antenna`` (signoff/scripts/antenna_strict.py) checks the
final GDS with a copy of the kit's deck, made at run time, that counts a diode only from
the metal that joins it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Commit
     - What happened
   * - antenna_1
     - ``db9e728``, then ``0544e78``
     - ``make signoff`` in a clean clone, with the placement made at ``b68bc7d`` (the
       front end's inputs are the same). The tree step placed 3,850 diodes and the
       routing step 255 more. The timing ECO's first round stopped in its setup repair
       with ``[ERROR GRT-0703] No segment was found in the routing that connects to the
       pin position``. A copy of the round up to the hold repair stopped the same way
       with the fanout split counting diodes, and ran through with
       ``-skip_buffer_removal``, so the error came from buffer removal, which merges the
       global routes of two nets. Commit ``0544e78`` skips buffer removal and lets the
       split count diodes again. ``make signoff`` then went on from the ECO and ended
       with ``SIGNOFF PASS islay_wfc: 31 passed; not applicable: frozen, levels,
       record``.
   * - release_1_3
     - ``0544e78``
     - One uninterrupted ``make signoff`` in a clean clone with an empty build folder.
       Its sign-off ended with ``SIGNOFF PASS islay_wfc: 31 passed; not applicable:
       frozen, levels, record``. All the own scripts passed, ``make own-antenna``
       among them, and ``make signoff`` exited 0.

Every figure of release_1_3 below equals that of antenna_1: the two runs wrote the same
runs/signoff.csv, views and picture, and their reports differ only in the RTL simulation's
run time. The commands of the release run were::

    git clone <repository> rel && cd rel && git checkout 0544e78
    ln -s /var/cache/<empty folder> build      # a new, empty folder
    make signoff                                 # back end pinned to CPUs 7-14, 8 threads

Runtimes
--------

From the times the stage files were written. Run antenna_1's sign-off, own scripts and a
separate GDS antenna check ran on the same machine during the first two hours.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement, floorplan, grid and placement
     - 14
   * - Clock tree with its hold repair and the SRAM diodes
     - 4
   * - Global route with its repairs, diodes and antenna repair
     - 13
   * - Detailed route, fill and report
     - 14
   * - Timing ECO, round 1 with its extraction
     - 16
   * - Report, GDS merge, views and records
     - 10
   * - Sign-off (``--record``)
     - 30
   * - Own scripts and hand-off reports
     - 28, of which 18 for the GDS antenna check

Figures by stage
----------------

.. list-table:: Flow's own figures (ns)
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Stage
     - Setup, worst
     - Hold, worst
     - Overflow
     - Router violations
   * - Tree step after its repair (placement estimates, 1,229 hold buffers, 3,850 diodes)
     - -0.52
     - -0.22
     -
     -
   * - Global route after its repairs (705 buffers from repair_design, 28 more hold
       buffers, 255 more diodes, 69 from repair_antennas)
     - +0.03
     - +0.04
     - 0
     -
   * - Detailed route
     - not timed
     -
     -
     - 0, antenna 0
   * - Routed and extracted, the ECO's input
     - -0.46
     - -0.05
     -
     -
   * - ECO round 1 (CLEAN; 136 nets split, 172 cells resized and 67 buffers for slew,
       84 hold buffers, 154 more diodes)
     - +0.325
     - +0.049
     -
     - 0, antenna 0

The verdict was::

    ECO CLEAN: 0 slew, 0 capacitance, 0 fanout misses (electrical clean), setup 0.325 ns, hold 0.049 ns, 4374 diodes, 0 antenna nets (antennas clean), port skew 0.180 ns (clean), 0 clock pins hung

The diodes take 23,809 um2 of the final layout, and utilization rose from 51.75% in
release 1.2 to 52.20%. After legalization the SRAM diodes lie up to 74 um from their
pins (66.9 um at the tree step, 73.6 um at global route, 69.3 um in the ECO), since the
rows under the pin edges are full of read registers and input drivers.

Sign-off by mode and corner
---------------------------

From the report of the ``--record`` run (ns, worst of each; TNS is 0.00 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.325 / +3.139 / +4.057
     - +0.208 / +0.120 / +0.049
   * - ``mbist``
     - +0.325 / +3.139 / +4.057
     - +0.208 / +0.120 / +0.049
   * - ``shift``
     - +4.529 / +6.595 / +7.781
     - +0.208 / +0.120 / +0.049

Port skew in ``func`` was 0.180 ns at slow and typical and 0.179 ns at fast, with 0 of 171
port registers over 0.5 ns. Power over the workload's busy span was 37.18 mW, the static
drop 0.346% on VDD and 0.336% on VSS, and the worst current density 40.6% of the LEF's DC
limit (own script). Coverage was 99.3% of lines and 98.6% of branches, and 27 of 30
mutants were caught (18 of 20 in control logic); the survivors are those listed in
tb/README.rst.

GDS antenna check
-----------------

``make own-antenna`` on the ECO variant's 6_final.gds, in release_1_3 (``klayout`` with 8
threads, 18 minutes; 21 minutes in antenna_1), listed 8 items, all on one net and all within
the check's limit::

    Ant.b_Metal4 ratio 200.7 at (1506.86, 106.86) um, synth_clock_gate_15 (sg13g2_slgcp_1) pin SCE, net net10918, accepted up to 220
    ...
    8 items, 8 accepted (metal ratio up to 220, via ratio up to 20)
    ANTENNA STRICT PASS

The item repeats for the two gate shapes of the pin and for each layer from Metal4 up,
since the ratios are cumulative. No SRAM net is listed, and no via ratio. check_antennas
passes ``net10918``.

Not run
-------

The kit's extra DRC rules and density were not checked, as in every release.

Release verdict
---------------

At the release commit ``2896a93``, which holds this run's views, picture and figures,
``signoff run signoff/islay_wfc.toml --release`` on the same build ended::

    SIGNOFF PASS islay_wfc: 32 passed; not applicable: frozen, levels

with the same slacks, 99.3% of lines and 98.6% of branches covered, and 27 of 30 mutants
caught (18 of 20 in control logic).
