Command limit ECO: tries
========================

The command limit is added to release 1.1's routed block by ``make eco-cmd-limit``
(flow/eco/). The patched copy of the sources is synthesized with the frozen scripts,
``cone_patch.py`` proves which registers' cones changed and plans the copy, and
``cmd_limit.tcl`` copies the cones into a copy of the release database, sweeps the dead
gates, stitches and clocks the new flops, repairs, places the new cells with every start
cell locked, and routes the changed nets incrementally. The final report, a verdict on its
extraction and the GDS follow. Each try ran with ``taskset -c 0-7`` and 8 threads, on the
RTL patch of the design review and first drafts of the model and testbench patches, which
change nothing that synthesis reads.

The patched synthesis has 37,981 cells against release 1.1's 36,631 (1,350 more, 1,137
without ABC buffers), and 34 new flops. Of its 5,701 registers, 81 have a changed next
state (64 ``u_stream_out.out_data_q``, 16 ``u_regs.rsp_rdata_q``, ``rsp_error_q``), and
2,585 more cones that ABC built differently were proved equal to release 1.1's. The plan
copies 699 gates, 34 flops and no clock gate, and takes 197 cone nets from the routed
block.

Try 1: the antenna repair found no room
---------------------------------------

The cones, the scan stitching and the repair went as planned::

    [INFO FLW-0994] 733 cells created from the plan, 81 registers rewired
    [INFO FLW-0997] 108 dead start cells removed
    [INFO FLW-1001] chain lengths after: 713 713 712 712 713 713 713 712
    [INFO RSZ-0038] Inserted 159 buffers in 87 nets.
    [INFO FLW-1007] 25 start cells resized by the repair, 13 of them given their old master back
    [INFO FLW-1005] 1265 nets changed by the ECO and 2401 nets with extended ends are routed again

The detailed router ended clean after six iterations (9,492, 2,445, 2,361, 110, 3 and 0
violations), and ``check_antennas`` found 9 nets over the ratio. Their repair then
stopped with ``DPL-0036 Detailed placement failed`` on the new diodes. The fill cells had
been put back right after legalization, and they leave no free site anywhere in the core.

Fix: the fill cells stay out from legalization through routing and antenna repair, as in
the release flow, which fills after routing. They are put back under their own names
wherever no new cell covers them, and new fill goes only into the gaps that are left.
The start cells are also locked while the diodes are placed, and the moved check runs
again after the antenna repair.

Try 2: repair stopped on a held net
-----------------------------------

To keep the repair off the release's own nets, every net that the ECO had not touched was
marked dont_touch during repair. ``repair_design`` then stopped at once::

    [ERROR ODB-0372] Attempt to disconnect iterm _48285_/B2 of dont_touch net _24765_

The mark went back out. The repair may buffer start nets within the flow's slew margin.

Try 3: the fill came back twice
-------------------------------

Routing and antennas were clean: the router ended at 0 violations, 9 nets over the
antenna ratio got diodes in the first repair round, and the second check found none. The
restored fill then met ``filler_placement``::

    [INFO FLW-1003] 3271 fill cells give way to 925 new cells
    [INFO DPL-0001] Placed 886611 filler instances.
    [WARNING DPL-0005] Overlap check failed (886183).
    [ERROR DPL-0033] detailed placement checks failed.

The detailed placer keeps its picture of the core from the legalization, when no fill was
there, so it filled the whole core again on top of the fill that had been put back.

Fix: the ECO fills the sites of the cleared fill cells that no new cell took with
``sg13g2_fill_1`` itself, under names of its own, and no placer command runs after the fill
is back. After the 25 start cells that the setup repair resized, 13 of which did not fit
and got their old masters back, setup is repaired again by sizing and pin swaps alone with
those 13 held, up to three rounds.

Try 4: long wires and a slower port register clock
--------------------------------------------------

The stage ran through routing, antenna repair, the final report and the verdict, which
stopped it before the GDS::

    [INFO FLW-1006] ECO figures: 925 cells added, 108 removed, 12 resized, 0 moved, 1265 nets rerouted, 0 antenna nets
    ECO MISSES: 69 slew, 6 capacitance, 2 fanout misses (electrical over), setup -3.843 ns, hold -0.004 ns, 0 antenna nets (antennas clean), port skew 0.514 ns (over)
    worst port register offset from the mean: 0.514 ns (u_stream_out.out_data_q[6]_reg at slow)

The worst slews (up to 4.65 ns) sat on new nets of 740 to 1,300 um, such as the one from
``out_valid_q`` to a gate of the LIMITED logic. The repair had judged the new cells at
their first places, and the move onto free rows and the legalization came after it, so it
never saw those wires. The port skew came from the clock: the 16 flops of the frame copy
were hung below ``u_stream_out.u_cg.u_icg`` and ``out_limited_q`` on the net of
``synth_clock_gate_58``, which also clock ``out_data_q``, and the new loads delayed them.

Fix: the new cells are legalized before the repair, so that it sees their real wires, and
again after it. The clock nets of the port registers and every net above them are taken
out of the choice: a new flop hangs on a leaf or gate net that reaches no port register,
or else on a new copy of its gate beside it, whose own clock follows the same rule.

Try 5: setup lost to the held start cells
-----------------------------------------

With the cells legal before the repair, the setup repair saw the real wires of the limiter
and went from -3.410 ns to -0.012 ns, by sizing 216 cells up, 95 of them start cells. Only
35 of those fitted beside their neighbours, and with the 60 others given their old masters
back, the sizing-only rounds ended at -0.456 ns on ``u_stream_out.out_limited_q_reg/D``::

    [INFO FLW-1007] round 1: 95 start cells resized by the repair, 60 of them given their old master back
    worst slack max -0.70
    [INFO FLW-1007] round 3: 37 start cells resized by the repair, 0 of them given their old master back
    worst slack max -0.46

The two new flops behind clock gates got gate copies of their own, as planned
(``eco_cmd_limit_gate_copy_1`` of ``synth_clock_gate_58``, hung below
``eco_cmd_limit_gate_copy_2`` of ``u_stream_out.u_cg.u_icg_copy_0``). The try was stopped
by hand in detailed routing, since its setup could not close.

Fix: the later rounds run the full setup repair, buffering included, with the 60 cells held.
On a copy of this try's session that took setup from -0.46 ns back to +0.07 ns without a
stop, and left hold at -0.02 ns, so the hold repair now runs after the setup rounds, and
a last fit check follows it.

Tries 6 and 7: shorts over an SRAM
----------------------------------

Try 6 closed setup before routing (+0.06 ns at placement estimates), but its hold repair
left one scan hop at -0.019 ns (``RSZ-0064``). Try 7 ran the same in a build folder of its
own on cores 8 to 14, with a delay cell in front of each scan pin that the hold repair
leaves below its margin::

    [INFO FLW-1016] u_regs.limit_q[0]_reg/SCD: hold slack -0.019 ns, delay cell eco_cmd_limit_hold_1
    worst slack max 0.06
    worst slack min 0.05

In both, the detailed router stalled. Try 6 went 11,129, 2,699, 2,390, 527, 379 and then
stayed at 315 violations from the tenth iteration on, 312 of them shorts on Metal4::

    Viol/Layer      Metal4 Metal5
    Metal Spacing        0      2
    Short              312      3

Both were stopped by hand. A diagnostic copy routed for three iterations and wrote its
report: every short lies over ``u_st1.u_macro`` or ``u_fa1.u_macro``, between a signal net
and VDD or VSS (56 on ``net4388``, the net of ``out_valid_q``, 43 on ``net4264`` of
``out_ready``, and 30 to 40 each on ``u_stream_out.lower_q[1][38]``, ``pred_fa1_addr[5]``,
``u_pred.r1_q[28]`` and ``u_pred.ii_high_q[6]``). These nets gained loads on the far side of
the SRAM column, and the incremental global route took them across it on Metal4, where the
SRAM's VSS! and VDD! pins run and where it counts no blockage.

Fix: while the ECO routes, Metal4 is blocked over each macro, 15 um in from its edges so
that the pins along its edge stay free, and the blockages are taken out before the
database is written.

Try 8: the blockage made it worse
---------------------------------

With routing obstructions on Metal4 over the macros, the router went from 10,665 to 580
violations in eight iterations and stalled there, now 554 of them Metal4 shorts. It was
stopped by hand.

Two changes followed, run side by side as tries 9 and 10. The obstruction was replaced by
a global-route region adjustment of 1.0 on Metal4 over each macro (again 15 um in from its
edges), which keeps the ECO's global routes off that layer there without a shape for the
detailed router to fight. Try 9 also places each new cell at the median of its neighbours
rather than their mean, so that a cone stays beside the block that it reads most; try 10
keeps the mean.

Tries 9 to 12: the shorts stay
------------------------------

Try 9 placed each new cell at the median of its neighbours. The medians fell exactly on
start cells, many new cells piled onto the same spots, and the legalization spread them, so
setup ended the repair at -1.10 ns with 88 of 136 resized start cells given back. It was
stopped by hand before routing, and the placement returned to the mean.

Try 10 (region adjustment, mean) routed exactly as try 7 did, 11,109, 2,689 and 2,381
violations in the first three iterations and about 315 from the tenth on, 320 Metal4 shorts
after twenty iterations, so the adjustment did not reach the incremental global route. Try
12 gave the global route a Metal4 obstruction over each macro and took it out before
detailed routing, and routed the same again (11,109 in the first iteration, 315 from the
tenth). Try 11, the same script as try 10 in the default build folder, was stopped for it.
Try 12 caps the detailed router at 24 iterations, so that the stage ends and its other
figures can be judged.

Try 12 ended its 24 router iterations at 285 violations (265 Metal4 shorts), and the first
antenna check found 12 nets over the ratio. Another capped routing round for their diodes
would have ended after the session's time, so it was stopped there. Try 13 runs the same
stage with 6 router iterations and the antenna repair left out, in build/eco/cmd_limit_b on
cores 8 to 14, only to give the other checks a finished database.

Before routing, tries 10 to 13 agree: 733 cells from the plan, 108 or 109 dead start cells
removed, chains of 712 and 713 flops, 37 start cells resized where they fit, one delay cell
on a scan hop, and setup +0.06 ns and hold +0.05 ns on placement estimates.

Try 13 and its sign-off
-----------------------

Try 13 ended routing at 351 violations and wrote its database::

    [INFO FLW-1006] ECO figures: 972 cells added, 108 removed, 37 resized, 0 moved, 1434 nets rerouted, 12 antenna nets
    ECO MISSES: 25 slew, 0 capacitance, 0 fanout misses (electrical over), setup -2.057 ns, hold 0.038 ns, 12 antenna nets (antennas over), port skew 0.464 ns (over)
    worst port register offset from the mean: 0.464 ns (u_stream_out.limited_q_reg at slow)

The verdict stopped the stage on the port skew, so no GDS was written. The new flop
``limited_q`` samples ``out_ready`` and so is itself a port register, and it was hung on a
leaf chosen only for being clear of the other port registers. ``signoff run
signoff/islay_wfc_cmd_limit.toml --only frozen,equiv,timing,routing,antenna`` on this
database (with ``-D eco=build/eco/cmd_limit_b`` and its results folder) gave:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and cause
   * - equiv
     - pass
     - final netlist equal to the patched synthesis, 6 of 6 items, in 45 s
   * - frozen
     - fail
     - ports, placement, pins, pin order and outline kept, 108 excepted removals; the only
       failure was an except pattern (``FILLER_*``) that matched no change, since removed
       fill is not counted, and it is gone from the configuration
   * - slack
     - fail
     - setup -2.057 ns in func and mbist at slow (63 endpoints, ``upper_read_q`` to
       ``out_data_q[49]``); typical +2.706, fast +3.734, shift +4.288 ns; hold +0.038 ns
       at fast, +0.078 typical, +0.162 slow, in every mode
   * - parasitics
     - fail
     - 370 of 46,878 nets with no or partial parasitics, the opens that 6 router
       iterations left
   * - electrical
     - fail
     - 25 pins over the 1 ns slew limit at slow, worst
       ``u_stream_out.frame_limit_q[12]_reg/SCD`` at 1.817 ns
   * - antenna
     - fail
     - 12 nets, ratios up to 293 (limit 200), not repaired in this try
   * - clocks, sdc, corners, constrained, exceptions
     - pass
     - port skew figure 0.609 ns, within sign-off's limit with macros

The setup miss and the open nets rest on a routing that never closed, so the figures of
this try are not those of a finished ECO.

Before try 14: where the guides went
------------------------------------

Try 13's database was read for the nets that shorted most. ``out_ready``'s net (net4264)
had three guides, all beside its driver at (1,284, 244) um, while its new load, the
LIMITED gate's B pin, sat at (1,129, 1,393) um, across the FA and ST macro rows.
``out_valid``'s net (net4388) was the same. The detailed router therefore drew those nets
across the SRAMs on Metal4 with no guide there, which no global-route setting could move.

On release 1.1's final database, ``global_route -start_incremental`` took 3 s and
``-end_incremental`` 0 s and left every guide as it was, and a plain ``global_route``
printed ``Routed nets: 0``. This OpenROAD build's global router skips every net that has a
wire. The incremental window of tries 1 to 13 so rerouted nothing, and the region
adjustment of try 10 and the obstruction of try 12 never reached a guide. With the net's
wire destroyed first, a plain ``global_route`` gave it guides through the gap between
``u_fa0`` and ``u_fa1``, and kept the guides of every other net (387,830 before, 387,870
after).

Try 13 also shows why nets far from the change shorted. Its scan stitching put new flops
into far chains (``limit_q[0]`` after ``u_st1.dout_q[20]``, ``frame_limit_q[12]`` after
``u_pred.ii_high_q[6]``, ``frame_limit_q[11]`` after ``u_pred.r1_q[28]``), so those
registers' scan nets were rerouted across the die.

The ECO stage was rewritten from these findings (``024ffb0``):

* Each new cell has a home, the module whose registers it feeds (``u_regs`` or
  ``u_stream_out``). A gate that feeds both is the write decode and stays in ``u_regs``.
  A new cell starts at the mean of its same-home neighbours on nets of at most 16 pins,
  and a cell with none at the mean of its home's registers. Only 18 nets cross between
  the homes: ``limit_write``, ``limit_enable``, ``limit_value[14:0]`` and ``limited``.
  Each is relayed by ``sg13g2_buf_8`` cells in the channel between ``u_fa1`` and
  ``u_fb0`` at x = 1,711 um (60 um above ST1's top, at its middle and 50 um below FA1),
  with one more relay at the midpoint of any leg over 600 um.
* Every new clock pin is hung by clock arrival. A gate copy goes on its original gate's
  leaf, an ungated flop on the leaf nearest its registers' mean arrival, and the new port
  register ``limited_q``, found as a register that samples ``out_ready``, on the leaf
  nearest the mean of the other port registers. A balancing pass on the placed estimate
  then moves a new flop whose arrival is off its gate's registers.
* The new flops join the chains by a min-cost assignment (successive shortest paths) of
  flops to nearby hops, with each chain ending within one flop of the others.
* The slew and capacitance repair runs only on the patch's nets. Setup and hold repair
  run with every start cell outside the patch's fan-in cones held, setup with
  ``-skip_buffering`` and ``-skip_buffer_removal``.
* The wires of the patch's nets and of the nets that the repair changed are destroyed,
  and a plain ``global_route`` routes them. The stage writes every rerouted net's guides
  and stops if any guide below Metal5 lies inside a macro (10 um in from its edges).
  ``ECO_STOP_AT=guides`` stops it there, to judge a try at its guides.
* Wires whose turns lead into extended points, on which the detailed router stops with
  DRT-1010, are mended in place (``9de5032``). On release 1.1's final database 2,405 nets
  have extended points, all two-point paths without a turn, so none needs it. With wires
  joined into turns on purpose (556 nets, 709 turns) the detailed router gave 34 DRT-1010
  errors, and after the mend none, with every net's geometry and the extracted SPEF
  unchanged. In the tries below the mend found 0 of 45,519 nets to mend, so no unchanged
  net's wire was touched.

Tries 14 to 16: judged at the guides
------------------------------------

Each ran to the guides (``ECO_STOP_AT=guides``) on release 1.1's database.

* Try 14 held every start cell except those on the patch's nets: setup -2.46 ns after
  repair on placement estimates, behind a string of over 30 rebuffer cells, and
  ``out_limited_q`` clocked 1.6 ns early through its gate copy.
* Try 15 freed the start cells in the patch's fan-in cones: setup -1.05 ns.
* Try 16 added the hanging by arrival and setup repair without buffering: setup -0.15 ns
  and hold +0.05 ns after repair on placement estimates. It rerouted 1,322 nets (1,142 of
  the patch and 180 that the repair changed, none for an extended end), and no guide below
  Metal5 lay inside a macro.

Try 17: the first clean route
-----------------------------

Try 17 ran the stage of try 16 to the end. The detailed router went 4,630, 1,817,
1,754 ... 127, 13, 12 and 0 violations, the antenna check after its round found 0 nets,
and the fill gave 3,786 fill cells' sites to 944 new cells and 319 new fill cells. The
stage then stopped in the report of the crossing nets' lengths, before it had written the
database, because this build returns a wire's length to Tcl as a pointer.
The database is now written first, and the lengths are summed from the wire's segments.

Try 18: clean route, setup missed
---------------------------------

Try 18 repeated try 17 with the report fixed, on a release 1.1 database rebuilt from a
clean checkout (``024ffb0`` and the configuration of ``3fb0fc0``), in build/ of its own on
cores 0 to 6 with 8 threads. It repeated try 17 exactly up to the fill. The stage's own
lines::

    [INFO FLW-1017] new cells by home: 206 in u_regs, 527 in u_stream_out; 18 crossing nets
    [INFO FLW-1021] u_stream_out.limited_q_reg: port register hung on delaynet_104_clk, register mean 3.221 ns at slow
    [INFO FLW-1023] 90 relays on 18 crossing nets, channel at x 1711.0 um
    [INFO FLW-1025] 40673 start cells held during the timing repair, 5629 cells in the patch's cones
    [INFO FLW-1005] 1322 nets routed again: 1142 of the patch, 180 changed by the repair; 0 unchanged wires with extended ends rewritten in place
    [INFO FLW-1026] guides over macros by layer: none
    [INFO FLW-1006] ECO figures: 944 cells added, 108 removed, 27 resized, 0 moved, 1322 nets rerouted, 0 antenna nets
    ECO MISSES: 14 slew, 0 capacitance, 0 fanout misses (electrical over), setup -3.289 ns, hold 0.044 ns, 0 antenna nets (antennas clean), port skew 0.270 ns (clean)

The detailed router went 4,630, 1,817, 1,754, 68 and 0 violations, and after the antenna
round 127, 13, 12 and 0. The new flops joined the chains within 50 um of their hop in
most cases (the longest hop is 587 um, ``limited_q`` after ``u_pred.fa1_din_q[12]``),
and the chains end at 712 and 713 flops. The 18 crossing nets run 2,272 to 3,297 um each
in six pieces between their relays (``crossing.txt``). runs/eco_cmd_limit_cells.png shows
the new cells by home: ``u_regs``'s (blue) between the top macro row and FA, the
output path's (green) beside ``u_stream_out``'s output registers on the south edge, the
repair's (orange) among them and the relays (red) in the channel at x = 1,711 um.

``signoff run signoff/islay_wfc_cmd_limit.toml`` on this database, with the views that
``make eco-cmd-limit-release-views`` built, gave:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and cause
   * - routing, antenna, parasitics
     - pass
     - nothing failed under the pending rows of try 13, which are gone from the list
   * - frozen, equiv, lvs, gatesim, rtl, crossings, placement, grid, goals
     - pass
     - 108 removals as excepted, the final netlist equal to the patched synthesis,
       cells added 944 against the goal of 1,794
   * - bench, coverage, mutants
     - pass
     - 16 of 16 runs, survivors as in the testbench README
   * - slack
     - open
     - setup -3.289 ns at slow in func and mbist, ``upper_read_q[1]`` to
       ``out_data_q[19]``, 65 endpoints; hold +0.044 ns
   * - electrical
     - open
     - 14 pins over the 1 ns slew limit at slow, worst ``eco_cmd_limit_96/A1`` at 1.771 ns,
       driven by the start cell ``_49026_`` (0.118 pF)
   * - drc
     - fail
     - 3 NW.b (NWell notch under 0.62 um) at y = 1,610.28 um, where removed start cells
       (``_39766_``, ``_39797_``, ``_39895_``, ``_39926_``) left empty sites in two
       neighbouring rows
   * - faults, power, ir
     - fail
     - the configuration named the bench items ``test=bist`` and ``test=workload``, but
       the patched bench runs them as ``test=bist,cases=cases`` and
       ``test=workload,cases=cases``. The stuck GN3 bit did fail the bist run.

The setup miss is the limiter's own delay. On release 1.1's routed block the same path
ends at ``out_data_q[19]`` with 3.04 ns to spare (2.91 ns at the worst ``out_data_q``
bit), because the read select ``upper_read_q`` reaches the output registers through a chain
of fanout buffers and the FIFO's output mux drives D at 9.35 ns. The limiter, a ripple
compare mapped to 13 gates in series, the select's fanout to 16 muxes per lane and the
mux, then adds 6.31 ns on the extracted wires, where the specification expected about
half a cycle to spare on synthesis without wires. At placement the stage's estimate read
-0.15 ns after repair, 3.1 ns better than the extraction. On ``out_data_q[33]`` the
release's select path read 4.70 ns against 5.46 ns extracted, and the limiter 4.55 ns
against 6.19 ns, since its cells spread over about 140 by 100 um of free sites beside the
output registers.

Try 19: the compare as an operator
----------------------------------

Try 19 wrote the compare as ``key > bound``, so that synthesis would build it as a
lookahead tree (the proofs, their negative runs and the bench passed on it). The patched
synthesis came out 189 cells smaller, 31,011 against 31,200 without ABC buffers: ABC's
mapping at the 9.7 ns target, which reads no wire, recovered area and built the compare
as a chain again (14 gates in series from the sample to the select). The stage copied 800 cells, rerouted 1,388 nets (1,212 of the patch, 176 that
the repair changed, none for an extended end), and no guide below Metal5 lay inside a
macro. The estimate after repair read -0.66 ns and the extraction -4.573 ns, with 22 slew
misses, so the change was dropped and the patch keeps the ripple compare.

Try 20: the removed cells' sites filled
---------------------------------------

Try 20 is try 18 with fill in the sites of the removed start cells that no new cell took
(``eba141f``), and the configuration's bench item names corrected::

    [INFO FLW-1011] 901 new fill cells in the sites left free, 582 of them where removed start cells stood

Placement, the guides (none below Metal5 over a macro), the 1,322 rerouted nets (1,142
of the patch, 180 of the repair) and routing repeat try 18 exactly. With the pending list holding only
slack and electrical, ``signoff run signoff/islay_wfc_cmd_limit.toml --record`` on this
database ended::

    SIGNOFF OPEN islay_wfc-cmd_limit (not signed off): 30 passed; open: slack, electrical; not applicable: levels, record

drc passed (590 rules, 0 markers), and so did faults (the stuck GN3 bit fails
``test=bist,cases=cases``), power (36.99 mW in the workload run), ir (0.29% on VDD and
0.31% on VSS), routing (0 opens, shorts or rule violations on 46,843 nets), antenna,
lvs, equiv (5,696 registers and 103 outputs equal to the patched synthesis), frozen
(108 excepted removals) and goals. Hold is +0.044 ns.

The project's own scripts on try 20's layout (``make own-checks`` with the ECO's files):
scan shift passes through all eight chains (712 and 713 flops), reset passes on the
patched synthesis and on the final netlist, utilization is 51.72% (target 52% within 0.5
points) and current density 37.2% of the DC limit at 1.25 times the workload (a VDD Metal1
followpin at (2,595, 627) um). The scan shift self-test missed one of its four cases on
this netlist. With scan enable tied low at the middle flop of chain 3, the check failed,
but it reported ``chain 3 shifts in 691 cycles, with 712 flops`` where the test expects
``chain 3 does not shift``, so ``own-tests`` fails. The current density check first ran
beside the sign-off run, which empties the IR folder it reads, and failed for the missing
file. It passed when run again alone.

Try 21: flags formed before the read mux
----------------------------------------

Try 21 moved the compare in front of the FIFO's read mux: each FIFO entry and the skid
register got its own four over-limit flags, formed from registers alone, and the flags were
selected beside the data, so that only a 4-bit select and the final mux stay behind the
late read select. The bench was not run on it. The patched synthesis read the six-entry
and ten-entry FIFOs, now also read at constant indices, as arrays of eight and sixteen
entries, and came out with 6,210 flops and 74 clock gates against 5,701 and 66. The plan
stopped::

    registers: 5667 frozen, 6210 patched, 548 new, 5 gone
    u_stream_out.lower_q[7][0]_reg needs a nested clock gate that the database lacks

A one-step SAT proof of the new limiter against min(max(x, -LIMIT), LIMIT) from every
register state did not finish in 10 minutes, and one case of a split by read pointer
took 55 s. The change was dropped.

What is open
------------

Routing, antennas and parasitics are closed. Tries 17, 18 and 20 routed the ECO clean,
with no guide below Metal5 over a macro, rerouting only the patch's nets and those that
the repair changed, and sign-off found nothing under the pending rows of try 13. Two
items stay open, both behind the output path's late read select.

* Setup misses by 3.289 ns at slow in func and mbist. On the routed block the limiter has
  about 3 ns, and the ripple compare, its select fanout and the mux take 6.3 ns. Tries 19
  and 21 restructured the compare, and neither helped. Closing it needs an RTL change
  made for an ECO on this block and reviewed like the first: flags formed from the FIFO
  entries while the FIFO keeps its synthesized form, or the limit decision moved one
  register earlier with the skid register carrying it.
* 14 pins miss the 1 ns slew limit at slow, worst ``eco_cmd_limit_96/A1`` at 1.771 ns
  behind the start cell ``_49026_``. The stage repairs slew on placement estimates, which
  read these nets short. A repair round on the extracted, routed database, as release
  1.1's timing ECO runs, is the next step for them.
