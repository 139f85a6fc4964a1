release-04: the release run of Release 1.2
==========================================

Release 1.2 is commit 732cdff and the records and documents that follow it. Its release run is
``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a fresh clone of main at 732cdff beside the
lock folder, with an empty ``build/``, followed by ``signoff run signoff/trenc.toml --release``,
``make readback`` and ``make layout-images`` on the same build. Nothing in the clone changed
during the run, and ``git status`` in the clone was clean at its end.

``make signoff`` ran the flow from synthesis to GDS, wrote the hand-off views, ran sign-off and
the project's own checks, and took 1 h 49 min (19:15 to 21:04)::

   signoff: commit 732cdff
   signoff run: SIGNOFF PASS trenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own check scan-flush: PASS
   own check reset-x: PASS
   own check clock-report: PASS
   own check final-report: PASS

The ``--record`` run wrote ``runs/signoff.csv`` unchanged. ``signoff run signoff/trenc.toml
--release --out`` to a folder of its own then took 10 min 43 s and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trenc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make readback`` on the views ended ``readback: PASS``, with the supply step's lines::

   readback: supply VSS (ground) on M7: 15 rectangles, 15 with a landing from M8, first at M7 (156.048, 54.675) um
   readback: supply VDD (power) on M7: 15 rectangles, 15 with a landing from M8, first at M7 (156.432, 54.675) um

The flow
--------

Elapsed time of each stage at seven threads, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 1 min 34 s
   * - floorplan, macros, taps, grid
     - 29 s
   * - placement, with the scan swap and stitch
     - 3 min 50 s
   * - clock tree
     - 1 min 54 s
   * - global routing and its repairs
     - 11 min 46 s
   * - detailed routing
     - 61 min 0 s, peak 18.5 GiB
   * - ECO stage (hold repair on the extracted wires)
     - 9 min 13 s
   * - fill, GDS merge, final report
     - 2 min 30 s

Detailed routing converged as in run full-22 (24,868, 4,400, 3,817, 152, 4 and 0 violations
after each pass), and the ECO stage repeated full-22's lines::

   ECO: repair, round 1, route of 93 nets took 260 s, 1 violations
   ECO: repair, round 2, route of 4 nets took 48 s, 0 violations
   ECO: after, WC worst setup 28.6 ps, worst hold 30.0 ps
   ECO: after, BC worst setup 241.1 ps, worst hold 8.2 ps

Equal to full-22
----------------

Run full-22 built the same design in a clone that moved forward during the run. This run repeats
it result for result. Compared with full-22's build:

- ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``5_3_eco_routed.odb`` and ``6_final.odb``
  are equal byte for byte. ``5_1_grt.odb`` is not, though its log is equal but for paths, times
  and the database's checksum; the difference was not traced;
- the hand-off abstract, netlist and both Liberty models are equal, and both SPEF files differ only
  in their ``*DATE`` line;
- both clock reports, the scan chain report and every ``readback:`` line of the lef, flat, model
  and sdc steps are equal but for the folder names;
- all 157 figures of sign-off's report are equal, except the RTL simulation time (10.8 s against
  8.4 s).

The figures of full-22 therefore stand for this run. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - release-04
   * - setup at SS, worst path
     - +28.6 ps, ``u_dictionary.g_channel[0].key_q[45]`` to ``u_dictionary.rec[42]``
   * - hold at SS, TT, FF
     - +35.1, +19.4, +8.8 ps
   * - setup in mode ``shift``
     - +1,760.9 ps
   * - insertion delay at SS (``clk_core``, ``clk_trc``, ``clk_dbg``)
     - 297.8, 327.5, 277.0 ps
   * - skew within each domain at SS
     - 22.4, 43.5, 1.4 ps
   * - skew at exchanging flops (``clk_trc``, ``clk_dbg``)
     - 10.6, 12.1 ps at SS; 8.6, 6.3 ps at FF
   * - placed cells, utilization
     - 50,509, 59.8%
   * - routed wire, on M7
     - 389,429 um, 4,482 um
   * - power at TT on the workload, static IR drop
     - 105.2 mW, 1.13% (7.90 mV on ``VSS``)
   * - scan chains
     - 16, of 452 and 453 flops, 3 lockup latches

Tree-stage skew
---------------

``make clock-report CLOCK_DB=.../4_cts.odb`` times the tree stage's database with placement
estimates (clock wires on M5). It was run on full-22's ``4_cts.odb``, which equals this run's:

.. list-table::
   :header-rows: 1

   * - skew within each domain at SS
     - ``clk_core``
     - ``clk_trc``
     - ``clk_dbg``
   * - tree stage, placement estimates
     - 26.1 ps
     - 32.7 ps
     - 0.8 ps
   * - routed, extracted
     - 22.4 ps
     - 43.5 ps
     - 1.4 ps

The skew of ``clk_trc`` rose by 10.8 ps from the tree stage, 0.8 ps beyond the closure aim of
10 ps, which stays in ``signoff/pending`` with the setup aim of +38 ps.

Not done
--------

- The two runs' GDS files differ byte for byte and were not compared further; both were written
  from equal final databases by the same commands.
- The router checker's pairs were classified on full-22's ``5_3_eco_routed.odb`` (runs
  route-check-02), which equals this run's.
