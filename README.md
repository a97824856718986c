# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Routed layout, run route_run6](runs/routed.png)

The block is **not signed off**. The routed GDS of run `route_run6` passes sign-off's
timing in every mode at every corner, LVS, DRC (main rules), IR drop, the rtl comparison
and mutants, and two checks remain open, listed in signoff/pending and below
(`signoff_run4`: SIGNOFF OPEN, 28 checks passed, clocks and electrical open). RTL freeze is declared at commit `c29e22f`, the last
one that changed rtl/. From here an RTL change needs a reason from a report, a review or
a failing test.

One RTL change has been made since the freeze, in commit `36d2665`. The BIST broadcast
register in `wfc_mbist` held 64 copies of a two-bit pattern. Synthesis merged them, so
sign-off's rtl check could not pair the final netlist with the RTL, and when synthesis kept
them apart their 64 nets crossed the die and overflowed global routing in row R3
(runs/route_run4.rst, 7,812 units). Each macro row now has its own broadcast register with
the two pattern bits, and its macros take their BIST inputs from it.

## Targets and results

Each figure names the run that made it. Bench, synthesis and sign-off figures come from
the RTL of commit `36d2665`. Run `route_run6` was built from a clean checkout: placement
and the clock tree at commit `396476e`, routing from `29cc584`, and the ECO's three rounds
with the scripts of `819dcf8` (runs/route_run6.rst says which round ran with which
script). Sign-off is `signoff run signoff/islay_wfc.toml --record` on that layout at
commit `6857474` (run `signoff_run4`, runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 | bench `workload`, `signoff_run4` |
| Frame interval, frames back to back | 68,000 cycles | 58,629 | bench `saturated`, `signoff_run4` |
| Cells, planned about 32,000 | 64,000 ceiling | 29,993 (36,620 with ABC buffers) | `signoff_run4` size |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells) | `synth_lanes2` |
| Setup slack, func and mbist, slow / typical / fast | 0 ns | +0.013 / +2.584 / +3.627 ns (mbist the same) | `signoff_run4` |
| Setup slack, shift, slow / typical / fast | 0 ns | +3.747 / +6.124 / +7.462 ns | `signoff_run4` |
| Hold slack, every mode, slow / typical / fast | 0 ns | +0.121 / +0.078 / +0.046 ns | `signoff_run4` |
| Port register skew from the mean clock arrival | 0.5 ns | 1.064 ns at slow, u_mbist.done_q (open) | `signoff_run4` |
| Clock pin slew at typical | 150 ps | 794 ps on 43 pins of u_mbist's gated tree (open) | `signoff_run4` |
| Slew, capacitance and fanout limits | none over | 15 pins over 1 ns of slew at slow, worst 1.636 ns (open); capacitance and SRAM pins pass | `signoff_run4` |
| Global route overflow | 0 | 0 | `route_run6` |
| Router violations and antennas | 0 | 0 and 0 | `route_run6`, `signoff_run4` |
| DRC, the kit's KLayout deck (main rules) | clean | clean, with the grid clearance at the grid stage | `signoff_run4` |
| LVS | clean | clean, the SRAMs as the kit's black boxes | `signoff_run4` |
| Utilization at 1.6:1, long side south | 52% | 52.49% | `route_run6`, signoff/scripts/utilization.py |
| Outline | 1.6:1 | die 3,428.25 x 2,128.14 um (7,295,796 um2, 1.61:1), core 3,408.00 x 2,105.46 um | `route_run6` |
| Bench on RTL, 12 runs | pass | pass | `signoff_run4` bench |
| Bench on the synthesized and final netlists, BIST and the stuck-bit run included | pass | pass (24 items) | `signoff_run4` gatesim |
| Line and branch coverage | 90% | 99.1% and 98.3% | `signoff_run4` coverage |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 90% | `signoff_run4` mutants |
| Equivalence, final netlist against synthesis | proved | proved | `signoff_run4` |
| Final netlist against the RTL | proved | pass (flip-flops kept apart in synthesis) | `signoff_run4` rtl |
| Power of the workload's busy span | planned 100 mW | 44.4 mW | `signoff_run4` |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.68% VDD, 0.61% VSS | `signoff_run4` |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 69.0% (a VSS Metal1 followpin under the R3 read registers) | `signoff_run4`, signoff/scripts/current_density.py |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 708 to 709 flops | `make own-scan` on route_run6 |
| No unknown control output after reset, final netlist | pass | pass | `make own-reset` on route_run6 |

Runtimes of route_run6 (8 threads): placement 23 min (4 threads), clock tree 4.3 min,
global route 17.8 min, detailed route 38.8 min, fill and final report 6 min, timing ECO in
three rounds 32, 17 and 29 min, final report and GDS of the ECO variant 10 min, views 7 min,
sign-off 49 min.

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
twelve runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan at 52% utilization, pins and
power grid, placement, the clock tree with an early SRAM clock, routing, a timing ECO on
the routed database, the GDS, the hand-off views (views/, rebuilt and compared by
sign-off) and the project's own scripts.

Open, each in signoff/pending with its figure:

- `clocks`: u_mbist's one clock gate now clocks the BIST registers of every macro row, in
  C1 and C2. The ECO's buffer beside the gate mended 2.25 ns of slew on the branch to C2
  but made it early, so `u_mbist.done_q` sits 1.064 ns from the mean at slow, and a leaf
  buffer of that tree drives 20 registers with 794 ps of slew at typical. The fix belongs
  at the clock-tree step.
- `electrical`: 15 pins over the 1 ns slew limit at slow (worst 1.636 ns), on nets that
  the last ECO round's antenna repair gave diodes after its slew repair.

The kit's extra DRC rules were left out, as a release does for a design of over 10,000
cells, and density was not checked.

The block is flat, so flat timing across levels does not apply.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

The test command is `make check`. It runs the reference model's tests, the sign-off
function checks (lock, design, bench, coverage, mutants), the flow through global
placement with its gate, the floorplan and scan check and sign-off's early run on that
database, and the project's own reset and scan-shift scripts. Legal placement is left to
`make signoff`. `.ci/run` installs what is missing and calls it.

| Command | What it does |
|---|---|
| `make model` | model tests, and the vectors in tests/cases compared with a fresh generation |
| `make bench` | `signoff run signoff/islay_wfc.toml --only lock,design,bench` |
| `make -f flow/Makefile.flow flow-place` | synthesis, scan, floorplan, grid and placement |
| `make flow-final` | clock tree, routing, fill, the timing ECO and the GDS |
| `make flow-views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/be/views |
| `make signoff` | everything above from a clean checkout, then `signoff run`, the own scripts and the IR and current reports |
| `make own-checks` | the project's own scripts (scan shift, reset, current density, utilization) |

`build/` should be a link to a folder outside the checkout, for example under
/var/cache. The flow through placement takes about 22 minutes on 4 threads, the back end
about 2 hours on 8, and a sign-off run about an hour.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `islay_wfc` |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model, the schedule model and the vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| flow/ | constraints, synthesis, scan, floorplan, grid, placement, clock-tree, routing and ECO scripts |
| signoff/ | sign-off configuration, locked limits, pending list and the own scripts |
| views/ | hand-off LEF, Liberty and SDC, written by `make flow-views` |
| doc/ | specification, interface, review table, integration notes, pin order |
| runs/ | run table, run records, layout pictures and runs/signoff.csv |
