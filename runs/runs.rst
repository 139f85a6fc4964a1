Runs
====

Setup is at SS (0.63 V, 100 C) with 5% OCV derates (10% on the register-file macros) and 3%
setup uncertainty; hold is the worst of the sign-off corners. The place runs are timed with ideal
clocks after global placement. Overflow is the global router's, DRC the detailed router's count.
Utilization is the standard-cell and macro area over the core. ``signoff.csv`` holds the main
figures of release-04, which equal full-22's, and is written by ``signoff run signoff/trenc.toml
--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - place-01
     - af57fe0 (FIFO 24)
     - global placement
     - -250.5
     - -22,380
     - not run
     - not run
     - not run
     - 45,616
     - 54.1%
   * - place-02
     - c7d8811 (FIFO 16)
     - global placement
     - +104.9
     - 0
     - not run
     - not run
     - not run
     - 44,424
     - 54.2%

   * - full-02
     - 21f79ad
     - global routing, stopped
     - not run
     - not run
     - not run
     - 37 (route-01)
     - not run
     - not counted
     - not run
   * - full-03
     - 1973356
     - detailed routing, stopped in iteration 3
     - not run
     - not run
     - not run
     - 0
     - 4,757 after iteration 2 (route-02)
     - not counted
     - not run
   * - full-04
     - 74c93af
     - detailed routing
     - see full-05
     - see full-05
     - see full-05
     - 0
     - 0
     - 47,982
     - see full-05
   * - full-05
     - 0065384 (full-04 finished without the ECO)
     - GDS and sign-off
     - -18.7
     - -25.0
     - func +7.6 (FF); shift -64.3 (SS)
     - 0
     - 0
     - 47,982
     - 58.0%

   * - full-06
     - 26797a9 (RTL 0bffa4c)
     - GDS and sign-off
     - +38.0
     - 0
     - func +10.9 (FF); shift +10.9 (FF) with the reset pins held
     - 0
     - 0
     - 47,258
     - 57.6%
   * - full-07
     - 7936486, ECO stage of 7834f39 (RTL 0bffa4c)
     - GDS and sign-off, SIGNOFF PASS
     - +11.9
     - 0
     - func +11.3 (FF); shift +11.3 (FF)
     - 0
     - 0
     - 47,803
     - 57.7%

   * - full-08
     - dba434c (pins 0.384 um, clock M5 to M7)
     - global routing, GRT-0116
     - not run
     - not run
     - not run
     - 42
     - not run
     - not counted
     - not run
   * - full-09
     - dba434c with pins 0.192 um
     - global routing, GRT-0116
     - not run
     - not run
     - not run
     - 35
     - not run
     - not counted
     - not run
   * - full-10
     - a6b1e80 and 1c2daa3 (clock M5 and M6)
     - global routing, stopped in repair
     - not run
     - not run
     - not run
     - 39 and 29
     - not run
     - not counted
     - not run
   * - full-11
     - 2c49bd6 (full-10 from its tree stage)
     - global routing, EST-0005
     - not run
     - not run
     - not run
     - 39
     - not run
     - not counted
     - not run
   * - full-12
     - e8547ed (channel-mouth blockages)
     - detailed routing, stopped in its fourth pass
     - not run
     - not run
     - not run
     - 0
     - 19,647, 2,980, 2,221 after passes 1 to 3
     - not counted
     - not run

   * - full-13
     - b1a1210 (clock M5 to M7); ECO stage of d2afd80
     - detailed routing, 0 violations; ECO stage stopped (GRT-0253); continued at d2afd80 to sign-off, SIGNOFF OPEN
     - +18.5 (d2afd80)
     - 0
     - func +12.0 (FF); shift +12.0 (FF)
     - 0
     - 0
     - 49,000
     - 58.6%
   * - full-14
     - c6c5e2a (clock M5 and M6); ECO stages of f73a08b and 090cad0
     - GDS and sign-off: SIGNOFF FAIL, then FAIL (routing), then OPEN with three clock report misses
     - +13.5, then +13.7
     - 0
     - shift -33.4 (FF), then func +9.6 (FF)
     - 0
     - 0
     - not counted
     - not counted
   * - full-15
     - d2afd80, clean checkout, release run
     - GDS and sign-off, SIGNOFF OPEN (goal open); ``--release`` FAIL (goal)
     - +18.5
     - 0
     - func +12.0 (FF); shift +12.0 (FF)
     - 0
     - 0
     - 49,000
     - 58.6%
   * - full-16
     - 37ea147 (bench-02 RTL, 17-entry queue)
     - first global route, 78 overflow; stopped
     - not run
     - not run
     - not run
     - 78
     - not run
     - not counted
     - not counted
   * - full-17
     - 04e3e28 (as full-16, M6 pairs moved)
     - first global route, 62 overflow; stopped
     - not run
     - not run
     - not run
     - 62
     - not run
     - not counted
     - not counted
   * - full-18
     - 116bba1 (bench-02 RTL, 16-entry queue, M6 pairs moved), clean checkout
     - GDS and sign-off: SIGNOFF FAIL (electrical, 39 slew pins); ECO stage at b93608e and 3868986
     - +27.5
     - 0
     - func +12.9 (FF); shift +12.9 (FF)
     - 0
     - 0
     - 51,479
     - 60.9%
   * - full-19
     - c56364c (full-18's design, detoured nets given guides along their boxes), clean checkout
     - GDS and sign-off: SIGNOFF FAIL on the stale slew pending row alone; SIGNOFF PASS at 73effb6 on the same build
     - +33.2
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - 0
     - 0
     - 51,481
     - 60.9%
   * - full-20
     - 73effb6 (full-19's flow, stale slew row removed), clean checkout
     - GDS and sign-off: SIGNOFF PASS, figures equal to full-19's
     - +33.2
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - 0
     - 0
     - 51,481
     - 60.9%
   * - full-21
     - 983956d (Release 1.0.1), fresh clone beside the lock folder
     - GDS and sign-off: SIGNOFF PASS (30 passed), release bars passed; final DEF and netlist equal to full-19's
     - +33.2
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - 0
     - 0
     - 51,481
     - 60.9%
   * - eco-06
     - S10 change as an ECO on full-20's database, flow of 66cd03e
     - ECO, GDS and sign-off: SIGNOFF PASS (30 passed, frozen judged)
     - +33.2
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - not run
     - 0
     - 51,487
     - 60.9%
   * - release-03
     - 66cd03e (Release 1.1: Release 1.0.1 rebuilt, then the S10 ECO), fresh clone beside the lock folder
     - ECO, GDS and sign-off: SIGNOFF PASS (30 passed), release bars passed (31), readback passed
     - +33.2
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - not run
     - 0
     - 51,487
     - 60.9%
   * - eco-07
     - 7ce0d74 (Release 1.2's change on release-03's database)
     - ECO, GDS and sign-off: all layout, timing, frozen, equiv and rtl checks passed; bench checks
       passed with commit 1fc1bd2's bench
     - +33.0
     - 0
     - func +5.2 (FF); shift +5.2 (FF)
     - not run
     - 0
     - 51,483
     - 60.9%
   * - full-22
     - 0079ce5 (Release 1.2 from synthesis, M7 supply straps)
     - GDS and sign-off at 8d551f6: SIGNOFF PASS (29 passed), own checks and readback passed
     - +28.6
     - 0
     - func +8.8 (FF); shift +8.8 (FF)
     - 0 (fourth attempt)
     - 0
     - 50,509
     - 59.8%
   * - release-04
     - 732cdff (Release 1.2), fresh clone beside the lock folder
     - GDS and sign-off: SIGNOFF PASS (29 passed), release bars passed (30), own checks and readback passed; routed and final databases equal to full-22's
     - +28.6
     - 0
     - func +8.8 (FF); shift +8.8 (FF)
     - 0
     - 0
     - 50,509
     - 59.8%

Runs full-08 to full-12 are in the record full-08, full-13 and full-14 in the record full-13, the
release run full-15 in release-01, its read-back in handoff-03 and the ECO stage shown on a change
in eco-04. The ECO attempts are in eco-01 to eco-03, and the tree fixes in cts-01 and cts-02. The
sign-off results of full-05 to full-07 are in their records. Runs full-16 to full-18, the layout
of the RTL change of bench-02, are in the record full-16. The ECO trial on full-18's routed
database that found the cause of its slew misses is eco-05, and full-19 and full-20 are in
the record full-19.

Run full-21 is the release run of Release 1.0.1, in the record release-02, and the ECO trials of
Release 1.1 on full-20's database are in eco-06. Release 1.1's release run is release-03.

The trial of Release 1.2's change on Release 1.1's database is eco-07. The router checker's
pairs on Release 1.1 are classified in route-check-01, the proofs of dictionary mutants 14 and 16
are in proof-01, and the bench runs of Release 1.2's rule are in bench-04.

Release 1.2's implementation from synthesis is full-22, and the bench runs that check every sync
marker's place are in bench-06.

Release 1.2's release run is release-04, which repeated full-22, and the router checker's pairs on
its routed database are classified in route-check-02.
