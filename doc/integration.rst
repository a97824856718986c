Integration notes
=================

Islay-WFC is delivered as one hard block, ``islay_wfc``, that abuts the
reconstructor-and-driver partition on its south edge and takes its supply from the chip
grid at the north edge. These notes give the chip team what it needs to place, connect,
time and test the block. The port behaviour is in the interface description, and the
floorplan and power-grid derivations are in the specification.

Unless another run is named, every measured figure below comes from the release run,
release_1_1, which rebuilt the block with one uninterrupted ``make signoff`` from a clean
checkout of commit ``4c22800`` (see the record of release_1_1 in runs/). The views come
from the final database of that run, and sign-off was run on the same database. Whether the block
is signed off, and which checks are open, is given under Status at the end.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,428.25 um x 2,128.14 um (7.30 mm2, 1.61:1, long side south)
   * - Core
     - 3,408.00 um x 2,105.46 um, 557 rows of 3.78 um, from (10.08, 11.34)
   * - Utilization
     - 51.55% of the core, of which the macros take
       40.46%
   * - Signal layers
     - Metal1 to Metal5
   * - Block grid
     - Metal1 followpins, Metal5 and TopMetal1
   * - Free for the chip
     - TopMetal2 over the whole block

The outline was fixed at RTL freeze. The LEF abstract obstructs Metal1 to TopMetal1 over
the whole die up to all four edges, so the chip routes over the block on TopMetal2 only. On
each layer the obstruction is cut back only around that layer's own pins, by the pin shape
plus the spacing to wide metal (0.24 um on Metal3 and Metal4, 1.64 um on TopMetal1). The
signal pins are therefore reached from outside the block on Metal4 at the south edge and on
Metal3 at the west edge, and the supply taps from TopMetal2 above. The abstract in views/ is
the one that the release run wrote.

Supply taps
-----------

The block has one rail pair, VDD and VSS. Its only supply pins are five VDD and five VSS
taps on TopMetal1 along the north edge, where the chip grid drops onto the block. Each
tap is 24 um wide and reaches 40 um into the block from the north edge. VDD tap k is
centred at x = (2k + 1) / 10 of the die width and its VSS tap 30 um east of it. The
floorplan check holds every placed design to at least 30 TopVia1 cuts under each tap.

.. list-table:: Tap centres, x from the die's west edge
   :header-rows: 1

   * - Tap
     - VDD x (um)
     - VSS x (um)
   * - 0
     - 342.825
     - 372.825
   * - 1
     - 1,028.475
     - 1,058.475
   * - 2
     - 1,714.125
     - 1,744.125
   * - 3
     - 2,399.775
     - 2,429.775
   * - 4
     - 3,085.425
     - 3,115.425

The block's own static drop limit is 2% per rail at 1.25 times the peak workload's power,
measured from its taps, which is 1.6% at the workload's own power. The drop of the chip
grid down to the taps adds to it and must fit in the chip's own budget.

.. list-table:: Supply at the peak workload (run release_1_3)
   :header-rows: 1

   * - Figure
     - Value
   * - Power over the workload's busy span (typical corner)
     - 37.2 mW, so about
       31 mA per rail at 1.2 V
   * - Worst static drop, VDD
     - 4.15 mV
       (0.35%)
   * - Worst static drop, VSS
     - 4.03 mV
       (0.34%)
   * - Worst current density at 1.25 times that power
       (signoff/scripts/current_density.py)
     - 40.6% of the LEF's DC limit, on
       a VSS Metal1 followpin at (1,282, 639) um (limit 70%)

The load is heaviest in the middle of the block, so the centre taps carry more than a
fifth of the current. The plan's 30 TopVia1 cuts per tap cover up to 28% of it through one
tap. The current of each tap has not been measured.

Pin order
---------

Both streams leave on the south edge on Metal4 and abut the neighbour's pins with no
routing channel between the blocks. Each pin is 0.30 um wide and 2.00 um deep, and the
pins of a stream are on a 4.8 um pitch (ten Metal4 tracks). Each stream's handshake pins
come first, then its data bits in ascending order, from west to east:

#. ``in_valid``, ``in_ready``, ``in_last``
#. ``in_data[0]`` to ``in_data[63]``
#. ``out_valid``, ``out_ready``, ``out_last``
#. ``out_data[0]`` to ``out_data[63]``

The input stream sits west of the input buffer macro, with pin centres from x = 129.12 um
to 445.92 um, and the output stream east of it, from x = 1,278.72 um to 1,595.52 um. The
pin order document gives the position of every south-edge pin and is the one source of
them. The pin script (flow/scripts/pins.tcl) reads its table at the floorplan and places
each pin at its x. The floorplan check, run on every placed design, compares every placed
pin's side, layer and position with the pin order document. The chip team should check
the table against the neighbour's pins before it places the block.

The other pins are on the west edge on Metal3 (2.00 um deep and 0.30 um high, 4.2 um
pitch), in the order given by the pin order document. The pin script reads the document's
west groups and layer table too, and places each group by the document's rule (at its
pitch, centred on its channel, each pin on the nearest track). The same floorplan check
holds every west pin to the document. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_en``, ``bist_done`` and ``bist_fail`` lie
beside C2, and ``pclk``, ``presetn`` and the APB pins beside C1 next to the register file.
The LEF abstract in views/ gives the position of each pin.

Clocks and port budgets
-----------------------

``clk`` runs at 103 MHz (9.708 ns). ``pclk`` runs at 1 to 25 MHz (1 us to 40 ns), without
a stop while ``presetn`` is high, and with no phase or frequency relation to ``clk``. No
port is on a divided clock. Timing is closed at slow_1p08V_125C and fast_1p32V_m40C with
0.29 ns of setup and 0.05 ns of hold uncertainty and 5% derates, in three modes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Pins held
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
     - ``clk`` 9.708 ns, ``pclk`` 40 ns
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 1
     - as ``func``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` and ``pclk`` both 40 ns, in phase

Every input is constrained with an sg13g2_buf_4 driving it and every output with 10 fF of
load. The budgets below are input and output delays (maximum, with 0 ns minimum) in every
mode, with the exceptions listed. They count from the clock edge at the register nearest
the block's mean clock arrival, not from the clock pin, so they hold when the chip delivers
the neighbour's clock at the same time as the mean arrival inside the block. After
extraction that mean was 3.22 ns after the ``clk`` pin at the slow corner and 1.36 ns at
the fast corner.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 8 14 42

   * - Ports
     - Clock
     - Budget
     - Exceptions
   * - ``in_valid``, ``in_last``, ``in_data``, ``out_ready``
     - ``clk``
     - 3.9 ns in
     -
   * - ``in_ready``, ``out_valid``, ``out_last``, ``out_data``
     - ``clk``
     - 3.9 ns out
     -
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 20 ns in
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 20 ns out
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk``
     - 20 ns in
     - ``scan_in`` has a 3-cycle multicycle (hold 2) in ``func`` and ``mbist``
   * - ``scan_out``
     - ``clk``
     - 20 ns out
     - false path in ``func`` and ``mbist``
   * - ``bist_done``, ``bist_fail``
     - ``clk``
     - 20 ns out
     - 3-cycle multicycle (hold 2), since the tester samples them with its own clock
   * - ``rst_n``, ``presetn``, ``bist_en``
     - none
     - 9.708 ns
     - asynchronous, bounded by a maximum delay from the pin, no hold check

The SDC view of each mode holds exactly these constraints. Sign-off times them in every
mode at both corners, and the table gives the worst slack of the release run.

.. list-table:: Worst slack at sign-off
   :header-rows: 1

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Setup, ``func`` and ``mbist``
     - +0.132
     - +3.739
   * - Setup, ``shift``
     - +3.744
     - +7.462
   * - Hold, every mode
     - +0.167
     - +0.052

The Liberty models carry the block's clock insertion delay as clock tree path arcs.

.. list-table:: Clock insertion delay in the Liberty models
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``clk``
     - 2.03 to 4.14
     - 0.90 to 1.86
   * - ``pclk``
     - 0.68 to 0.95
     - 0.29 to 0.40

Early SRAM clock
~~~~~~~~~~~~~~~~

The eleven SRAMs take their clock from an earlier point of the ``clk`` tree than the
registers, about 0.9 ns earlier at the slow corner. The macros need about 1.06 ns of hold
on their data and mask inputs at slow and 0.42 ns at fast, and the early clock takes the
place of hold buffers on most of the 1,408 data and mask pins. The tree step of the release run set
every SRAM clock 0.9 ns ahead of the register mean on its global route. On the extraction
the registers came out faster than that route had estimated, so the SRAM clocks are 0.61 to
0.98 ns early at slow and 0.16 to 0.40 ns at fast, and hold buffers cover the rest: 204
of the 1,408 data and mask pins are driven by one.
Sign-off's hold is met at every SRAM input at both corners. The early branch is inside the
block and needs nothing from the chip.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, alone or together, and in any
order. Both are asserted asynchronously and released through a two-flop synchronizer in
their own domain, so they need no timing relation to their clocks, but each clock must run
for its reset to be released.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - After the release
   * - ``rst_n``
     - 4 ``clk`` cycles (39 ns)
     - The state and gain memories are cleared in 1,024 cycles, and then ``in_ready``
       rises and the APB is served. The host must load the gains again.
   * - ``presetn``
     - 2 ``pclk`` cycles (80 ns)
     - The APB refuses accesses whose setup phase meets one of the first four rising
       ``pclk`` edges.

``pclk`` must not run faster than 25 MHz, because the ``presetn`` minimum relies on two
``pclk`` cycles covering four ``clk`` cycles. It must not run slower than 1 MHz, or stop
while ``presetn`` is high, because the ``pclk`` side must see the ready flag low during the
shortest clear (about 1,030 ``clk`` cycles) to end an access that ``rst_n`` or BIST
interrupted. ``test_mode`` bypasses both synchronizers so that the reset pins act
directly in scan test. The four-state reset check (``make own-reset``) found no control
output unknown after reset on the synthesized and the final netlists of the release run.

Memory BIST
-----------

The chip's test controller holds ``test_mode`` and ``scan_en`` low, raises ``bist_en`` and
keeps it high. The block finishes the frames it has already accepted, then runs March C-
with two backgrounds on all eleven macros at the core clock. From an idle block,
``bist_done`` rises at the 20,508th rising ``clk`` edge after ``bist_en`` rises (199 us),
or one edge later when ``bist_en`` changes close to a ``clk`` edge. ``bist_fail`` is valid
while ``bist_done`` is high. Both are sticky levels for the tester's own clock. Lowering
``bist_en`` ends BIST, clears the state and gain memories, and returns the block to normal
use about 1,030 cycles later. The host then reloads the gains. If ``bist_en`` falls before
BIST is entered, while the block still finishes its frames or within the quiet cycles
after the ready flag fell, no clear runs and the gains stay loaded. Sign-off runs the
testbench's ``bist`` run on the final netlist, and also ``bist_stuck``, in which the SRAM
simulation model reads one bit of every word of a gain macro as 0 and the bench requires
``bist_fail``. In the release run both passed on the synthesized and the final netlists.

Scan
----

Scan test drives ``test_mode`` and ``scan_en`` high and ``clk`` and ``pclk`` in phase at
40 ns. There are eight balanced chains, from ``scan_in[i]`` to ``scan_out[i]``, of
708 to 709 flops
each. One lockup latch (``scan_lockup_`` and the number of its chain) sits where the chain
that ends in the ``pclk`` flops passes from the ``clk`` tree to the ``pclk`` tree.
``scan_en`` also forces the clock gates on. The shift check (``make own-scan``) holds
``rst_n`` and ``presetn`` high and ``bist_en`` low, and on the final netlist of the release
run all eight chains passed.

Views delivered
---------------

``make flow-views`` writes every view into build/be/views and then copies the LEF, the two
Liberty files and the three SDC files into views/, so the views kept in the repository are
always those of the last database built. The hand-off views note in views/ gives how each
was built and which run and commit it came from.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - View
     - Files
     - Kept in the repository
   * - GDS and netlist
     - islay_wfc.gds, islay_wfc.v
     - no
   * - LEF abstract
     - islay_wfc.lef
     - yes, in views/
   * - Liberty timing models
     - islay_wfc_slow.lib, islay_wfc_fast.lib
     - yes, in views/
   * - Parasitics
     - islay_wfc.spef (nominal), islay_wfc_slow.spef and islay_wfc_fast.spef (1.12 and
       0.88 times the capacitance, as sign-off reads them)
     - no
   * - Constraints by mode
     - islay_wfc_func.sdc, islay_wfc_mbist.sdc, islay_wfc_shift.sdc
     - yes, in views/
   * - Written pin order
     - the pin order document
     - yes, in doc/
   * - IR and current-density reports
     - written by ``make handoff-reports`` into build/be/views/reports
     - no

Sign-off compares every view kept in views/ with a fresh build.

What was not checked
--------------------

* The kit's extra DRC rules. Sign-off ran the main rules only
  (no violations in the release run), as a release does
  for a design of over 10,000 cells. On route_run1 two parts of the extra rules were still
  running after 6 hours.
* Density. Sign-off did not check it. The TopMetal1 straps alone cover about 40% (four
  24 um straps every 228.55 um), and whether fill is needed on the other layers is not
  known.
* The inside of the SRAMs, which DRC and LVS take as the kit's black boxes.
* Scan capture. No mode times the block with ``test_mode`` high and ``scan_en`` low, and no
  test patterns beyond the shift check were made.
* The current of each supply tap, as above.

Status
------

The block is signed off as release 1.3, which is release 1.2 with an antenna diode beside
every SRAM pin. Sign-off in the release run's ``make signoff`` (release_1_3, from commit
``0544e78``) ended with ``SIGNOFF PASS islay_wfc: 31 passed; not applicable: frozen,
levels, record``, and the project's own scripts passed, among them ``make own-antenna`` on
the GDS. At the release commit ``2896a93``, ``signoff run signoff/islay_wfc.toml
--release`` on the same build ended with ``SIGNOFF PASS islay_wfc: 32 passed; not
applicable: frozen, levels``. Sign-off's antenna check cannot see the SRAMs' own wire and
gates, so the pending list keeps one row for it whose reason starts with ``tool:``, and the
own check of the GDS stands in. Releases 1.2 (release commit ``a9d8341``) and 1.1
(``b6304c4``) were signed off before the GDS check existed.
