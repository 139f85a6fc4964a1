# Towanda-TRENC

Towanda-TRENC is a per-core branch-trace encoder with a path dictionary, in ASAP7. Each core
cycle it takes up to four retired branches, builds them into path segments, looks each closed
segment up in an eight-way dictionary held in eight register-file macros, and sends a 10-bit
index on a hit or the literal segment on a miss. Records pass through a recent-path buffer of four
macros into the packetizer, which packs index, literal, address and sync packets onto a 64-bit
trace bus. It runs at 900 MHz (`clk_core`) with on-block 2:1 (`clk_trc`) and 4:1 (`clk_dbg`)
divided clocks, an asynchronous timestamp clock (`clk_ts`), and a scan shift mode.

![routed layout](runs/layout.png)

The picture is the routed block of Release 1.1 (run release-03): the dictionary row of four
face-to-face macro pairs across the middle, the buffer pairs at the south edge, the retire pin
group centred on the north edge and the trace and debug pins south.

## Status

The figures in this README belong to **Release 1.1, commit 66cd03e** (run release-03), unless a
row names another run. Release 1.1 is **signed off**: `make signoff NUM_CORES=7
SIGNOFF_ARGS=--record` on a fresh clone beside the lock folder, with an empty `build/` (the clone
was made at c844e26, and 66cd03e, which changes only the ECO stage's repair rule, was pulled into
it before the ECO stage ran; runs release-03), rebuilt Release 1.0.1's database from commit
983956d (equal to the released one by the checksums of its final DEF and netlist), applied the
ECO, wrote the hand-off views and gave:

    signoff: commit 66cd03e
    signoff run: SIGNOFF PASS trenc: 30 passed; not applicable: antenna, rebuilt, levels, record
    own check scan-flush: PASS
    own check reset-x: PASS
    own check clock-report: PASS
    own check final-report: PASS

`signoff run signoff/trenc.toml --release` on that build then ended `SIGNOFF PASS trenc: 31
passed; not applicable: antenna, rebuilt, levels`, and `make readback` on its views ended
`readback: PASS` (runs release-03). Release 1.0.1 (commit 983956d) is signed off too (runs
release-02).

**Release 1.2 is not released yet.** Its first change is on main with its bench runs and ECO
script, a second change is still to come, and its release run has not been made. What it changes, and how far each part has come, is
below; the README's figures stay those of Release 1.1 until Release 1.2's release run.

### What Release 1.2 changes

- **The debug link answers every command at once** (design review H3). Release 1.1 held the data
  word of a `CTRL` write while the segment queue held more than 14 entries, so a debugger that
  stops the trace funnel, disables, reprograms, enables and waits for its writes before it
  restarts the funnel hung. Bench run `host_reconfig` times out on Release 1.1's RTL (runs
  bench-04). Now an enable takes effect in the core domain only at a `clk_core` edge that ends a
  cycle in which the queue holds at most 14 entries, `STATUS` bit 1 shows whether it has, and a
  disable that finds the enable still waiting writes nothing. The queue's bound of 16 holds for
  any sequence of writes, bus stalls and resets (Towanda-TRENC Specification, section Stall
  threshold). Findings H9 to H15 of the review are in the design review.
- The bench gained runs for resets inside the enable rule, periodic markers against a disable
  (design review H4, H6) and mutants 12 and 29 (runs bench-05); sign-off's mutant check at
  commit 4c25ac4 kills 28 of 30, and 14 and 16 survive. Mutant 14 is proved equivalent
  at the dictionary's ports, and mutant 16 under the rule that no segment issues before the first
  sync after a core reset (runs proof-01).
- The router checker's pairs that the ECO records left unexplained are classified: all 737 on
  Release 1.1 come from the checker's tiling, 728 of them describe geometry the layout does not
  have, and 9 are M4 to M6 wire ends that the kit's deck flags as a block-wide pattern (runs
  route-check-01). "0 router violations" in the ECO records counts the pairs with a net of the
  ECO's last round, in that round's box.

`make release` builds Release 1.2 as a scripted ECO (`eco/enable_room.tcl`) on Release 1.1's
routed database, which it first rebuilds from commit
4fe576c (which in turn rebuilds Release 1.0.1 from 983956d) and checks against
`eco/release-1.1.md5`. The enable change alone was tried on run release-03's database and signed
off in that trial: 2 cells added, 6 removed, 26 nets rerouted, setup +33.0 ps at SS, hold +5.2 ps
at FF, and Liberty views equal to Release 1.0.1's within 1 ps (runs eco-07).

### Open

- A waiting sync marker, periodic or restart, can wait without bound (design review S11). It is
  placed only after a single close or at an idle boundary with an empty open segment and no
  valid lane, so groups that close two segments, or a busy stream that keeps a segment open,
  starve it: 41 segments in a probe, and 1,327 accepted branches discarded after a trace reset.
  The fix takes any cycle with no close, no anchor, no error and no disable as a boundary, with
  the marker ahead of the open segment (gap `SYNC_PERIOD` to `SYNC_PERIOD` + 2). It is for Release
  1.2 and is not on main yet: the bench's periodic-sync checker must follow it first (run
  `config` fails on the fixed RTL with today's checker), and its ECO, which an equivalence proof
  accepts, did not route in its first trial.
- Release 1.2's release run (a fresh clone at the release commit, `make signoff NUM_CORES=7`,
  `signoff run --release`, `make readback`). The chain of rebuilds through Release 1.1 under
  `build/base/` has not yet run to its end from a clean clone: a first attempt was stopped in
  Release 1.0.1's detailed route, once the second change was found.
- Bench run `reset_waiting` passes alone but fails when it follows another run in one
  simulation, so it is not in sign-off's list of twelve runs (`signoff/pending`, runs bench-05).
- Bench run `toggle_full` fails on the changed RTL by design: it counts an END for each of 22
  disables, and under the new rule the pairs sent while the enable waits give none
  (`signoff/pending`, runs bench-04). Its queue assertion stays quiet.
- The closure aim of +38 ps of setup at SS and of routed skew within 10 ps of the tree stage's:
  +33.2 ps, and routed skew of 32.4, 35.7 and 1.2 ps (`clk_core`, `clk_trc`, `clk_dbg`, SS)
  against 25.0, 24.9 and 0.7 ps at the tree stage (`signoff/pending`, run full-19). The
  specification's targets are met.
- Nine wire ends on M4 to M6 break the kit's parallel-run rule, as the same pattern does across
  the block where the router's checker reports nothing; they are left for the next full
  implementation (runs route-check-01).
- A new implementation of the changed RTL from synthesis is for the next full implementation.
- Hold at FF is +5.2 ps, on a scan path inside `u_dictionary.valid_bits`, as in Release 1.0.1.

Figures of Release 1.1 (run release-03). The row that names full-19 was not measured again:

| target (specification) | measured | run | state |
|---|---|---|---|
| `clk_core` 1111 ps, setup at SS, 5% OCV, 3% uncertainty | +33.2 ps | release-03 | met |
| hold at SS, TT and FF, 8 ps uncertainty, mode `func` | +35.6, +16.8, +5.2 ps | release-03 | met |
| scan shift 5000 ps, mode `shift` | setup +1,636.5 ps; hold +35.6 ps SS, +5.2 ps FF | release-03 | met |
| insertion delay at most 350 ps (`clk_core`), 420 ps (divided) | 329.7, 359.1 (`clk_trc`), 311.2 (`clk_dbg`) ps at SS | release-03, `make clock-report` | met |
| skew within each domain at most 80 ps | 32.4 (`clk_core`), 35.7 (`clk_trc`), 1.2 (`clk_dbg`) ps at SS | release-03, `make clock-report` | met |
| skew between `clk_core` and each divided clock at exchanging flops, at most 80 ps | 33.7 (`clk_trc`), 14.9 (`clk_dbg`) ps at SS; 17.1 and 19.9 at FF (the new path from `occupied_q[14]` to `in_ready_q` is one of the pairs) | release-03, `make clock-report` | met |
| clock pin slew (sign-off) at most 60 ps | 41.8 ps | release-03 | met |
| slew at most 320 ps | 294.2 ps worst (`_78019_/A1`, SS) | full-19 | met |
| about 48,000 cells | 51,487 placed cells besides macros, taps and fillers; 44,708 synthesized | release-03 | reported |
| SLVT at most 25% of cells | 0.76% | release-03, `make final-report` | met |
| utilization 54%, about 1.5:1 | 54% target for the outline; 60.9% of the core with macros and taps after routing; die 163.066 x 109.484 um | release-03 | reported |
| static IR drop at most 3% per rail | 0.92% (6.46 mV) | release-03 | met |
| routing on M7 and below, DRC, LVS, antennas | 0 router violations; the kit's deck, run on 38 of the die's 187 windows, found nothing outside the 15 rules that stock blocks break too (those markers are not judged); LVS traced metal to pins (the kit has no LVS deck); the kit has no antenna rules | release-03 | met as far as checked |
| four branches a cycle sustained | `FIGURE retire_branches_per_cycle 4.000` at the reset configuration (SYNC_PERIOD 256) | release-03, bench run workload | met |
| one segment a cycle with periodic syncs, 256/257 of four | `FIGURE retire_branches_per_cycle_one_segment 3.984` | release-03, bench run workload | met |
| one beat a trace cycle when saturated | `FIGURE trace_beats_per_cycle 1.000` | release-03, bench run workload | met |
| testbench on RTL, coverage 90% | 16 of 16 items pass, with bench run toggle_full in the stall run; lines (806) and branches (245) 100% | release-03, `signoff` bench, coverage | met |
| mutants: 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20; survivors 12, 14, 16 and 29 (runs bench-02) | release-03, `signoff` mutants | met |
| bench on both netlists from random starts | 24 of 24 pass | release-03, `signoff` gatesim | met |
| scan shift through every chain | 16 chains of 452 to 453 flops, all pass | release-03, `make scan-flush` | met |
| no control output unknown after reset (four-state) | pass on the final netlist | release-03, `make reset-x` | met |
| power on the workload | 105.2 mW at TT | release-03 | reported |

What this does not cover:

- The register files have a typical-only timing model and no layout, so every path through them,
  their power and the IR drop are estimates.
- The deck ran on 38 of 187 windows of the die, as sign-off draws them.

The runs are recorded in `runs/runs.rst`, and the congestion map of the routed block of release-03
is `runs/congestion.png`.

## Releases

| release | commit | state | how to build it |
|---|---|---|---|
| 1.2 | not yet released | in progress: RTL, bench and ECO on main, release run not made | `make signoff NUM_CORES=7` on a clean checkout beside the lock folder: `make release` rebuilds 1.1 from commit 4fe576c under `build/base/` (which rebuilds 1.0.1 from 983956d), checks it against `eco/release-1.1.md5`, applies `eco/release.tcl`, and the hand-off views, sign-off and own checks follow |
| 1.1 | 66cd03e (with the records after it; 4fe576c rebuilds it) | **signed off**, release bars passed (runs release-03) | `make signoff NUM_CORES=7` on a clean checkout beside the lock folder: `make release` rebuilds 1.0.1 from commit 983956d under `build/base/`, checks it against `eco/release-1.0.1.md5`, applies `eco/ctrl_hold.tcl`, and the hand-off views, sign-off and own checks follow |
| 1.0.1 | 983956d (the design of 73effb6 with its records) | **signed off**, release bars passed (runs release-02; also full-19 and full-20) | check out 983956d and run `make signoff NUM_CORES=7` |
| 1.0 | d2afd80 | **not signed off**: its release run (full-15) failed on the one-segment goal, then open (runs release-01) | check out d2afd80 |

The flow repeats its results exactly only at the thread count that it ran with, so Releases
1.0.1 and 1.1 are always rebuilt at seven threads. Release 1.1's change script is
`eco/ctrl_hold.tcl` at commit 4fe576c.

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

`make readback` ran in full on the views of release-03 and passed (runs release-03). doc/integration.rst gives
what a parent needs: pins by edge, insertion delay as source latency, the divided clocks and
`div_phase`, resets, port budgets, how to constrain the timing model, scan and power.

Limits that the design states:

- a one-segment loop reaches 256/257 of four only while its packets are short enough to fit the
  packetizer's 192-bit accumulator while a sync goes out (15-bit INDEX packets do, specification
  section Sustained rate);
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
| `eco/` | Release 1.2's ECO: the change scripts and their edit procedures, the start database's fill removal, the checksums of Release 1.0.1's and 1.1's final DEF and netlist, the path report through the new cells and a Liberty comparison |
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
| `make bench` | the twelve runs of sign-off's list and the runs that sign-off takes after them (`host_reconfig`, `reset_window`, `reset_waiting`, `sync_disable`, `queue_slots`, `stale_sets`), each alone in Verilator (`make bench TEST=workload` for one; `TEST=toggle_full` runs the S10 case alone) |
| `make place` | synthesis through global placement, with reports of slack per clock and mode and of column and channel utilization |
| `make cts`, `make route`, `make finish` | the flow to the clock tree, to detailed routing, and to the final database and GDS (each runs the stages before it) |
| `make signoff` | `make release` (Release 1.1 rebuilt from its commit, then the ECO), `make handoff`, `make eco-paths`, `signoff run signoff/trenc.toml` and the project's own checks on the final database; the summary is in `build/signoff-summary.txt` |
| `make release`, `make release-base`, `make release-eco` | Release 1.2 from Release 1.1's database: both steps, the rebuild and checksum check of 1.1, or the ECO alone |
| `make eco-paths` | worst setup and hold paths through the ECO cells in both modes at SS and FF, from the hand-off SPEF |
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
