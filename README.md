# Towanda-TRENC

Towanda-TRENC is a per-core branch-trace encoder with a path dictionary, in ASAP7. Each core
cycle it takes up to four retired branches, builds them into path segments, looks each closed
segment up in an eight-way dictionary held in eight register-file macros, and sends a 10-bit
index on a hit or the literal segment on a miss. Records pass through a recent-path buffer of four
macros into the packetizer, which packs index, literal, address and sync packets onto a 64-bit
trace bus. It runs at 900 MHz (`clk_core`) with on-block 2:1 (`clk_trc`) and 4:1 (`clk_dbg`)
divided clocks, an asynchronous timestamp clock (`clk_ts`), and a scan shift mode.

![routed layout](runs/layout.png)

The picture is the routed block of run full-07: the dictionary row of four face-to-face macro
pairs across the middle, the buffer pairs at the south edge, retire pins north and trace and
debug pins south. It predates the centred retire pin group.

## Status

This commit is **not signed off**. The last block that signed off is run full-07 (SIGNOFF PASS
at commit 7834f39, repeated from a clean checkout of 225071f), and the targets table below is
that run's, at the flow of that commit. Since then:

- the outline is a fixed figure in the flow (die 163.066 x 109.484 um, 17,853 um2, the locked
  goal), so a netlist change can no longer move it;
- the retire port is a designed pin group centred on the north edge, lanes 0 to 3 west to east
  on every fourth M5 track (doc/integration.rst gives every position);
- `set_max_fanout 32` is in both mode SDCs and `timing.max_fanout` in `signoff/trenc.toml`, so
  sign-off judges fanout;
- the crossing bounds of mode `func` name the pins they cover (the synchronizer inputs, the
  capture registers' scan inputs, the lockup latches) instead of whole clock pairs;
- the bench catches mutant 7 with a test-mode capture phase, tests the sync counter's
  saturation at 65,535, and measures the sustained rate at the reset configuration;
- five planted faults hold the scan flush, the four-state reset simulation, the floorplan
  check and the clock report to failing (`[[fault]]` in `signoff/trenc.toml`);
- `make readback` reads the hand-off views back as a parent would.

The centred pin group made the block harder to route. In runs full-08 to full-11 the first
global route overflowed at one gcell, the top corner of a buffer macro's pin edge, and the
incremental route after repair stopped there (runs full-08). Placement blockages at the buffer
channels' mouths (commit e8547ed) removed the overflow in run full-12, but its global route is
still 14% longer than full-07's (508,818 um against 446,075 um), and its detailed routing was
still at 2,221 violations after its third pass when it was stopped. So there is no routed block, sign-off run or
hand-off view of the current flow, and the closure figures asked of it (routed skew per domain,
worst setup endpoints after, `rt_` slack after, the north band after routing) are not measured.
The tree stage of full-08 and full-09 gave skews of 23.9 ps (`clk_core`) and 20.8 to 25.1 ps
(`clk_trc`) against 29.6 and 36.9 ps in full-07 (runs full-08).

Items open in `signoff/pending`:

- The loop that closes one segment every cycle, with periodic syncs at the reset configuration,
  runs at 3.860 branches a cycle (bench run workload, `FIGURE
  retire_branches_per_cycle_one_segment`) against the specification's 256/257 of four (3.984),
  a stated limit of this design. While it writes a sync the packetizer takes no record, and
  afterwards it takes two records a `clk_trc` cycle, the dictionary's own rate, so the backlog
  never drains. Meeting it needs an RTL change to the packetizer's intake. Streams within the
  sustained-rate rule run at 4.000 branches a cycle at the reset configuration (`FIGURE
  retire_branches_per_cycle`).
- The ECO stage routes no change. In its own session the detailed router crashes on
  write-back; a scratch session from DEF routed a change clean on the flow's example design
  only (runs eco-03). The stage keeps the routed database when nothing misses.

Figures of full-07, at the flow of commit 7834f39 (from `make signoff SIGNOFF_ARGS=--record`,
which wrote `runs/signoff.csv`):

| target (specification) | measured | run | state |
|---|---|---|---|
| `clk_core` 1111 ps, setup at SS, 5% OCV, 3% uncertainty | +11.9 ps; +187.1 ps at TT | full-07 | met |
| hold at SS, TT and FF, 8 ps uncertainty, mode `func` | +35.5, +21.0, +11.3 ps | full-07 | met |
| scan shift 5000 ps, mode `shift` | setup +1,811 ps; hold +35.5 ps SS, +11.3 ps FF | full-07 | met |
| insertion delay at most 350 ps (`clk_core`), 420 ps (divided) | 334.2, 329.9 (`clk_trc`), 264.4 (`clk_dbg`) ps at SS | full-07, `make clock-report` | met |
| skew within each domain at most 80 ps | 60.0 (`clk_core`), 44.0 (`clk_trc`), 1.2 (`clk_dbg`) ps at SS | full-07 | met |
| skew between `clk_core` and each divided clock at exchanging flops, at most 80 ps | 33.9 (`clk_trc`), 30.4 (`clk_dbg`) ps at SS; 21.5 and 18.6 at FF | full-07 | met |
| clock pin slew (sign-off) at most 60 ps | 22.9 ps | full-07 | met |
| slew at most 320 ps | no pin over | full-07 | met |
| about 48,000 cells | 47,803 placed cells besides macros, taps and fillers (4,733 of them hold buffers); 42,551 synthesized | full-07 | met |
| SLVT at most 25% of cells | 0.64% | full-07, `make final-report` | met |
| utilization 54%, about 1.5:1 | 54% target for the outline; 57.7% of the core with macros and taps after routing; die 163.066 x 109.484 um | full-07 | reported |
| static IR drop at most 3% per rail | 0.93% (6.5 mV), 3 mW per SRAM | full-07 | met |
| routing on M7 and below, DRC, LVS, antennas | 0 router violations; the kit's deck, run on 38 of the die's 187 windows, found nothing outside the 15 rules that stock blocks break too (those markers are not judged); LVS traced metal to pins (the kit has no LVS deck); the kit has no antenna rules | full-07 | met as far as checked |
| four branches a cycle sustained | `FIGURE retire_branches_per_cycle 4.000` at the reset configuration (SYNC_PERIOD 256) | bench run workload, bench-01 | met |
| one segment a cycle with periodic syncs, 256/257 of four | 3.860 | bench run workload, bench-01 | open |
| one beat a trace cycle when saturated | `FIGURE trace_beats_per_cycle 1.000` | bench run workload | met |
| testbench on RTL, coverage 90% | 16 of 16 items pass; 100% of lines and of branches | `signoff` bench, coverage, this commit's bench | met |
| mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors 16, 23 and 108 with their reasons in bench-01) | `signoff` mutants, this commit's bench | met |
| bench on both netlists from random starts | 24 of 24 pass | `signoff` gatesim | met |
| scan shift through every chain | 16 chains of 443 to 444 flops, all pass | `make scan-flush` on the final database | met |
| no control output unknown after reset (four-state) | pass on the final netlist | `make reset-x` | met |


The bench, coverage, mutant and gate-level rows were run again on this commit's RTL and bench
(`signoff run --only bench,coverage,mutants,gatesim`, all PASS); the gate-level run used the
netlists of full-07's flow.

What this does not cover:

- The register files have a typical-only timing model and no layout, so every path through them,
  their power and the IR drop are estimates.
- `make signoff` on this commit was not run to its end; the runs that tried are in `runs/`.
  The release run that the hand-off asks for (`make signoff`, then `signoff run
  signoff/trenc.toml --release` on a clean checkout) was not run, and would not pass while
  `signoff/pending` holds the one-segment rate.

The runs are recorded in `runs/runs.rst`, and the congestion map of the routed block of full-07
is `runs/congestion.png`.

## Release 1.0

Release 1.0 has **not been made**. It needs a clean checkout of the release commit, `make signoff
NUM_CORES=7` and then `signoff run signoff/trenc.toml --release`, both passing. No routed block of
the current flow exists yet (see Status), and `--release` admits nothing open, while
`signoff/pending` holds two items. The last signed-off block, full-07, predates the pin group and
the fixed outline.

The hand-off views are built from the final database by these commands, into `build/handoff/`:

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

`make readback` was last run in full on the views of full-07 (runs handoff-01). doc/integration.rst
gives what a parent needs: pins by edge, insertion delay as source latency, the divided clocks and
`div_phase`, resets, port budgets, how to constrain the timing model, scan and power.

Limits that the design states:

- the loop of one segment a cycle with periodic syncs runs at 3.860 branches a cycle, not 256/257
  of four (see Status);
- the register file's model is typical only, so its paths, power and IR drop are estimates;
- the ECO stage carries only changes that need no routing;
- in a timing session of your own, mode `shift` shows a hold miss at some `scan_out` pins that
  sign-off does not (-103.1 ps at `scan_out[2]` on the views of full-07, +86.1 ps at sign-off),
  because the case analysis on `test_mode` disables the arcs through the clock gates there
  (doc/integration.rst, Hand-off views).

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
