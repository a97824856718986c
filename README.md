# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Routed layout, release 1.0](runs/routed.png)

The block is **not signed off**. Release 1.0 was built by `make signoff` (run `release_1_0`,
flow commit `f85d1ec`, runs/release_1_0.rst). Its routed GDS passes sign-off's timing in
every mode at every corner, slew, capacitance and fanout, LVS, DRC (main rules), IR drop,
the rtl comparison and mutants. Two items remain open, listed in signoff/pending and below:
port skew in sign-off's `clocks` check (0.771 ns at slow, limit 0.5 ns) and the project's
utilization check (52.61%, target 52% +- 0.5). RTL freeze is declared at commit `c29e22f`,
the last one that changed rtl/ apart from the change below. From here an RTL change needs a
reason from a report, a review or a failing test.

One RTL change has been made since the freeze, in commit `36d2665`. The BIST broadcast
register in `wfc_mbist` held 64 copies of a two-bit pattern. Synthesis merged them, so
sign-off's rtl check could not pair the final netlist with the RTL, and when synthesis kept
them apart their 64 nets crossed the die and overflowed global routing in row R3
(runs/route_run4.rst, 7,812 units). Each macro row now has its own broadcast register with
the two pattern bits, and its macros take their BIST inputs from it.

## Targets and results

Every figure below comes from run `release_1_0`: `make signoff` from a clean clone with an
empty build folder, its stages up to detailed routing built at commit `b6b6df3` and the
timing ECO, views and sign-off at commit `f85d1ec`, whose only change was the ECO script
(runs/release_1_0.rst gives every step). Sign-off is the `signoff run
signoff/islay_wfc.toml --record` of that `make signoff`; runs/signoff.csv holds its figures.

| Target | Limit | Measured |
|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 (bench `workload`) |
| Frame interval, frames back to back | 68,000 cycles | 58,629 (bench `saturated`) |
| Cells, planned about 32,000 | 64,000 ceiling | 29,993 (36,620 with ABC buffers) |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells, run `synth_lanes2`) |
| Setup slack, func and mbist, slow / typical / fast | 0 ns | +0.050 / +2.440 / +3.538 ns |
| Setup slack, shift, slow / typical / fast | 0 ns | +3.697 / +6.094 / +7.453 ns |
| Hold slack, every mode, slow / typical / fast | 0 ns | +0.132 / +0.093 / +0.052 ns |
| Port register skew from the mean clock arrival | 0.5 ns | 0.771 ns at slow, `u_mbist.fail_q`, 14 of 170 port registers over (open) |
| Clock pin slew at typical | 150 ps | 85 ps |
| Slew, capacitance and fanout limits | none over | none over |
| Global route overflow | 0 | 0 |
| Router violations and antennas | 0 | 0 and 0 |
| DRC, the kit's KLayout deck (main rules) | clean | clean |
| LVS | clean | clean, the SRAMs as the kit's black boxes |
| Utilization at 1.6:1, long side south | 52% | 52.61%, outside the project's 52% +- 0.5 (open) |
| Outline | 1.6:1 | die 3,428.25 x 2,128.14 um (7,295,796 um2, 1.61:1), core 3,408.00 x 2,105.46 um |
| Bench on RTL, 12 runs | pass | pass |
| Bench on the synthesized and final netlists, BIST and the stuck-bit run included | pass | pass |
| Line and branch coverage | 90% | 99.1% and 98.3% |
| Mutants caught, all modules / control | 85% / 70% | 90% / 90% |
| Equivalence, final netlist against synthesis | proved | proved |
| Final netlist against the RTL | proved | pass |
| Power of the workload's busy span | planned 100 mW | 45.5 mW |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.37% VDD, 0.37% VSS |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 44.1% (a VSS Metal1 followpin at (1,071, 624) um), signoff/scripts/current_density.py |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 708 to 709 flops |
| No unknown control output after reset, both netlists | pass | pass |

Runtimes of release_1_0: synthesis, scan, floorplan and placement 8 min (4 threads), then on
8 threads the clock tree 1.7 min, global route with its repairs and antenna repair 5.7 min,
detailed route 21.7 min, fill and report 3.7 min, timing ECO 21 and 12 min (two rounds, the
second clean), report and GDS 3.6 min, views 3 min, sign-off 30 min on 15 cores.

## Release 1.0

Release 1.0 is commit `539bfb1`, made from run `release_1_0` (runs/release_1_0.rst). Its
`make signoff` ended `SIGNOFF FAIL islay_wfc (not signed off): 29 passed; failed:
electrical; open: clocks`, where the one failed item of `electrical` was its stale pending
row, removed at the release commit. At the release commit, `signoff run
signoff/islay_wfc.toml --release` on the same build ended `SIGNOFF FAIL islay_wfc (not
signed off): 31 passed; failed: clocks; not applicable: frozen, levels`. The block is
therefore **not signed off**: port skew (0.771 ns at slow against 0.5 ns) and the
project's utilization check (52.61%) are open. The views in views/, the GDS and netlist in
build/be/views and the figures above all come from this run.

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
twelve runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan at 52% utilization, pins and
power grid, placement, the clock tree with an early SRAM clock, routing, a timing ECO on
the routed database, the GDS, the hand-off views (views/, rebuilt and compared by
sign-off) and the project's own scripts.

Closed in release 1.0: the clock slew and fanout of `u_mbist`'s gated tree (a buffer per
macro row below the gate at the clock-tree step), slew, capacitance and fanout everywhere
(a 30% slew margin from global route on, and an ECO in rounds that each end with a verdict
on a fresh extraction), and current density (14 more TopMetal1 pairs, 69.0% before, 44.1%
now).

Open, each in signoff/pending with its figure:

- `clocks`: port skew 0.771 ns at slow (limit 0.5 ns). `u_mbist`'s gated tree arrives
  late after extraction, although the clock-tree step had balanced the port registers to
  0.14 ns on placement estimates. Three attempts have missed. The next is port balancing
  on the extracted database in the ECO.
- `utilization`: 52.61% of the core on the final layout, against the project's 52% +- 0.5.
  The clock-tree relays, hold buffers and the ECO's relays and fanout splits added cell
  area after placement.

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
| `make flow-views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/be/views, the kept views copied into views/ and the picture into runs/ |
| `make signoff` | everything above from a clean checkout, then `signoff run --record`, the own scripts and the IR and current reports |
| `make own-checks` | the project's own scripts (scan shift, reset, current density, utilization) |

`build/` should be a link to a folder outside the checkout, for example under
/var/cache. On this machine the flow through placement took 8 minutes on 4 threads, the
back end about 75 minutes on 8, and a sign-off run 30 minutes (release_1_0).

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
