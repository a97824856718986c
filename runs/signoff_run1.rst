Sign-off run 1 on the first routed database
===========================================

We ran ``signoff run signoff/islay_wfc.toml`` on route_run1's database and GDS (commit
9f8d637 for the configuration). The first pass stopped in every check that reads the
final netlist, because the scan stitch had given a lockup latch and its output net the
same name::

    ERROR: Cannot add cell `\scan_lockup_6' because a signal with the same name was already created

The stitch script now names the nets apart (``scan_lockup_q_N``), and
``flow/scripts/final_names.tcl`` renames them on an existing database, which changes no
wire or cell. The netlist checks (rtl, structure, crossings, equiv, gatesim, power, ir)
were then run again on the renamed database. The configuration also gained the
crossing entries, the lockup latch under ``[[allow]]``, scan under ``[[inserted]]`` and
the port budgets the limits leave to the implementation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage
     - pass
     - 30,059 cells against 64,000
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist
   * - equiv, structure
     - pass
     - after scan was declared as inserted at layout
   * - rtl
     - fail
     - 462 registers and 964 macro inputs unmatched between the final netlist and the
       RTL, mostly the BIST broadcast and the FFT's request registers
   * - crossings
     - fail, then mended
     - ``bist_en`` has case analysis in every searched mode, so its entry matched
       nothing and was removed; not run again
   * - slack
     - fail
     - setup -0.777 ns at slow in func and mbist (``u_fft.pair_valid_q`` to
       ``u_fft.din_q``, 32 endpoints), hold -0.126 ns slow and -0.115 ns fast on scan
       data pins
   * - clocks
     - fail
     - stream port registers 0.77 ns from the mean arrival (limit 0.5 ns), clock slew
       250 ps at typical on three pins
   * - electrical
     - fail
     - BIST broadcast slew up to 1.38 ns at slow, A_DOUT nets up to 295 fF
   * - parasitics
     - fail
     - net ``scan_lockup_6`` had no parasitics, by the name clash above
   * - placement, macros, grid, antenna, routing, corners, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - 42.5 mW over the workload's busy span, static drop 0.55% on VDD and 0.58% on VSS
   * - mutants
     - open
     - 25 of 30, pending

The flow's own report after extraction had setup at -0.117 ns. Sign-off reads -0.777 ns
on the same path family, because it applies 5% derates on cells and nets and the
maximum-RC rules, where the flow used one rule set and no derate. The next timing repair
must run against the sign-off corners and derates.

The project's current-density script on the IR run's current files, at 1.25 times the
workload's power, gives a worst of 40.7% of the DC limit (a VSS Metal1 followpin), 11.8%
on Via1 to Via4 and 3.4% on TopVia1.

Not run or not finished
-----------------------

LVS passed, with the SRAMs as the kit's black boxes. The KLayout DRC deck (main and extra
rules, tiled over the 7.3 mm2 core) had not finished after 40 minutes and gave no result.
On the final netlist the project's scan shift passed through all eight chains (697 to
698 flops, one lockup latch) and the reset script found no unknown control output. No timing ECO was run, and
the fast-corner SRAM clock is only 0.25 to 0.3 ns early on two macros against the
0.45 ns planned.
