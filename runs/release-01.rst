release-01: the release run of Release 1.0 (run full-15)
========================================================

Run full-15 is the release run. A clean clone of the repository was checked out at commit
d2afd80, with an empty ``build/``, and ran at a pinned thread count::

   make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
   signoff run signoff/trenc.toml --release

The first ran from synthesis to the final database, the hand-off views, the sign-off command
and the project's own checks, in about 2 hours 15 minutes (22:19 to 00:34 UTC). It ended::

   signoff: commit d2afd80
   signoff run: SIGNOFF OPEN trenc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own check scan-flush: PASS
   own check reset-x: PASS
   own check clock-report: PASS
   own check final-report: PASS

``lock`` was not applicable because the clone has no lock folder beside it; ``signoff lock`` in
the working repository passed. ``record`` wrote ``runs/signoff.csv``, which is committed. The one
item open is the goal ``bench_retire_branches_per_cycle_one_segment`` (3.86 against 3.984), listed
in ``signoff/pending``.

The second, on the same clone and build, ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL trenc (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels

``--release`` turns the open goal into a failure, as it admits nothing open. Every other check
passed, ``record`` among them, against the ``runs/signoff.csv`` that the first command wrote.
Release 1.0 is therefore handed off with that goal open and is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global routing
     - 0 overflow; repair 788 buffers in 411 nets, 582 hold buffers
   * - detailed routing
     - violations after each pass 20,105; 3,070; 2,458; 90; 6; 6; 0
   * - ECO stage
     - 35 inputs budgeted for hold as in mode ``shift``; 4 channel-mouth blockages removed;
       9 clock sinks moved to a nearer leaf; 101 changed nets routed in three rounds, 0
       violations; setup +18.5 ps (SS), hold +3.3 ps (FF) at the flow's extraction
   * - sign-off
     - setup +18.5 ps at SS; hold +35.7, +20.0 and +12.0 ps at SS, TT and FF; clock pin slew
       49.7 ps; IR drop 0.70%; power 104.9 mW; 0 router violations, LVS and DRC as far as the
       kit checks

Every figure of full-15 equals that of full-13 continued at the same commit (runs full-13):
the same stages ran on the same inputs at the same thread count.
