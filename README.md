# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Routed layout, run route_run3](runs/routed.png)

The block is **not signed off**. The routed GDS of run `route_run3` passes sign-off's
timing in every mode at every corner, LVS, IR drop and the other layout checks, and the
misses that remain are listed in signoff/pending and below (`signoff_run3`: SIGNOFF
OPEN, 27 checks passed, four open). RTL freeze is declared at commit `c29e22f`, the last
one that changed rtl/. From here an RTL change needs a reason from a report, a review or
a failing test.

One RTL change has been made since the freeze, in commit `36d2665`. The BIST broadcast
register in `wfc_mbist` held 64 copies of a two-bit pattern. Synthesis merged them, so
sign-off's rtl check could not pair the final netlist with the RTL, and when synthesis kept
them apart their 64 nets crossed the die and overflowed global routing in row R3
(runs/route_run4.rst, 7,812 units). Each macro row now has its own broadcast register with
the two pattern bits, and its macros take their BIST inputs from it.

## Targets and results

Each figure names the run that made it. Bench and synthesis figures come from the RTL of
commit `c29e22f`. Placement, routing, the ECO and the views come from the flow of commits
`5005d56`, `2128e7f` and `ad4d29b` (runs `place_run6` and `route_run3`, whose clock-tree
step predates the clock-gate case added in `2128e7f`; `f2cb3fd` moved the corner scale
into one file, and the scaled parasitics and timing models it writes are byte for byte
the same), and sign-off from `signoff run
signoff/islay_wfc.toml --record` on that layout (run `signoff_run3`, runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 | bench `workload`, `signoff_run3` |
| Frame interval, frames back to back | 68,000 cycles | 58,629 | bench `saturated`, `signoff_run3` |
| Cells, planned about 32,000 | 64,000 ceiling | 30,059 (36,714 with ABC buffers) | `signoff_run3` size |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells) | `synth_lanes2` |
| Setup slack, func and mbist, slow / typical / fast | 0 ns | +0.006 / +2.715 / +3.713 ns (mbist the same) | `signoff_run3` |
| Setup slack, shift, slow / typical / fast | 0 ns | +2.855 / +5.627 / +7.171 ns | `signoff_run3` |
| Hold slack, every mode, slow / typical / fast | 0 ns | +0.058 / +0.097 / +0.040 ns | `signoff_run3` |
| Port register skew from the mean clock arrival | 0.5 ns | 0.511 ns, one APB response register (open) | `signoff_run3` |
| Clock pin slew at typical | 150 ps | 83 ps | `signoff_run3` |
| Slew, capacitance and fanout limits | none over | 33 pins over 1 ns of slew at slow (worst 2.005 ns), one output at 309 fF of 300, one SRAM pin 0.408 ns at fast of 0.38 (open) | `signoff_run3` |
| Global route overflow | 0 | 0 | `route_run3` |
| Router violations and antennas | 0 | 0 and 0 | `route_run3`, `signoff_run3` |
| DRC, the kit's KLayout deck (main rules) | clean | clean (after the grid step; 25 markers in signoff_run2) | `signoff_run3` |
| LVS | clean | clean, the SRAMs as the kit's black boxes | `signoff_run3` |
| Utilization at 1.6:1, long side south | 52% | 52.38% (cells 11.92%, macros 40.46% of the core) | `route_run3`, signoff/scripts/utilization.py |
| Outline | 1.6:1 | die 3,428.25 x 2,128.14 um (7.30 mm2, 1.61:1), core 3,408.00 x 2,105.46 um | `route_run3` |
| Bench on RTL, 11 runs | pass | pass | `signoff_run3` bench |
| Bench on the synthesized and final netlists, BIST included | pass | pass (22 items) | `signoff_run3` gatesim |
| Line and branch coverage | 90% | 98.9% and 98.1% | `signoff_run3` coverage |
| Mutants caught, all modules / control | 85% / 70% | 83.3% / 90% | `signoff_run3` mutants |
| Equivalence, final netlist against synthesis | proved | proved | `signoff_run3` |
| Final netlist against the RTL | proved | not matched (merged flip-flops) | `signoff_run3` rtl |
| Power of the workload's busy span | planned 100 mW | 43.3 mW | `signoff_run3` |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.69% VDD, 0.59% VSS | `signoff_run3` |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 53.6% (a Metal1 followpin under the R3 read registers) | `signoff_run3`, signoff/scripts/current_density.py |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 697 to 698 flops | `make own-scan` on route_run3 |
| No unknown control output after reset, final netlist | pass | pass | `make own-reset` on route_run3 |

Runtimes of route_run3 (8 threads): placement 22 min (4 threads), clock tree 3.1 min,
global route 17.1 min, detailed route 50.1 min, fill and final report 7.3 min, timing
ECO 30 min, final report and GDS of the ECO variant 13 min, sign-off 53 min.

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
eleven runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan at 52% utilization, pins and
power grid, placement, the clock tree with an early SRAM clock, routing, a timing ECO on
the routed database, the GDS, the hand-off views (views/, rebuilt and compared by
sign-off) and the project's own scripts.

Open, each in signoff/pending with its figure:

- `electrical`: 33 pins over the 1 ns slew limit at slow, one output 9 fF over 300 fF,
  one SRAM pin 28 ps over its slew limit at fast. The ECO's antenna repair added diodes
  after its slew repair, so it needs a second slew repair.
- `clocks`: one APB response register 11 ps over the 0.5 ns port skew limit at slow;
  the tree step balances the stream ports' registers only.
- `rtl`: the final netlist cannot be paired with the RTL because synthesis merges equal
  flip-flops. Keeping them apart passes the check but overflowed global routing
  (`route_run4`), because the BIST broadcast register holds 64 copies of two bits. The
  fix is an RTL change in `wfc_mbist`, with its reason in runs/route_run4.rst.
- `mutants`: 25 of 30 caught (bar 85%), with the five survivors explained in tb/README.rst.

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
