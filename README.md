# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Routed layout, release 1.1](runs/routed.png)

The block is **signed off** as release 1.1. One uninterrupted `make signoff` from a clean
clone of commit `4c22800` with an empty build folder (run `release_1_1`) built every stage
from synthesis to GDS, and its sign-off ended `SIGNOFF PASS islay_wfc: 31 passed; not
applicable: frozen, levels, record`, with every one of the project's own scripts passing.
Its outputs are the release commit `b6304c4`, at which `signoff run signoff/islay_wfc.toml
--release` on the same build ended `SIGNOFF PASS islay_wfc: 32 passed; not applicable:
frozen, levels`. Its pending list was empty.
runs/release_1_1.rst is the record of both runs.

RTL freeze is declared at commit `c29e22f`. One RTL change has been made since, in commit
`36d2665`: each macro row of `wfc_mbist` has its own BIST broadcast register. The 64
copies of one register that it replaced were either merged by synthesis, which sign-off's
rtl comparison could not pair with the RTL, or kept apart, and then their nets crossed the
die and overflowed global routing in row R3 (runs/route_run4.rst). From here an RTL change needs a reason from a
report, a review or a failing test, and a change after release is made as an ECO.

## Targets and results

Every figure below comes from run `release_1_1` at commit `4c22800`, from the report of its
`signoff run signoff/islay_wfc.toml --record` unless another source is named.
runs/signoff.csv holds the recorded figures.

| Target | Limit | Measured |
|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 (bench `workload`) |
| Frame interval, frames back to back | 68,000 cycles | 58,629 (bench `saturated`) |
| Cells, planned about 32,000 | 64,000 ceiling | 29,993 (36,620 with ABC buffers) |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells, run `synth_lanes2`) |
| Setup slack, func and mbist, slow / typical / fast | 0 ns | +0.132 / +2.750 / +3.739 ns |
| Setup slack, shift, slow / typical / fast | 0 ns | +3.744 / +6.117 / +7.462 ns |
| Hold slack, every mode, slow / typical / fast | 0 ns | +0.167 / +0.081 / +0.052 ns |
| Port register skew from the mean clock arrival | 0.5 ns | 0.231 ns at slow, 0.146 typical, 0.115 fast; 0 of 170 port registers over |
| Clock pin slew at typical | 150 ps | 89 ps |
| Slew, capacitance and fanout limits | none over | none over |
| Global route overflow | 0 | 0 |
| Router violations and antennas | 0 | 0 and 0 |
| DRC, the kit's KLayout deck (main rules) | clean | clean |
| LVS | clean | clean, the SRAMs as the kit's black boxes |
| Utilization at 1.6:1, long side south | 52% | 51.55% (signoff/scripts/utilization.py, 52% +- 0.5) |
| Outline | 1.6:1 | die 3,428.25 x 2,128.14 um (7,295,796 um2, 1.61:1), core 3,408.00 x 2,105.46 um |
| Bench on RTL, 12 runs | pass | pass |
| Bench on the synthesized and final netlists, BIST and the stuck-bit run included | pass | pass |
| Line and branch coverage | 90% | 99.1% and 98.3% |
| Mutants caught, all modules / control | 85% / 70% | 90% / 90% |
| Equivalence, final netlist against synthesis | proved | proved |
| Final netlist against the RTL | proved | pass (44 of 20,209 compare points on random cycles) |
| Power of the workload's busy span | planned 100 mW | 36.8 mW |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.29% VDD, 0.31% VSS |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 37.2% (a VDD Metal1 followpin at (2,595, 627) um), signoff/scripts/current_density.py |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 708 to 709 flops |
| No unknown control output after reset, both netlists | pass | pass |

Runtimes of release_1_1: synthesis, scan, floorplan and placement 11 min (4 threads), then
on 8 threads the clock tree 3.6 min, global route with its repairs and antenna repair 7.0
min, detailed route 20.6 min, fill and report 3.9 min, timing ECO 17.8 and 11.5 min (two
rounds, the second clean), report, GDS, views and records 7.3 min, sign-off 28 min on 15
cores, own scripts 6 min. Two hours in all.

## Release 1.1

Release 1.0 (commit `539bfb1`, runs/release_1_0.rst) was not signed off: `--release`
ended `SIGNOFF FAIL islay_wfc (not signed off): 31 passed; failed: clocks`, on a port skew
of 0.771 ns at slow against 0.5 ns, and the project's utilization check read 52.61%. Both
came from the clock tree. Release 1.1 changes only the clock tree step, the ECO and the
records (runs/clock_tree_1_1.rst has the measurements and tries behind each change):

- A clock gate whose loads lie in more than one row gets a copy per distant load group,
  in place of one buffer per group with a tree of its own. The deepest branch fell from 46
  to 25 cells, and the mean insertion at slow from 4.61 to 3.22 ns.
- The tree builder buffers its trunks with buf_8 every 300 um, and clock nets are routed
  on Metal3 to Metal5 and estimated with those layers' resistance.
- SRAM clocks and port registers are balanced on a global route of the block, which sees
  the detours round the macro rows, and each ECO round balances the port registers again
  on the extraction. Port skew went from 0.771 to 0.231 ns.
- The area recovered: clock buffers fell from 2,338 (106,052 um2) to 1,686 (41,227 um2)
  and hold buffers from 35,589 to 24,228 um2, so utilization fell from 52.61% to 51.55%.
  Power fell from 45.5 to 36.8 mW, nearly all of it in the clock network.
- The ECO never hangs a clock gate that sits behind another gate, and its verdict counts
  antenna nets.

The RTL, floorplan, grid and placement scripts are those of release 1.0. The constraints
differ only in the patterns of the crossing bundles and the lockup latches, which now match
registers alone (`a93432c`).

## Release 1.2, in progress

Release 1.2 adds a command limit: the register CMD_LIMIT at 0x0018 clamps every sample on
`out_data` to a range that software sets, one value per frame, and STATUS bit 4 (LIMITED)
shows that a sample was changed (doc/interface.rst, Command limit). It is made as a
functional ECO on release 1.1's routed block, so release 1.1's RTL, scripts and database
stay exactly as they are, and `make` still builds release 1.1.

- The change was reviewed before its RTL was written, and its eight findings are the third
  table of doc/design_review.rst.
- The RTL, model and testbench changes are patches in eco/cmd_limit/, which
  `make eco-cmd-limit-src` applies to a copy under build/eco/cmd_limit/src. On the patched
  copy the twelve bench runs pass and eight of them fail on release 1.1's RTL
  (eco/cmd_limit/TESTS.rst). The release 1.1 bench passes on the patched RTL except its
  `apb` run, which expects an error at 0x0018, now a register.
- The ECO stage (flow/eco/, `make eco-cmd-limit`) synthesizes the patched copy with the
  frozen scripts, proves which register cones changed, copies them into release 1.1's
  final database, stitches and clocks the new flops, repairs, places and routes
  incrementally. Its own sign-off configuration is signoff/islay_wfc_cmd_limit.toml, and
  CI runs its lock, design and bench checks and the four proofs of the change with their
negative runs. runs/eco_cmd_limit_tries.rst records every
  try.

Release 1.2 is not signed off, and no release 1.2 run has been made. The release 1.1
hand-off stays the signed-off one. The ECO has been tried 21 times on release 1.1's
database (runs/eco_cmd_limit_tries.rst). Since try 17 it routes clean: each new cell sits
with its own module (runs/eco_cmd_limit_cells.png), only 18 nets cross between
`u_regs` and `u_stream_out`, relayed through the channel at x = 1,711 um, no guide of a
rerouted net crosses a macro below Metal5, and only the patch's 1,142 nets and 180 nets
that the repair changed are rerouted. In try 20 (commit `eba141f`, run on a release 1.1
database rebuilt from a clean checkout) the ECO added 944 cells and removed 108 (goal at
most 1,794), resized 27, moved none, and the eight chains end at 712 and 713 flops. Every port register, the new `limited_q`
among them, is within 0.270 ns of the mean clock arrival (stop at 0.4 ns).
`signoff run signoff/islay_wfc_cmd_limit.toml --record` on try 20 ended `SIGNOFF OPEN
islay_wfc-cmd_limit (not signed off): 30 passed; open: slack, electrical`. Routing, drc,
lvs, antennas, equivalence with the patched synthesis, the frozen check, IR drop (0.31%)
and the stuck-bit fault all pass, hold is +0.044 ns, and the own scripts give 51.72%
utilization and 37.2% current density. The scan shift self-test misses one case on the
ECO's netlist (the check fails, but with other words than the test expects).

Two sign-off items stay open in signoff/pending, both on the output path. Setup misses by
3.289 ns at slow in func and mbist (`upper_read_q[1]` to `out_data_q[19]`): on the routed
block the limiter has about 3 ns behind the FIFO's late read select and takes 6.3 ns.
14 pins miss the 1 ns slew limit at slow (worst 1.771 ns). Two restructured compares
(tries 19 and 21) did not help. The next step is an RTL change made for an ECO on this
block, with its own review. The scan shift self-test's miss is the third row. `make
signoff` now runs the ECO and its sign-off after release 1.1's, so it ends with these
misses until they are closed.

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
twelve runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan at 52% utilization, pins and
power grid, placement, the clock tree with an early SRAM clock, routing, a timing ECO on
the routed database, the GDS, the hand-off views (views/, rebuilt and compared by
sign-off) and the project's own scripts.

Closed in release 1.0: the clock slew and fanout of `u_mbist`'s gated tree, slew,
capacitance and fanout everywhere (a 30% slew margin from global route on, and an ECO in
rounds that each end with a verdict on a fresh extraction), and current density (14 more
TopMetal1 pairs). Closed in release 1.1: port skew (0.231 ns at slow against 0.5 ns) and
utilization (51.55%), both through the clock tree above.

Open in release 1.1: nothing. The rows of signoff/pending now belong to the command limit
configuration of release 1.2 (above). Seen and left as they are in release 1.1:

- The global route estimate of the port registers' clock arrival differs from the
  extraction by up to 0.213 ns at slow, against an aim of 0.15 ns. The ECO's balancing on
  the extraction closes the skew, so the miss costs an ECO pass, not a sign-off item.
- `u_pred.done_q_reg` sits in a one-row sliver between the FA and ST macro rows, where no
  antenna diode fits. Its relay net needed the ECO's second round.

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
| `make flow-records` | cell area by class at four stages and the clock correlation, in build/be/records |
| `make signoff` | everything above from a clean checkout, then `signoff run --record`, the own scripts and the IR and current reports |
| `make own-checks` | the project's own scripts (scan shift, reset, current density, utilization) |

`build/` should be a link to a folder outside the checkout, for example under
/var/cache. On this machine the flow through placement took 11 minutes on 4 threads, the
back end 73 minutes on 8, and a sign-off run 28 minutes (release_1_1).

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
