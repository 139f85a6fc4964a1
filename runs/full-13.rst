full-13 and full-14: the first routed blocks of the centred pin group
=====================================================================

Runs full-13 and full-14 started together from clean clones, at 7 threads each, with
``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``. They differ only in the clock routing
layers:

- full-13, commit b1a1210: clock nets on M5 to M7, the trunk spacing rule on M7 too;
- full-14, commit c6c5e2a: clock nets on M5 and M6, as in full-07 and full-12.

Both carry the channel-mouth blockages of full-12 and the ECO stage that routes a change in a
scratch session read from DEF (commit c6c5e2a). Synthesis, placement and the clock tree are the
same in both; full-14 repeated full-12 exactly up to the end of global routing.

Placement and clock tree
------------------------

Global placement ended at 221,677 um of half-perimeter wire (242,866 um after legalization). The
north band, the standard-cell area above the dictionary row (80.4 by 29.0 um on each side of the
core's centre), was filled 40.0% west and 48.6% east of the centre after global placement, against
53.1% and 33.8% in full-07. After routing it was 43.9% and 54.1% (full-13) and 44.0% and 54.4%
(full-14).

The clock report on the tree stage's database (placement estimates) gave:

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - SS
     - FF
   * - insertion ``clk_core``, ``clk_trc``, ``clk_dbg``
     - 317.9, 329.5, 270.5 ps
     - 190.9, 197.9, 164.2 ps
   * - skew within ``clk_core``, ``clk_trc``, ``clk_dbg``
     - 28.6, 26.7, 1.2 ps
     - 21.3, 22.1, 0.9 ps
   * - skew ``clk_core`` to ``clk_trc``, to ``clk_dbg`` at exchanging flops
     - 21.3, 33.8 ps
     - 16.5, 22.0 ps

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-13 (M5 to M7)
     - full-14 (M5 and M6)
   * - first global route
     - 0 overflow, 503,815 um, M7 3.43% used
     - 0 overflow, 508,818 um, M7 2.54% used
   * - repair after global routing
     - 416 slew and 9 load misses; 788 buffers in 411 nets; 582 hold buffers
     - 436 slew and 12 load misses; 851 buffers in 431 nets; 621 hold buffers
   * - global routing stage
     - 17 min 36 s
     - 10 min 15 s
   * - detailed routing, violations after each pass
     - 20,105; 3,070; 2,458; 90; 6; 6; 0
     - 19,647; 2,980; 2,221; 66; 15; 15; 0
   * - detailed routing
     - 62 min 36 s, 380,908 um
     - 65 min 17 s, 382,661 um

Full-14 repeated the first three passes of full-12 exactly, so full-12, stopped by hand after its
third pass at 2,221 violations, was on the same course.

Most post-route slew repairs sit on packetizer registers (``accumulator_q``, the entries'
``value_q``, ``slot_packet_q``). Tracing the 1,490 cells that global routing's repair added in
full-12 back to the drivers they buffer gave 381 in the packetizer, 178 in the dictionary and
under 20 in each other unit.

ECO stage and first sign-off
----------------------------

In full-14 the ECO stage found setup at -3.2 ps at SS, swapped one cell's threshold voltage and
routed its 2 nets clean in 34 s (+4.0 ps after). In full-13 it found 7 slew misses, all at
clock pins of one ``clk_trc`` leaf net, which repair does not touch; with no net changed it then
started the router with an empty guide file and stopped::

   [ERROR GRT-0253] Detected invalid guide dimensions: (0, 0).
   Error: eco_extract.tcl, 21 GRT-0253

Full-14 went on to sign-off, which failed three items (``SIGNOFF FAIL``):

.. list-table::
   :header-rows: 1

   * - item
     - sign-off's line
     - cause
   * - slack, hold in mode ``shift``
     - ``-0.033399 ns (at least 0), dbg_in_data[8] to u_debug_link.cfg_sync_period[8]/D;
       42 of 15159 endpoints miss`` (FF)
     - mode ``shift`` budgets every input against the scan clock's mean arrival (147 ps at FF),
       and the trace and debug registers take the scan clock through their gates (212 ps);
       mode ``func``, which the flow repairs, budgets those inputs against the later divided
       clocks
   * - clocks, clock pin slew
     - ``121.88 ps (at most 60), u_packetizer.reference_q[38]/CLK; 2 of 7106 pins over`` (TT)
     - leaf net ``clknet_leaf_44_clk_trc_regs`` has sinks on both sides of a buffer macro,
       59 um of half-perimeter, and its route took 185 um; the same net took 394 um on M2 and
       M3 in full-13 (579 ps at SS)
   * - lvs, wells
     - ``10 n-wells reach no tap (fill every row): 65.556,36.45 um ...``
     - the channel-mouth blockages kept fill cells out too, so row pieces between a blockage
       and the cells beyond it lost their taps

Fixes
-----

Commit f73a08b puts each into the ECO stage, which starts from the routed database, so the
stages before it were kept:

- a second minimum input budget of 0 against ``clk_core`` at its mean arrival on ``trc_ready``,
  ``dbg_in_*`` and ``dbg_out_ready``, so that hold repair sees the check of mode ``shift``;
- each clock sink over 60 ps of slew at the slow corner moves to the nearest other leaf net of
  its tree, and both nets are routed again;
- the channel-mouth blockages are removed before the fill;
- with no net changed, the routed database is kept.

On full-14's routed database that stage moved the two sinks to ``clknet_leaf_42_clk_trc_regs``
(drivers 29.7 and 31.2 um away before, 6.0 and 7.6 um after), added hold buffers on the 35 inputs
and routed 144 changed nets with 0 router violations. Sign-off then passed slack, clocks and lvs,
and failed routing on two M2 corner-spacing pairs, each between a rerouted net and a net that the
scratch session had held as special wires::

   fail rules/Corner_Spacing/M2: 2 ... _27066_ and net14293 at 144.508 3.915 um,
        net14302 and net6512 at 139.216 3.105 um

The router in the scratch session does not hold its new wires to that rule against special
wires. Commit 090cad0 checks the written-back block around the rerouted nets with the router's
checker in a session of its own, and routes both nets of each violation again in a further
round. On full-14 the second round rerouted the 4 nets and the check then found none; the check
also reports 159 pairs elsewhere that the block's first route left and that sign-off does not
count. Sign-off of that database gave ``SIGNOFF OPEN`` (28 passed, only the one-segment goal
open), setup +13.7 ps at SS, hold +9.6 ps at FF.

The project's clock report on it still missed three targets at SS:

.. list-table::
   :header-rows: 1

   * - clock report, full-14 after the ECO stage
     - SS
     - FF
     - limit
   * - insertion ``clk_trc``
     - 454.3 ps
     - 294.6 ps
     - 420 ps
   * - skew within ``clk_trc``
     - 89.6 ps
     - 74.7 ps
     - 80 ps
   * - skew ``clk_core`` to ``clk_trc`` at exchanging flops
     - 141.8 ps
     - 103.6 ps
     - 80 ps

On M5 and M6, with its double-spacing rule, the root net of the ``clk_trc`` tree
(``clknet_0_clk_trc_regs``) took 293 um for 71 um of half-perimeter, and ``clk_trc`` registers
arrived 325 to 410 ps (mean of early and late, SS) while ``clk_core`` registers arrived 260 to
303 ps. In full-13 the same root net took 118 um on M5 to M7, and ``clk_trc`` arrived 273 to
324 ps apart from leaf 44 (426 to 513 ps), the net that the ECO stage now splits. Commit d2afd80
takes the clock layers back to M5 to M7, and full-13's routed database went through the ECO
stage of that commit (run full-13, continued below).

Longest clock detours (routed length against half-perimeter), before the ECO stage:

.. list-table::
   :header-rows: 1

   * - run
     - longest detours
     - all clock nets
   * - full-13
     - ``clknet_leaf_44_clk_trc_regs`` 59.2 to 394.3 um; ``clknet_6_13__leaf_clk_core_regs``
       28.4 to 132.8 um; ``clk_dbg`` 109.2 to 195.5 um
     - 16,769 um for 11,400 um
   * - full-14
     - ``clknet_0_clk_trc_regs`` 71.4 to 292.9 um; ``clk_trc`` 86.8 to 236.0 um;
       ``clknet_leaf_44_clk_trc_regs`` 59.2 to 184.9 um
     - 16,828 um for 11,401 um

Full-13 continued at commit d2afd80
-----------------------------------

Full-13's clone was moved to commit d2afd80, whose stages up to detailed routing have the same
inputs as b1a1210, so ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` redid only the ECO
stage and what follows. The stage budgeted the 35 trace and debug inputs for hold as in mode
``shift``, removed the 4 channel-mouth blockages, found 9 clock sinks over 60 ps of slew (7 on
``clknet_leaf_44_clk_trc_regs`` and ``trc_reset_seen_q`` on a ``clk_core`` leaf) and moved each
to the nearest other leaf of its tree, 2.0 to 25.3 um from its new driver. It then routed the
changed nets in three rounds::

   ECO: round 1, route of 101 nets took 759 s, 1 violations
   ECO: check of (33340, -2000, 149630, 73250) found 4 violations on this round's nets and 362 elsewhere
   ECO: round 2, route of 7 nets took 39 s, 0 violations
   ECO: check of (114850, -2000, 149630, 6560) found 1 violations on this round's nets and 1 elsewhere
   ECO: round 3, route of 2 nets took 36 s, 0 violations
   ECO: check of (138220, -290, 149060, 7130) found 0 violations on this round's nets and 0 elsewhere
   ECO: after, WC worst setup 18.5 ps, worst hold 35.7 ps
   ECO: after, BC worst setup 239.1 ps, worst hold 3.3 ps

Sign-off ended ``SIGNOFF OPEN trenc (not signed off): 27 passed; open: goals``, and all four own
checks passed. The release run full-15, on a clean checkout of the same commit, is recorded in
release-01.

.. list-table:: Skew by domain, SS (clock report)
   :header-rows: 1

   * - domain
     - tree stage
     - routed, full-07
     - routed, full-14 after its ECO stage
     - routed, full-13 at d2afd80
   * - ``clk_core``
     - 28.6 ps
     - 60.0 ps
     - 44.7 ps
     - 52.0 ps
   * - ``clk_trc``
     - 26.7 ps
     - 44.0 ps
     - 89.6 ps
     - 54.1 ps
   * - ``clk_dbg``
     - 1.2 ps
     - 1.2 ps
     - 1.9 ps
     - 2.1 ps
   * - ``clk_core`` to ``clk_trc``, ``clk_dbg`` at exchanging flops
     - 21.3, 33.8 ps
     - 33.9, 30.4 ps
     - 141.8, 32.5 ps
     - 49.5, 20.6 ps

Routed skew is not within 10 ps of the tree stage's in ``clk_core`` (+23.4 ps) or ``clk_trc``
(+27.4 ps); ``clk_dbg`` is (+0.9 ps). The longest clock detours after the ECO stage were
``clknet_6_13__leaf_clk_core_regs`` (28.4 to 132.8 um), ``clk_dbg`` (109.2 to 195.5 um) and
``clknet_3_0_0_clk_core_regs`` (45.0 to 117.5 um); all clock nets had 16,270 um of wire for
11,307 um of half-perimeter.

Setup at SS after routing, with the flow's extraction (``6_final.spef``), matches sign-off's
+18.5 ps. The ten worst endpoints are one family:

.. list-table::
   :header-rows: 1

   * - worst setup endpoints at SS
     - slack (ps)
   * - full-07: ``u_dictionary.rec[61]``, ``rec[57]``, ``rec[58]``, ``rec[29]``, ``rec[31]``,
       ``rec[56]``, ``rec[59]``, ``rec[52]``, ``rec[60]``, ``rec[53]``
     - 11.9, 35.6, 36.9, 37.0, 38.3, 38.4, 38.5, 38.6, 38.7, 38.9
   * - full-13 at d2afd80: ``u_path_builder.start_address_q`` bits 12, 4, 2, 11, 3, 13, 10,
       0, 1, 14
     - 18.5, 20.1, 20.2, 21.2, 22.1, 23.1, 23.4, 23.9, 24.0, 24.0

The worst path starts at ``u_path_builder.status_enabled`` (clock latency 285.8 ps, late) and
ends at ``start_address_q[12]`` (245.8 ps, early), with 13.8 ps of clock reconvergence
pessimism given back, 33.4 ps of uncertainty and 32.6 ps of setup time, through 1,000 ps of
logic. So 26 ps of the margin is clock skew under the derates and the rest is the length of
that path. The dictionary's record paths of full-07 are no longer among the worst ten. None of
them is a path builder stage-2 select, so the registered selects of the run records were not
needed, and the RTL stayed as frozen. The aim of +38 ps stays open in ``signoff/pending``.

The retire port, read from the hand-off views of the same commit (runs handoff-03): setup
+128.5 ps and hold +55.1 ps at SS, hold +21.5 ps at FF, against +113.5 ps and +62.3 ps at SS in
full-07. The north band after routing was 43.9% west and 54.1% east of the centre, against 53.1%
and 33.8% in full-07 after global placement.
