# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Placed layout, run place_ci](runs/placed.png)

The block is **not signed off**. The RTL and bench are complete, the flow reaches a
placed database in CI, and a first routed GDS (run `route_run1`) has been through one
`signoff` run, which found the misses listed in signoff/pending.

## Targets and results

Each figure names the run that made it. Bench and synthesis figures come from commit
`c29e22f` and later, placement from `d86de01` (run `place_ci`, which CI repeats), routing
from the scripts of `05b7d92` (run `route_run1`) and sign-off from `9f8d637` (run
`signoff_run1`, `signoff run` on route_run1's database).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 | bench `workload` |
| Frame interval, frames back to back | 68,000 cycles | 58,629 | bench `saturated` |
| Cells, planned about 32,000 | 64,000 ceiling | 30,070 (36,725 with ABC buffers) | `synth_lanes1` |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells) | `synth_lanes2` |
| Placed setup slack, slow corner, func and mbist | -0.49 ns | -0.038 ns (TNS -0.038 ns) | `place_ci` |
| Setup slack after routing, every mode, slow corner | 0 ns | -0.777 ns (func, mbist) | `signoff_run1` |
| Hold slack after routing, every mode, both corners | 0 ns | -0.126 ns slow, -0.115 ns fast | `signoff_run1` |
| Port register skew from the mean clock arrival | 0.5 ns | 0.77 ns | `signoff_run1` |
| Global route overflow | 0 | 0 | `route_run1` |
| Router violations and antennas | 0 | 0 and 0 | `route_run1`, `signoff_run1` |
| Utilization at 1.6:1, long side south | 52% | 51% routed (49.4% placed) | `route_run1` |
| Outline | 1.6:1 | die 3,428.25 x 2,154.60 um, core 3,408.00 x 2,131.92 um | `place_ci` |
| Bench on RTL, 11 runs | pass | pass, 22.5 s of simulation | signoff `bench` |
| Line and branch coverage | 90% | 98.9% and 98.1% | signoff `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 83.3% / 90% | signoff `mutants` |
| Equivalence, final netlist against synthesis | proved | proved | `signoff_run1` |
| Power of the workload's busy span | planned 100 mW | 42.5 mW | `signoff_run1` |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.55% VDD, 0.58% VSS | `signoff_run1` |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 40.7% (VSS Metal1 followpin) | `signoff_run1`, signoff/scripts/current_density.py |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | `signoff_run1` |
| DRC, the kit's KLayout deck | clean | not finished in this run | |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 697 to 698 flops | `make own-scan` on route_run1 |
| No unknown control output after reset, final netlist | pass | pass | `make own-reset` on route_run1 |

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
eleven runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan, pins and power grid,
placement, the clock tree with an early SRAM clock, and a first routed GDS.

Open, each in signoff/pending with its figure: setup and hold after extraction (no
timing ECO yet), clock skew at the stream port registers, slew on the BIST broadcast and
load on the SRAM outputs, five mutant survivors. Not yet run to a result: DRC (the deck had not finished when the
run ended), the hand-off views as committed rebuilt views, and `make signoff` as one
command. The block is flat, so flat
timing across levels does not apply. RTL freeze has not been declared.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

The test command is `make check`. It runs the reference model's tests, the sign-off
function checks (lock, design, bench, coverage, mutants), the flow through placement
with its gate, the floorplan and scan check and sign-off's early run, and the project's
own reset and scan-shift scripts. `.ci/run` installs what is missing and calls it.

| Command | What it does |
|---|---|
| `make model` | model tests, and the vectors in tests/cases compared with a fresh generation |
| `make bench` | `signoff run signoff/islay_wfc.toml --only lock,design,bench` |
| `make -f flow/Makefile.flow flow-place` | synthesis, scan, floorplan, grid and placement |
| `make own-checks` | the project's own scripts (scan shift, reset, current density, utilization) |

`build/` should be a link to a folder outside the checkout, for example under
/var/cache.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `islay_wfc` |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model, the schedule model and the vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| flow/ | constraints, synthesis, scan, floorplan, grid, placement and back-end scripts |
| signoff/ | sign-off configuration, locked limits, pending list and the own scripts |
| doc/ | specification, interface, review table, integration notes, pin order |
| runs/ | run table and records |
