# Towanda-TRENC

Towanda-TRENC is a per-core branch-trace encoder with a path dictionary, in ASAP7. Each core
cycle it takes up to four retired branches, builds them into path segments, looks each closed
segment up in an eight-way dictionary held in eight register-file macros, and sends a 10-bit
index on a hit or the literal segment on a miss. Records pass through a recent-path buffer of four
macros into the packetizer, which packs index, literal, address and sync packets onto a 64-bit
trace bus. It runs at 900 MHz (`clk_core`) with on-block 2:1 (`clk_trc`) and 4:1 (`clk_dbg`)
divided clocks, an asynchronous timestamp clock (`clk_ts`), and a scan shift mode.

![routed layout](runs/layout.png)

The picture is the routed block of run full-15: the dictionary row of four face-to-face macro
pairs across the middle, the buffer pairs at the south edge, the retire pin group centred on the
north edge and the trace and debug pins south.

## Status

Release 1.0 is commit d2afd80, and run full-15 is its release run: `make signoff NUM_CORES=7` on
a clean checkout of that commit. It ends **SIGNOFF OPEN**: every check of the sign-off command
passes or has nothing to judge, and the one item that fails is the one-segment goal listed in
`signoff/pending`. The project's own checks on the final database (scan flush, four-state reset,
clock report, final report) all pass. `signoff run signoff/trenc.toml --release`, which admits
nothing open, fails on that goal, so the block is **not signed off** (runs release-01). The
figures below are those of full-15 and of `runs/signoff.csv`, which it wrote.

Closed since full-07, the last block that signed off (SIGNOFF PASS at commit 7834f39):

- the outline is a fixed figure in the flow (die 163.066 x 109.484 um, 17,853 um2, the locked
  goal);
- the retire port is a designed pin group centred on the north edge, lanes 0 to 3 west to east
  (doc/integration.rst gives every position);
- `set_max_fanout 32` is in both mode SDCs and `timing.max_fanout` in `signoff/trenc.toml`;
- the crossing bounds of mode `func` name the pins they cover;
- the bench catches mutant 7, tests the sync counter's saturation, and measures the sustained
  rate at the reset configuration;
- five planted faults hold the scan flush, the four-state reset simulation, the floorplan check
  and the clock report to failing (`[[fault]]` in `signoff/trenc.toml`);
- the ECO stage routes what it changes, in a scratch session read from DEF, checks the result
  with every net regular and routes the nets of each violation again (runs eco-04);
- the ECO stage also repairs the hold of mode `shift` at the trace and debug inputs, moves clock
  sinks over the clock pin slew limit to a nearer leaf of their tree, and frees the channel
  mouths before the fill (runs full-13);
- the hand-off views of full-15 were read back as a parent would (runs handoff-03).

Open, each in `signoff/pending`:

- The loop that closes one segment every cycle, with periodic syncs at the reset configuration,
  runs at 3.860 branches a cycle (bench run workload, `FIGURE
  retire_branches_per_cycle_one_segment`) against the specification's 256/257 of four (3.984),
  a stated limit of this design. While it writes a sync the packetizer takes no record, and
  afterwards it takes two records a `clk_trc` cycle, the dictionary's own rate, so the backlog
  never drains. Meeting it needs an RTL change to the packetizer's intake. Streams within the
  sustained-rate rule run at 4.000 branches a cycle at the reset configuration (`FIGURE
  retire_branches_per_cycle`).
- The closure aim of +38 ps of setup at SS and of routed skew within 10 ps of the tree stage's
  is not reached: +18.5 ps, with routed skew 52.0, 54.1 and 2.1 ps against 28.6, 26.7 and
  1.2 ps at the tree stage (`clk_core`, `clk_trc`, `clk_dbg`, SS). The worst paths are one
  family, from `u_path_builder.status_enabled` to the 15 bits of `start_address_q`: about
  1,000 ps of logic, with the launch clocked 40 ps after the capture at SS (26 ps after clock
  reconvergence pessimism). These are within the specification's targets, which are met.

Figures of full-15, commit d2afd80, from `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` on a
clean checkout:

| target (specification) | measured | run | state |
|---|---|---|---|
| `clk_core` 1111 ps, setup at SS, 5% OCV, 3% uncertainty | +18.5 ps | full-15 | met |
| hold at SS, TT and FF, 8 ps uncertainty, mode `func` | +35.7, +20.0, +12.0 ps | full-15 | met |
| scan shift 5000 ps, mode `shift` | setup +1,649 ps; hold +35.7 ps SS, +12.0 ps FF | full-15 | met |
| insertion delay at most 350 ps (`clk_core`), 420 ps (divided) | 325.0, 364.9 (`clk_trc`), 306.3 (`clk_dbg`) ps at SS | full-15, `make clock-report` | met |
| skew within each domain at most 80 ps | 52.0 (`clk_core`), 54.1 (`clk_trc`), 2.1 (`clk_dbg`) ps at SS | full-15, `make clock-report` | met |
| skew between `clk_core` and each divided clock at exchanging flops, at most 80 ps | 49.5 (`clk_trc`), 20.6 (`clk_dbg`) ps at SS; 32.1 and 21.5 at FF | full-15, `make clock-report` | met |
| clock pin slew (sign-off) at most 60 ps | 49.7 ps at TT | full-15 | met |
| slew at most 320 ps | no pin over (worst 304.7 ps at SS) | full-15 | met |
| about 48,000 cells | 49,000 placed cells besides macros, taps and fillers (5,214 of them hold buffers); 42,551 synthesized | full-15 | met |
| SLVT at most 25% of cells | 0.64% | full-15, `make final-report` | met |
| utilization 54%, about 1.5:1 | 54% target for the outline; 58.6% of the core with macros and taps after routing; die 163.066 x 109.484 um | full-15 | reported |
| static IR drop at most 3% per rail | 0.70% (4.89 mV) VDD, 0.62% VSS, 3 mW per register file | full-15 | met |
| routing on M7 and below, DRC, LVS, antennas | 0 router violations; the kit's deck, run on 38 of the die's 187 windows, found nothing outside the 15 rules that stock blocks break too (those markers are not judged); LVS traced metal to pins (the kit has no LVS deck); the kit has no antenna rules | full-15 | met as far as checked |
| four branches a cycle sustained | `FIGURE retire_branches_per_cycle 4.000` at the reset configuration (SYNC_PERIOD 256) | full-15, bench run workload | met |
| one segment a cycle with periodic syncs, 256/257 of four | 3.860 | full-15, bench run workload | open |
| one beat a trace cycle when saturated | `FIGURE trace_beats_per_cycle 1.000` | full-15, bench run workload | met |
| testbench on RTL, coverage 90% | 16 of 16 items pass; coverage 4 of 4 items pass | full-15, `signoff` bench, coverage | met |
| mutants: 85% of 30, 70% of 20 in control | pass; survivors 16, 23 and 108 with their reasons in bench-01 | full-15, `signoff` mutants | met |
| bench on both netlists from random starts | 24 of 24 pass | full-15, `signoff` gatesim | met |
| scan shift through every chain | 16 chains of 443 to 444 flops, all pass | full-15, `make scan-flush` | met |
| no control output unknown after reset (four-state) | pass on the final netlist | full-15, `make reset-x` | met |
| power on the workload | 104.9 mW at TT | full-15 | reported |

What this does not cover:

- The register files have a typical-only timing model and no layout, so every path through them,
  their power and the IR drop are estimates.
- The deck ran on 38 of 187 windows of the die, as sign-off draws them.

The runs are recorded in `runs/runs.rst`, and the congestion map of the routed block of full-15
is `runs/congestion.png`.

## Release 1.0

Release 1.0 is commit d2afd80, and it is **not signed off**. On a clean checkout of that commit,
`make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` (run full-15) gave SIGNOFF OPEN and passed every
own check, and `signoff run signoff/trenc.toml --release` then failed, because the one-segment
goal stands open (runs release-01). Later commits add records only.

Closed and open are as in Status. The hand-off views are built from the final database by these
commands, into `build/handoff/`:

| view | command |
|---|---|
| GDS (register files as empty cells, since the kit has no layout for them) | `make gds` |
| LEF abstract with pins and blockages | `make lef` |
| Liberty timing models at SS and FF, mode `func`, one session a corner | `make liberty` |
| netlist with scan | `make netlist` |
| SPEF at SS and FF (one extraction, since the kit has one rule set) | `make spef` |
| SDC of modes `func` and `shift` | `make sdc` |
| clock report: insertion delay, skew, skew at exchanging flops | `make clock-report` |
| GDS to SDC in one go | `make handoff` |
| the views read back as a parent would | `make readback` |

`make readback` ran in full on the views of full-15 (runs handoff-03). doc/integration.rst gives
what a parent needs: pins by edge, insertion delay as source latency, the divided clocks and
`div_phase`, resets, port budgets, how to constrain the timing model, scan and power.

Limits that the design states:

- the loop of one segment a cycle with periodic syncs runs at 3.860 branches a cycle, not 256/257
  of four (see Status);
- the register file's model is typical only, so its paths, power and IR drop are estimates;
- in a timing session of your own, mode `shift` can show hold misses at some `scan_out` pins
  that sign-off does not, because the case analysis on `test_mode` disables the arcs through
  the clock gates there (doc/integration.rst, Hand-off views).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `trenc` |
| `tb/` | self-checking testbench `trenc_tb` with a packet decoder; `tb/models/` holds the project's model of `fakeregfile_128x64` and of the kit cells it instantiates; `tb/scan/` the scan shift bench; `tb/xsim/` the four-state reset bench |
| `model/` | reference encoder and decoder (Python), Murphi models of the packets and of the dictionary pipeline |
| `constraints/` | `trenc_func.sdc` and `trenc_shift.sdc` (ps, fF), the signed-off modes; `trenc_flow.sdc`, the functional constraints with `scan_en` and `test_mode` freed, for the flow |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts: outline, scan flop swap, macros, pins, power grid, taps, scan stitching, clock tree hooks, routing settings, ECO, reports, floorplan check, hand-off views |
| `signoff/` | `trenc.toml`, the locked `trenc.limits.toml`, and `pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, `signoff.csv` (written by `signoff run --record`), the layout and congestion pictures |
| `tests/cases/` | reference-model vectors for the bench run `counts` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, KLayout (the flow's GDS merge), Verilator, Icarus Verilog, Python 3, ImageMagick for `make layout-images` and, for `make model`, rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): `signoff run signoff/trenc.toml --only lock,design,bench,mutants,coverage`, the model's self-test, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database, and the floorplan and chain check; ends with a line `N passed, N failed` |
| `make bench` | all twelve bench runs in Verilator (`make bench TEST=workload` for one) |
| `make place` | synthesis through global placement, with reports of slack per clock and mode and of column and channel utilization |
| `make cts`, `make route`, `make finish` | the flow to the clock tree, to detailed routing, and to the final database and GDS (each runs the stages before it) |
| `make signoff` | `make finish`, `make handoff`, `signoff run signoff/trenc.toml` and the project's own checks on the final database; the summary is in `build/signoff-summary.txt` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both mode SDCs in `build/handoff/` (also `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) |
| `make readback` | reads the hand-off views back in fresh sessions, one corner each (`HANDOFF_DIR=...` for other views); ends `readback: PASS` or lists its misses |
| `make clock-report` | insertion delay, skew and inter-clock skew at exchanging flops, SS and FF, with the hand-off skew report |
| `make final-report` | SLVT share and utilization of the final database |
| `make scan-flush` | shifts a pattern through all 16 chains of a gate netlist in Icarus (`scan-flush-self-test` also breaks one chain) |
| `make reset-x` | four-state reset simulation of a gate netlist in Icarus (`XSIM_NETLIST=...`, `XSIM_CUT=core` for a broken copy) |
| `make layout-images` | the routed layout and congestion pictures in `runs/` |
| `make early` | `signoff run signoff/trenc.toml --early` on the placed database |
| `make check-floorplan` | holds the placed design and flow settings to the floorplan targets |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make model`, `make model-check`, `make vectors` | Murphi models, the Python model's self-test, and the vectors in `tests/cases/` |

Build results go to `build/`, which is not committed; make rebuilds every result from committed
files, and a stage is redone when the content of its inputs changes.
