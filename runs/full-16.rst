full-16 to full-18: the layout of the bench-02 RTL
===================================================

The RTL change of bench-02 (the packetizer takes a sync with its pair, and the segment queue's
stall run no longer empties the queue) went through the flow three times, each from a clean
clone with ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``:

- full-16, commit 37ea147: packetizer change and a segment queue of 17 entries with a threshold
  of 6;
- full-17, commit 04e3e28: as full-16, with the core grid's M6 strap pairs moved half a pitch
  (offset 3.213 um in place of 0.513 um);
- full-18, commit 116bba1: the packetizer change, the segment queue of 16 entries whose stall
  request counts its pending stalls (0e09145), and the M6 offset of full-17.

Full-16 and full-17 were stopped after their first global route. Full-18 was stopped with full-17
during its repair after global routing, and it was resumed from its tree-stage database with the
same command. Its global route then repeated exactly (618,757 um, no overflow).

Global routing
--------------

Full-16 ended its first global route with overflow after its 30 extra iterations, at the
channel-side top corners of the buffer macros, where the records enter the channels. The same
gcell stopped full-08 to full-10::

   violation type: Horizontal congestion
     comment: capacity:3 usage:10 overflow:7
     bbox = (104.8800, 34.2000) - (105.4500, 34.7700) on Layer -

There the core grid's VSS and VDD pair on M6 (y 33.85 to 34.52 um) runs along the buffer macros'
top edge (34.70 um), and M2 and M4 are blocked by the macros below it, so the gcell had 3
horizontal tracks. The RTL change had also added 3,208 cells by unit (``make cells``: 37,852
to 41,060) and 18% of half-perimeter wire after the tree stage. Full-17 moved the M6 pair off
that edge and still overflowed at the same corners. Full-18 also took the 1,454 cells of the
17th queue entry back out, and its first global route ended clean.

.. list-table::
   :header-rows: 1

   * - figure
     - full-15 (d2afd80)
     - full-16
     - full-17
     - full-18
   * - half-perimeter wire after the tree stage
     - 259,705 um
     - 305,177 um
     - 302,111 um
     - 292,160 um
   * - first global route: overflow
     - 0
     - 78 (60 on M6)
     - 62 (50 on M6)
     - 0
   * - first global route: wire
     - 503,815 um
     - 661,411 um
     - 652,131 um
     - 618,757 um

Repair after the global route of full-18 met 745 slew and 28 capacitance violations and inserted
1,549 buffers in 736 nets in 1,835 s (851 buffers in 431 nets in full-12). Its timing repair
ended with the worst endpoint at the read enable of ``u_bank_1_low`` (+31.5 ps as the repair
reports it). That is the path from the packetizer's take logic through ``record_ready`` into the
buffer's read, which the change lengthened.

Detailed routing, ECO and sign-off
----------------------------------

Detailed routing of full-18 converged in 5,149 s at 7 threads (full-15: about 3,900 s)::

   violations after each pass: 23,736, 4,128, 3,100, 84, 13, 10, 9, 9, 0

The ECO stage then stopped with ``ECO: the design has unrouted nets``. Its rounds had routed the
119 changed nets and the two nets of a violation clean, but net14652, between hold buffer
hold14658 and input buffer input1052, had lost its wires while its pins stayed the same, so the
pin comparison had not counted it as changed. Commit b93608e counts every net of two or more pins
without wires as changed, and the stage then routed 120 nets clean. Sign-off of that database
(commit b93608e) failed on electrical alone::

   SIGNOFF FAIL trenc (not signed off): 27 passed; failed: electrical
   fail slew/func/SS: 39 pins over; worst place5989/A 0.7242 ns (at most 0.32), wire13754/A 0.7186 ns

The ECO stage had seen the same 39 misses on the extracted wires (``ECO: before, 39 slew and 0
load misses``), and its repair on placement estimates left them. Commit 3868986 adds a repair
before the estimates, meant to run on the extracted wires, but it ran on wire load models
(``EST-0027``) and changed none of the 39. The nets are driven by BUFx24 repeaters already, and
their routed wires are 4 to 6 times their bounding boxes (net13131: 343 um of wire in a 57 by
55 um box), so they are detours left by routing around congestion and need shorter routes or
repeaters along them, not stronger drivers. That was not tried.

The last pass (commit 3868986) gave the same sign-off, and every own check passed::

   signoff run: SIGNOFF FAIL trenc (not signed off): 27 passed; failed: electrical
   own check scan-flush: PASS
   own check reset-x: PASS
   own check clock-report: PASS
   own check final-report: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - full-15 (d2afd80)
     - full-18
   * - setup at SS, hold at FF
     - +18.5 ps, +12.0 ps
     - +27.5 ps, +12.9 ps
   * - skew within ``clk_core``, ``clk_trc``, ``clk_dbg`` at SS
     - 52.0, 54.1, 2.1 ps
     - 33.4, 34.5, 1.2 ps
   * - insertion ``clk_core``, ``clk_trc``, ``clk_dbg`` at SS
     - 325.0, 364.9, 306.3 ps
     - 331.4, 358.9, 311.9 ps
   * - placed cells, utilization
     - 49,000, 58.6%
     - 51,479, 60.9%
   * - routed wire
     - 380,438 um
     - 466,459 um
   * - slew over 320 ps
     - none
     - 39 pins, worst 724.2 ps
   * - IR drop, power
     - 0.70%, 104.9 mW
     - 0.92%, 105.2 mW
   * - scan chains
     - 443 to 444 flops
     - 452 to 453 flops

The slew misses stand in ``signoff/pending``. The hand-off views of full-18 were built but not
read back (a ``make readback`` was stopped when the ECO stage was run again). The tree-stage
clock report of full-18 was not taken, so its routed skew is not compared with the tree stage.

