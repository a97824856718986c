Floorplan, grid and pins: first runs
====================================

The floorplan, pin and grid scripts were first run on a temporary netlist with the top's
exact ports, the eleven SRAM wrappers and a few thousand registers, while the RTL was being
written. That netlist was not kept. Every fault below was then seen again, or checked as
fixed, on the synthesized RTL (runs ``place_lanes2`` and later).

Faults and fixes
----------------

The power grid stopped on followpins that no TopMetal1 strap reached::

    [WARNING PDN-0178] Remaining channel (10.0800, 1791.5000) - (44.6400, 2143.4800) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

These were row pieces in the slivers beside the macros (west of the macro rows and between
the gain macros). We block every sliver under 70 um, remove the rows inside a keep-out, and
remove every row piece that no VDD and VSS strap pair crosses (22 rows). The gain row now
sits flush with the core's top edge, off the row grid, so that no row is left above it.

The grid started with a VSS strap, and pdngen reads ``-offset`` as the strap's centre from
the core origin. With ``-starts_with POWER`` and the offset taken to the centre, VDD tap k
lands at (2k+1)/10 of the die width (342.825 um for k = 0, VSS at 372.825 um).

pdngen also pinned every strap that reaches the die edge, so each supply had 35 pin shapes
besides the taps. The tap script now removes those pins before it adds the five taps of
each rail.

``scan_replace`` replaces the flop instances, and the exceptions read beforehand kept
pointers to the old ones: the flow's own SDC came out as ``set_max_delay ... -from \``
with an empty list. Scan flops now go in ahead of the floorplan, on the netlist, before any
constraint is read.

The kit's SRAM views limit ``A_DOUT`` to 6.4e-14 pF, which no load meets::

    [ERROR RSZ-0169] Max cap for driver u_st1.u_macro/A_DOUT[9] of type RM_IHPSG13_1P_1024x64_c2_bm_bist is unreasonably small 0.000pF.

The flow reads run-time copies of the three views without that line. Sign-off still reads
the kit's views and needs the pins listed as macro pins with a reason.

The gate on the placed design found the buffers of ``repair_design`` with their supply pins
unconnected (2,726 of them), since the flow runs ``global_connect`` only at its end. The
hook after detailed placement now runs it.

Not checked here
----------------

Static IR drop, current density per via, TopMetal1 density (the straps alone give about
21%, under the 25% minimum, so fill must add the rest) and routing over the grid. The cut
counts are checked by the floorplan check on every placed design: in ``place_ci`` every
macro has at least 13,152 Via4 cuts on each rail (46 needed), and every tap at least 140
TopVia1 cuts (30 needed).
