# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Placed layout, run place_ci](runs/placed.png)

The block is **not signed off**. The RTL and bench are complete and the flow reaches a
placed database in CI; routing, the full sign-off run and the hand-off views are open.

## Targets and results

Figures come from commit `d86de01` unless the row says otherwise, and from the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 | bench `workload` |
| Frame interval, frames back to back | 68,000 cycles | 58,629 | bench `saturated` |
| Cells, planned about 32,000 | 64,000 ceiling | 30,070 (36,725 with ABC buffers) | `synth_lanes1` |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells) | `synth_lanes2` |
| Placed setup slack, slow corner, func and mbist | -0.49 ns | -0.038 ns (TNS -0.038 ns) | `place_ci` |
| Placed setup slack, shift | -0.49 ns | +2.840 ns | `place_ci` |
| Utilization at 1.6:1, long side south | 52% | 49.4% placed | `place_ci` |
| Outline | 1.6:1 | die 3,428.25 x 2,154.60 um, core 3,408.00 x 2,131.92 um | `place_ci` |
| Bench on RTL, 11 runs | pass | pass, 26 s of simulation | signoff `bench` |
| Line and branch coverage | 90% | pass | signoff `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 76.7% / 70% | signoff `mutants` |
| Setup and hold in every mode at both corners after routing | 0 ns | not run | |
| Static IR drop per rail at 1.25 times peak power | 2% | not run | |
| Supply current density | 70% of the LEF's DC limit | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
eleven runs, constraints by mode, synthesis with clock gating, scan insertion with eight
balanced chains, the floorplan, pins and power grid, and placement.

Open: the clock tree, routing, GDS and hand-off views; the full `signoff` run in every
mode and corner; three mutant survivors short of the bar; placed utilization below 52%
after the move to one lane (the core height must drop to about 2,058 um). Each known
miss stands in signoff/pending.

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
