# Towanda-TRENC

Towanda-TRENC is a per-core branch-trace encoder with a path dictionary, in ASAP7. Each core
cycle it takes up to four retired branches, builds them into path segments, looks each closed
segment up in an eight-way dictionary held in eight register-file macros, and sends a 10-bit
index on a hit or the literal segment on a miss. Records pass through a recent-path buffer of four
macros into the packetizer, which packs index, literal, address and sync packets onto a 64-bit
trace bus. It runs at 900 MHz (`clk_core`) with on-block 2:1 (`clk_trc`) and 4:1 (`clk_dbg`)
divided clocks, an asynchronous timestamp clock (`clk_ts`), and a scan shift mode.

![placed layout](runs/place.png)

The picture is the layout after global placement (run place-02): the dictionary row of four
face-to-face macro pairs across the middle, the buffer pairs at the south edge, retire pins north
and trace and debug pins south.

## Status

This is a trial netlist taken through global placement. It has no clock tree, routing or GDS
yet, and it is **not signed off**. Figures below come from commit c7d8811 (placement) and the
bench results from the commit that carries this file; each names its run.

| target (specification) | measured | run | state |
|---|---|---|---|
| `clk_core` 1111 ps, setup at SS with 5% OCV and 3% uncertainty | WNS +104.9 ps after global placement, ideal clocks | place-02 | met at placement |
| `clk_trc` 2222 ps, `clk_dbg` 4444 ps | WNS +366.3 ps, +556.4 ps | place-02 | met at placement |
| scan shift 5000 ps | WNS +1867 ps (worst gated copy) | place-02 | met at placement |
| hold at FF, 8 ps uncertainty | not run | | open |
| about 48,000 cells | 42,330 synthesized, 44,424 after global placement; about 52,000 projected with hold buffers | place-02 | over, see below |
| SLVT at most 25% of cells | 6.0% | place-02 | met at placement |
| utilization 54%, about 1.5:1 | 54.2%, 160.92 x 107.19 um core | place-02 | met |
| central column and channels | 50.5% column, 28.7 to 49.3% channels | place-02 | reported |
| four branches a cycle sustained | `FIGURE retire_branches_per_cycle 4.000` | bench run workload | met |
| one beat a trace cycle when saturated | `FIGURE trace_beats_per_cycle 1.000` | bench run workload | met |
| testbench, twelve runs under 40 s | all twelve pass, about 1.5 s together | `make bench`, `signoff --only bench` | met |
| mutants: 85% of 30, 70% of 20 in control | 23 of 30 (77%), 17 of 20 (85%) | `signoff --only mutants` | open |
| insertion delay, skew, IR drop, DRC, LVS | not run | | open |

The output FIFO depth is 16, the smallest the architecture allows, because the block heads for
about 52,000 cells with hold buffers. The segment queue is 13,062 cells against an estimate of
6,000. Nothing was padded or cut to reach a size.

Closed: the specification and interface, the design review table, the models, the RTL of every
unit, the testbench (all runs pass, with the design review's R1 to R8 and the second review's
cases each tested), constraints for both modes and the flow through global placement at the
specification's clocks. Open: the mutant bar (seven survivors over all modules, listed in `signoff/pending`),
hold, the clock tree, routing, scan stitching and the scan shift simulation (R9), GDS and every
layout check. Open items are listed in `signoff/pending`. The runs are recorded in
`runs/runs.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `trenc` |
| `tb/` | self-checking testbench `trenc_tb` with a packet decoder; `tb/models/` holds the project's model of `fakeregfile_128x64` and of the kit cells it instantiates, for its own simulations |
| `model/` | reference encoder and decoder (Python), Murphi models of the packets and of the dictionary pipeline |
| `constraints/` | `trenc_func.sdc` and `trenc_shift.sdc` (ps, fF) |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts: outline, scan flop swap, macros, pins, power grid, taps, reports, floorplan check |
| `signoff/` | `trenc.toml`, the locked `trenc.limits.toml`, and `pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records and the layout picture |
| `tests/cases/` | reference-model vectors for the bench run `counts` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 and, for `make model`, rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): `signoff run signoff/trenc.toml --only lock,design,bench,mutants`, the model's self-test, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check; ends with a line `N passed, N failed` |
| `make bench` | all twelve bench runs in Verilator (`make bench TEST=workload` for one) |
| `make place` | synthesis through global placement, with reports of slack per clock and mode and of column and channel utilization |
| `make early` | `signoff run signoff/trenc.toml --early` on the placed database |
| `make check-floorplan` | holds the placed design and flow settings to the floorplan targets |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make model`, `make model-check`, `make vectors` | Murphi models, the Python model's self-test, and the vectors in `tests/cases/` |

Build results go to `build/`, which is not committed; make rebuilds every result from committed
files, and a stage is redone when the content of its inputs changes.
