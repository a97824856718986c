# Islay-WFC

Islay-WFC is the predictive Fourier wavefront controller of an adaptive-optics control
chip. It takes a 64x64 frame of reconstructed phase on a valid/ready stream, transforms it
with a 2-D FFT, runs a two-layer steady-state Kalman predictor on each of the 2,048
half-plane modes, transforms the prediction back and streams out the predicted mirror
commands. It is one flat block, `islay_wfc`, on IHP SG13G2 at 103 MHz, with eleven
1024x64 SRAMs and gains loaded over APB.

![Routed layout, release 1.3](runs/routed.png)

The block is **signed off** as release 1.3, which is release 1.2 with an antenna diode
beside every SRAM pin. One uninterrupted `make signoff` from a clean clone of commit
`0544e78` with an empty build folder (run `release_1_3`) built every stage from synthesis to
GDS, and its sign-off ended `SIGNOFF PASS islay_wfc: 31 passed; not applicable: frozen,
levels, record`. The project's own scripts passed in the same run, `make own-antenna`
among them, and `make signoff` exited 0. At the release commit `2896a93`, on the same
build, `signoff run signoff/islay_wfc.toml --release` ended `SIGNOFF PASS islay_wfc: 32
passed; not applicable: frozen, levels`.
Sign-off's antenna check reads the routed database, in which each SRAM is an abstract
without its own wire and gates, so it cannot see antenna faults on the nets into and out of
the macros. The project's own check of the GDS (`make own-antenna`) stands in for it, and
the pending list keeps that item open with a reason that starts with `tool:`.
runs/release_1_3.rst is the record of the run.

RTL freeze is declared at commit `c29e22f`. Since then the RTL has changed three times, each
for a reason from a report, a review or a failing test: each macro row of `wfc_mbist` got its
own BIST broadcast register (`36d2665`, runs/route_run4.rst), release 1.2 added the command
limit (doc/interface.rst, Command limit, and the third table of doc/design_review.rst), and
release 1.2 mended the ready flag, which could fall and rise again while a BIST request
waited for frames (`c030bb8`, row L1 of doc/design_review.rst).

## Targets and results

Every figure below comes from run `release_1_3` at commit `0544e78`, from the report of its
`signoff run signoff/islay_wfc.toml --record` unless another source is named.
runs/signoff.csv holds the recorded figures, and runs/release_1_3.rst is the record of the
run. The figures of releases 1.1 and 1.2 are in runs/release_1_1.rst and runs/release_1_2.rst.

| Target | Limit | Measured |
|---|---|---|
| Latency, last input beat to last command beat | 60,000 cycles | 58,629 (bench `workload`) |
| Frame interval, frames back to back | 68,000 cycles | 58,629 (bench `saturated`) |
| Cells, planned about 32,000 | 64,000 ceiling | 30,753 (37,543 with ABC buffers) |
| Lane count | 1 to 2 | 1 (two lanes give 39,038 cells in release 1.1, run `synth_lanes2`) |
| Setup slack, func and mbist, slow / typical / fast | 0 ns | +0.325 / +3.139 / +4.057 ns |
| Setup slack, shift, slow / typical / fast | 0 ns | +4.529 / +6.595 / +7.781 ns |
| Hold slack, every mode, slow / typical / fast | 0 ns | +0.208 / +0.120 / +0.049 ns |
| Port register skew from the mean clock arrival | 0.5 ns | 0.180 ns at slow, 0.180 typical, 0.179 fast; 0 of 171 port registers over |
| Clock pin slew at typical | 150 ps | 76 ps |
| Slew, capacitance and fanout limits | none over | none over |
| Global route overflow | 0 | 0 |
| Router violations and antennas (sign-off, routed database) | 0 | 0 and 0 |
| Antenna ratio in the GDS, the SRAMs' wire and gates counted (`make own-antenna`) | 200 on metal, 20 on vias; the check fails over 220 on metal | no SRAM net listed; one net at 200.7 on Metal4 (`net10918`, a clock gate's SCE pin), none over 220 |
| DRC, the kit's KLayout deck (main rules) | clean | clean |
| LVS | clean | clean, the SRAMs as the kit's black boxes |
| Utilization at 1.6:1, long side south | 52% | 52.20% (signoff/scripts/utilization.py, 52% +- 0.5) |
| Outline | 1.6:1 | die 3,428.25 x 2,128.14 um (7,295,796 um2, 1.61:1), core 3,408.00 x 2,105.46 um |
| Bench on RTL, 12 runs | pass | pass |
| Bench on the synthesized and final netlists, BIST and the stuck-bit run included | pass | pass |
| Line and branch coverage | 90% | 99.3% and 98.6% |
| Mutants caught, all modules / control | 85% / 70% | 90% (27 of 30) / 90% (18 of 20) |
| Equivalence, final netlist against synthesis | proved | proved |
| Final netlist against the RTL | proved | pass (41 of 20,299 compare points on random cycles) |
| Power of the workload's busy span | planned 100 mW | 37.2 mW |
| Static IR drop per rail (2% at 1.25 times, so 1.6% at the workload) | 1.6% | 0.35% VDD, 0.34% VSS |
| Supply current density at 1.25 times the workload | 70% of the LEF's DC limit | 40.6% (a VSS Metal1 followpin at (1,282, 639) um), signoff/scripts/current_density.py |
| Scan shift through every chain, final netlist | pass | pass, 8 chains of 712 to 713 flops |
| No unknown control output after reset, both netlists | pass | pass |

## Release 1.3

Release 1.3 changes only the back end: the RTL, constraints, floorplan and placement are
those of release 1.2. In a build of release 1.2, two SRAM address nets were
over the antenna ratio in the GDS once the wire and gates inside the macros were counted
(221 and 224 against 200), although check_antennas passed them, since it reads the macro
abstract. Every SRAM input now has an antenna diode just outside the macro edge beside it,
and every gate that an SRAM output drives has one beside it (flow/scripts/macro_diodes.tcl,
the specification's Timing closure section). The tree step places 3,850 of them, and the
routing step and the ECO add one wherever a repair has moved such a pin to another net;
the final layout has 4,374 diodes in all. `make own-antenna` checks the GDS with a copy of
the kit's antenna deck that counts a diode only from the metal that joins it, and lists no
SRAM net. The timing ECO no longer removes buffers in its setup repair (GRT-0703 on this
block), and its fanout split keeps each diode with its nearest gate. Utilization rose from
51.75% to 52.20%.

## Release 1.2

Release 1.2 adds a command limit: the register CMD_LIMIT at 0x0018 clamps every sample on
`out_data` to a range that software sets, one value per frame, and STATUS bit 4 (LIMITED)
shows that a sample was changed. It also mends the ready flag. In release 1.1 a BIST
request that found frames still to be output let the flag fall for one cycle between two
frames, or fall and rise again when the request came just before a frame's last beat, so
the `pclk` side could refuse an APB access that the documents say is served. The bench's
`bist` run now has drain cases that fail on release 1.1's sequencer (tb/README.rst, BIST
drain).

Release 1.2 is built from RTL by the whole flow, like release 1.1. The command limit was
first made as a functional ECO on release 1.1's routed block (flow/eco/, eco/cmd_limit/,
signoff/islay_wfc_cmd_limit.toml). That ECO routed clean but missed setup by 3.289 ns on
the output path and left 14 pins over the slew limit (runs/eco_cmd_limit_tries.rst, tries
1 to 21), and the ready-flag mend needed a new layout anyway. Those scripts and patches
stay in the tree. They run at commit `94cef8a`, on release 1.1's RTL, and neither make nor
CI runs them now. In rtl/ the limiter compares a positive sample's low 15 bits with LIMIT
and a negative one's with ~LIMIT, both before the sign selects one, which kept the output
path at +0.42 ns on the placed block with ideal clocks (runs/release_1_2.rst).

## Release 1.1

Release 1.1 was signed off. One uninterrupted `make signoff` from a clean clone of commit
`4c22800` (run `release_1_1`) ended `SIGNOFF PASS islay_wfc: 31 passed`, with every own
script passing, and `--release` at its release commit `b6304c4` ended `SIGNOFF PASS
islay_wfc: 32 passed; not applicable: frozen, levels` (runs/release_1_1.rst). It has no
command limit and carries the ready-flag fault above.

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

## What is closed and what is open

Closed: the specification (doc/specification.rst), the interface description
(doc/interface.rst), the design review tables (doc/design_review.rst), the bit-exact
reference model and its vectors, the RTL of every unit, the self-checking testbench with
twelve runs, constraints by mode with a written reason for every exception, synthesis
with clock gating, eight balanced scan chains, the floorplan at 52% utilization, pins and
power grid, placement, the clock tree with an early SRAM clock, routing, a timing ECO on
the routed database, the GDS, the hand-off views (views/, rebuilt and compared by
sign-off) and the project's own scripts.

Closed in release 1.0: the clock slew and fanout of `u_mbist`'s gated tree, slew,
capacitance and fanout everywhere, and current density. Closed in release 1.1: port skew
and utilization, both through the clock tree. Closed in release 1.2: the command limit and
the ready flag's fall during a BIST drain. Closed in release 1.3: antenna ratios of the
nets into and out of the SRAMs in the GDS.

Open: one pending row, `own-antenna`, whose reason starts with `tool:`. Sign-off's antenna
check cannot see the SRAMs' own wire and gates, so `make own-antenna` checks the GDS in its
place. It passes on release 1.3.

Seen and left as they are:

- The timing ECO has one more round for a net still over the antenna ratio after its
  last round, which buffers the net beside its macro pins. It was tried only on a copy of
  a release 1.2 ECO database (clean), and neither release 1.2 nor release 1.3 reached it,
  so that branch of the make rule has never run.
- The diodes of the SRAM pins land up to 74 um from their pins after legalization, since
  the rows under the pin edges are full. The GDS check lists none of those nets.
- One net, `net10918` to the SCE pin of `synth_clock_gate_15`, reads 200.7 on Metal4 in
  the GDS check, over the kit's 200 and under the check's 220. check_antennas, in the ECO
  and in sign-off, passes it.
- The global route estimate of the port registers' clock arrival differs from the
  extraction by up to about 0.2 ns at slow. The ECO's balancing on the extraction closes
  the skew, so the miss costs an ECO pass, not a sign-off item.
- The bench runs take 40 to 53 s in all, and sign-off notes that over 40 s slows its
  netlist simulation and mutants.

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
database, the project's own reset and scan-shift scripts and the self-test of its GDS
antenna script. Legal placement is left to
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
| `make own-checks` | the project's own scripts (scan shift, reset, current density, utilization, antenna ratios of the GDS) |

`build/` should be a link to a folder outside the checkout, for example under
/var/cache. On this machine the flow through placement took 14 minutes on 4 threads, the
back end 57 minutes on 8, a sign-off run 30 minutes and the own scripts 28
(release_1_3, beside another run's sign-off). The GDS antenna check alone took 18 to 21
minutes on 8 threads.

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
