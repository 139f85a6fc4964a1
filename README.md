# Towanda-TRENC

Towanda-TRENC is a per-core branch-trace encoder with a path dictionary, in ASAP7. Each core
cycle it takes up to four retired branches, builds them into path segments, looks each closed
segment up in an eight-way dictionary held in eight register-file macros, and sends a 10-bit
index on a hit or the literal segment on a miss. Records pass through a recent-path buffer of four
macros into the packetizer, which packs index, literal, address and sync packets onto a 64-bit
trace bus. It runs at 900 MHz (`clk_core`) with on-block 2:1 (`clk_trc`) and 4:1 (`clk_dbg`)
divided clocks, an asynchronous timestamp clock (`clk_ts`), and a scan shift mode.

![routed layout](runs/layout.png)

The picture is the routed block of Release 1.2 (run release-04): the dictionary row
of four face-to-face macro pairs across the middle, the buffer pairs at the south edge, the retire
pin group centred on the north edge and the trace and debug pins south.

## Status

**Release 1.2 is released and signed off at commit 732cdff**, with the records and documents that
follow it. Its release run (runs release-04) was `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`
on a fresh clone of main at that commit beside the lock folder, with an empty `build/`: the flow
from synthesis to GDS, the hand-off views, sign-off and the project's own checks, in 1 h 49 min. It
gave

    signoff: commit 732cdff
    signoff run: SIGNOFF PASS trenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own check scan-flush: PASS
    own check reset-x: PASS
    own check clock-report: PASS
    own check final-report: PASS

`signoff run signoff/trenc.toml --release` on that build then ended `SIGNOFF PASS trenc: 30
passed; not applicable: frozen, antenna, rebuilt, levels`, and `make readback` on its views ended
`readback: PASS`, with a via landing from M8 on all 15 supply straps of each net. The figure table
below, the figures in the text and the Integration Notes' figures are release-04's. The release
run repeated run full-22, the development run of the same design at seven threads, result for
result: its routed and final databases are equal byte for byte (runs release-04).

Releases 1.1 (commit 66cd03e, runs release-03) and 1.0.1 (commit 983956d, runs release-02) are
signed off too.

### What Release 1.2 changes

- **The debug link answers every command at once** (design review H3). Release 1.1 held the data
  word of a `CTRL` write while the segment queue held more than 14 entries, so a debugger that
  stops the trace funnel, disables, reprograms, enables and waits for its writes before it
  restarts the funnel hung. Bench run `host_reconfig` times out on Release 1.1's RTL (runs
  bench-04). Now an enable takes effect in the core domain only at a `clk_core` edge that ends a
  cycle in which the queue holds at most 14 entries, `STATUS` bit 1 shows whether it has, and a
  disable that finds the enable still waiting writes nothing. The queue's bound of 16 holds for
  any sequence of writes, bus stalls and resets (Towanda-TRENC Specification, section Stall
  threshold).
- **A waiting sync marker no longer waits without bound** (design review S11). A marker was
  placed only after a single close or at an idle boundary, so groups that close two segments kept
  it waiting, and a restart marker likewise held the discard of records after a trace reset.
  Every cycle with no close, no anchor, no retire rule error and no disable is now a boundary, and
  the marker goes ahead of the open segment, so the gap between periodic markers is
  `SYNC_PERIOD` to `SYNC_PERIOD` + 2 segments (Towanda-TRENC Specification, section Sync markers).
  Bench run `sync_pairs` (the review's case: SYNC_PERIOD 8, units of 47 conditional branches and a
  group that closes two segments, then a trace reset) finds 610 segments between two syncs and
  156 segments discarded after the reset on Release 1.1's rule, and at most 8 and 2 on the new
  one; `sync_bounds`, `sync` and `reset_trc` also fail on the old rule and pass on the new (runs
  bench-06). The Python and Murphi models follow the rule (`make model-check`, `make model`:
  both pass).
- **The supply pins can be reached from above** (design review S12). The supply pins were the M6
  straps under the abstract's M7 obstruction, so a parent could land no via on them. The grid now
  has M7 straps in VDD/VSS pairs every 10.88 um, which are the pins, and the abstract leaves their
  rectangles out of the M7 obstruction (Integration Notes, section Supply pins and blockages).
  The supply step of `make readback` looks for a via landing from M8 on every supply pin, and
  `make supply-cases` shows it reporting both nets unreachable on Release 1.1's supply geometry.
  On release-04's views it finds a landing on all 15 straps of each net (runs release-04).
- The documents state the decoder's rule for packets cut by two resets close together, which
  retire group an enable, disable or debug reset admits or drops first, and several cycles the
  text left open; the reference decoder and the bench's decoder follow the cut-packet rule.

Release 1.2 is laid out anew from synthesis, and `make signoff` runs the whole flow again. The
ECO route to it on Release 1.1's database is kept in `eco/` outside the build (`eco/release.mk`,
which ran as `make release` at commit 6426334 with the enable change alone; with the marker change
added, `eco/release.tcl`, its layout did not route).

The global-route adjustment is 10% on M2 to M7: with the stock 25%, and with 15% on M6 and M7,
the incremental routes after repair overflowed (runs full-22).

### Open

- Bench run `toggle_full` fails on the changed RTL by design: it counts an END for each of 22
  disables, and under the new rule the pairs sent while the enable waits give none
  (`signoff/pending`, runs bench-04). Its queue assertion stays quiet.
- Bench run `reset_waiting` passes alone but fails when it follows another run in one simulation,
  so it is not in sign-off's list of twelve runs (`signoff/pending`, runs bench-05).
- The closure aim of +38 ps of setup at SS and of routed skew within 10 ps of the tree stage's:
  +28.6 ps; routed skew of 22.4, 43.5 and 1.4 ps at SS (`clk_core`, `clk_trc`, `clk_dbg`) against
  26.1, 32.7 and 0.8 ps at the tree stage, so `clk_trc` rose by 10.8 ps (`signoff/pending`, runs
  release-04). The specification's targets are met.
- Four wire ends on M4 overlap the next track's wire end by 1 nm, which the kit deck reports as
  `M4.S.5`; the same pattern occurs across the block where the router's checker reports nothing
  (runs route-check-02, on full-22's routed database, which equals release-04's). Sign-off counts `M4.S.5` among the 16 rules that
  stock blocks break too and does not judge it (1,474 markers in its 38 windows).
- Hold at FF is +8.8 ps, from `u_packetizer.slot_packet_q[0][42]` to
  `u_packetizer.body_low_q[42]`.

Figures of Release 1.2 (run release-04, `make signoff` at commit 732cdff):

| target (specification) | measured | run | state |
|---|---|---|---|
| `clk_core` 1111 ps, setup at SS, 5% OCV, 3% uncertainty | +28.6 ps | release-04 | met |
| hold at SS, TT and FF, 8 ps uncertainty, mode `func` | +35.1, +19.4, +8.8 ps | release-04 | met |
| scan shift 5000 ps, mode `shift` | setup +1,760.9 ps; hold +35.1 ps SS, +8.8 ps FF | release-04 | met |
| insertion delay at most 350 ps (`clk_core`), 420 ps (divided) | 297.8, 327.5 (`clk_trc`), 277.0 (`clk_dbg`) ps at SS | release-04, `make clock-report` | met |
| skew within each domain at most 80 ps | 22.4 (`clk_core`), 43.5 (`clk_trc`), 1.4 (`clk_dbg`) ps at SS | release-04, `make clock-report` | met |
| skew between `clk_core` and each divided clock at exchanging flops, at most 80 ps | 10.6 (`clk_trc`), 12.1 (`clk_dbg`) ps at SS; 8.6 and 6.3 at FF | release-04, `make clock-report` | met |
| clock pin slew (sign-off) at most 60 ps | 34.0 ps | release-04 | met |
| slew at most 320 ps | 301.3 ps worst (`_78516_/A1`, SS) | release-04 | met |
| about 48,000 cells | 50,509 placed cells besides macros; 44,981 synthesized | release-04 | reported |
| SLVT at most 25% of cells | 0.58% | release-04, `make final-report` | met |
| utilization 54%, about 1.5:1 | 54% target for the outline; 59.8% of the core after routing; die 163.066 x 109.484 um | release-04 | reported |
| static IR drop at most 3% per rail | 1.13% (7.9 mV), fed over the 15 M7 pin straps of each net | release-04 | met |
| routing on M7 and below, DRC, LVS, antennas | 0 router violations; the kit's deck on 38 of the die's 187 windows found nothing outside the 16 rules that stock blocks break too (not judged); LVS traced metal to pins (the kit has no LVS deck); the kit has no antenna rules | release-04 | met as far as checked |
| supply pins reachable from M8 through the abstract | 15 of 15 straps of each net with a landing | release-04, `make readback` | met |
| four branches a cycle sustained | `FIGURE retire_branches_per_cycle 4.000` at the reset configuration (SYNC_PERIOD 256) | release-04, bench run workload | met |
| one segment a cycle with periodic syncs, 256/257 of four | `FIGURE retire_branches_per_cycle_one_segment 3.984` | release-04, bench run workload | met |
| one beat a trace cycle when saturated | `FIGURE trace_beats_per_cycle 1.000` | release-04, bench run workload | met |
| testbench on RTL, coverage 90% | 16 of 16 items pass; lines and branches 100% | release-04, `signoff` bench, coverage | met |
| mutants: 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; survivors 14 and 16 (runs proof-01) | release-04, `signoff` mutants | met |
| bench on both netlists from random starts | 24 of 24 pass | release-04, `signoff` gatesim | met |
| scan shift through every chain | 16 chains of 452 to 453 flops, all pass | release-04, `make scan-flush` | met |
| no control output unknown after reset (four-state) | pass on the final netlist | release-04, `make reset-x` | met |
| power on the workload | 105.2 mW at TT | release-04 | reported |

What this does not cover:

- The register files have a typical-only timing model and no layout, so every path through them,
  their power and the IR drop are estimates.
- The deck ran on 38 of 187 windows of the die, as sign-off draws them.

The runs are recorded in `runs/runs.rst`, and the congestion map of the routed block of release-04
is `runs/congestion.png`.

## Releases

| release | commit | state | how to build it |
|---|---|---|---|
| 1.2 | 732cdff (with the records and documents after it) | **signed off**, release bars passed (runs release-04) | `make signoff NUM_CORES=7` on a clean checkout of 732cdff, or of a later commit that changes only records and documents, beside the lock folder: the flow from synthesis, the hand-off views, sign-off and own checks |
| 1.1 | 66cd03e (with the records after it; 4fe576c rebuilds it) | **signed off**, release bars passed (runs release-03) | `make signoff NUM_CORES=7` on a clean checkout of 4fe576c beside the lock folder: `make release` rebuilds 1.0.1 from commit 983956d under `build/base/`, checks it against `eco/release-1.0.1.md5`, applies `eco/ctrl_hold.tcl`, and the hand-off views, sign-off and own checks follow |
| 1.0.1 | 983956d (the design of 73effb6 with its records) | **signed off**, release bars passed (runs release-02; also full-19 and full-20) | check out 983956d and run `make signoff NUM_CORES=7` |
| 1.0 | d2afd80 | **not signed off**: its release run (full-15) failed on the one-segment goal, then open (runs release-01) | check out d2afd80 |

The flow repeats its results exactly only at the thread count that it ran with, so Releases
1.0.1, 1.1 and 1.2 are always rebuilt at seven threads. Release 1.1's change script is
`eco/ctrl_hold.tcl` at commit 4fe576c, and Release 1.2's ECO route (`eco/release.mk`) ran at
commit 6426334.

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

`make readback` ran in full on the views of release-04 and passed (runs release-04).
doc/integration.rst gives what a parent needs: pins by edge, insertion delay as source latency, the divided clocks and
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
| `eco/` | the ECO route to Release 1.2 on Release 1.1's database, outside the build: `release.mk` (formerly `mk/release.mk`), the change scripts and their edit procedures, the start database's fill removal, the checksums of Release 1.0.1's and 1.1's final DEF and netlist, the path report through the new cells and a Liberty comparison |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts: outline, scan flop swap, macros, pins, power grid, taps, scan stitching, clock tree hooks, routing settings, ECO, reports, floorplan check, hand-off views |
| `signoff/` | `trenc.toml`, the locked `trenc.limits.toml`, and `pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, `signoff.csv` (written by `signoff run --record`), the layout and congestion pictures |
| `tests/cases/` | reference-model vectors for the bench run `counts`; abstracts whose supply pins a parent cannot reach, for `make supply-cases` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, KLayout (the flow's GDS merge), Verilator, Icarus Verilog, Python 3, ImageMagick for `make layout-images` and, for `make model`, rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): `signoff run signoff/trenc.toml --only lock,design,bench,mutants,coverage`, the model's self-test, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database, the floorplan and chain check, and `make supply-cases`; ends with a line `N passed, N failed` |
| `make bench` | the twelve runs of sign-off's list and the runs that sign-off takes after them (`host_reconfig`, `reset_window`, `reset_waiting`, `sync_disable`, `queue_slots`, `stale_sets`, `sync_bounds`, `sync_pairs`), each alone in Verilator (`make bench TEST=workload` for one; `TEST=toggle_full` runs the S10 case alone) |
| `make place` | synthesis through global placement, with reports of slack per clock and mode and of column and channel utilization |
| `make cts`, `make route`, `make finish` | the flow to the clock tree, to detailed routing, and to the final database and GDS (each runs the stages before it) |
| `make signoff` | `make finish`, `make handoff`, `signoff run signoff/trenc.toml` and the project's own checks on the final database; the summary is in `build/signoff-summary.txt` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both mode SDCs in `build/handoff/` (also `make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`) |
| `make readback` | reads the hand-off views back in fresh sessions, one corner each (`HANDOFF_DIR=...` for other views), and looks for a via landing from M8 on every supply pin of the abstract; ends `readback: PASS` or lists its misses |
| `make supply-cases` | the supply step on the abstracts in `tests/cases/`, where it must report every supply net unreachable |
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
