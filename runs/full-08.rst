full-08 to full-12: the retire pin group and a corner that stops global routing
================================================================================

Runs full-08 and full-09 were the closure runs for the routed clock and the retire pin group.
Both started from clean clones of commit dba434c and ran ``make signoff`` at 8
threads. They differ only in the retire pin pitch: every eighth M5 track (0.384 um) in full-08
and every fourth (0.192 um) in full-09. Both carry the clock changes of commit 677d784 (clock
nets on M5 to M7, the trunk spacing rule on M7 too, two M5 strap pairs over each register file
in place of four). Run full-10 went back to the clock layers of full-07 and kept the pin group at
0.192 um, to tell the causes apart, in two variants at 7 threads: with the straps of full-07
(commit a6b1e80) and with the halved straps (commit 1c2daa3).

Setup margin of full-07
-----------------------

Before these runs, the routed database of full-07 was timed at SS with its extraction and the
functional constraints, and its routed clock nets were measured against their pins. The session's
scripts and report files were on a machine that has since been replaced, so only the figures
below remain. The worst path runs from the dictionary's compare to the record mux::

   startpoint u_dictionary.g_channel[0].key_q[10]   clock latency 301.8 ps (clknet leaf 450)
   endpoint   u_dictionary.rec[61]/D                clock latency 241.8 ps (clknet leaf 457)
   slack      +11.9 ps

The capture register is clocked 60 ps earlier than the launch register, which is the whole routed
``clk_core`` skew, so the lost margin is skew and not the fanout buffers. None of the ten worst
endpoints is a path builder stage-2 select, so the registered selects of the run records were not
needed and the RTL stayed as frozen.

.. list-table::
   :header-rows: 1

   * - worst setup endpoints at SS, full-07
     - slack (ps)
   * - ``rec[61]``, ``rec[57]``, ``rec[58]``, ``rec[29]``, ``rec[31]``
     - 11.9, 35.6, 36.9, 37.0, 38.3
   * - ``rec[56]``, ``rec[59]``, ``rec[52]``, ``rec[60]``, ``rec[53]``
     - 38.4, 38.5, 38.6, 38.7, 38.9

The longest clock detours were ``clknet_6_38__leaf_clk_core_regs`` (32.2 um of half-perimeter,
107.3 um routed, its guide north around dictionary way 4), ``clknet_0_clk_trc_regs`` (60.2 to
129.5 um) and ``clknet_1_0__leaf_clk_core`` (28.4 to 88.1 um). All clock nets together had
15,590 um of wire for 10,671 um of half-perimeter, while global routing used 17%, 24% and 4% of
M5, M6 and M7. The routed skews were 60.0 ps (``clk_core``), 44.0 ps (``clk_trc``) and 1.2 ps
(``clk_dbg``), against 29.6, 36.9 and 1.1 ps at the tree stage. Those figures led to commit
677d784 (clock nets on M5 to M7, half the M5 straps over the register files).

Clock tree stage
----------------

The clock report on each ``4_cts.odb`` (placement estimates, SS) gave, against full-07:

.. list-table::
   :header-rows: 1

   * - figure at the tree stage, SS
     - full-07
     - full-08
     - full-09
   * - skew within ``clk_core``
     - 29.6 ps
     - 23.9 ps
     - 23.9 ps
   * - skew within ``clk_trc``
     - 36.9 ps
     - 20.8 ps
     - 25.1 ps
   * - skew within ``clk_dbg``
     - 1.1 ps
     - 0.9 ps
     - 1.1 ps
   * - ``clk_core`` to ``clk_trc`` at exchanging flops
     - 26.3 ps
     - 19.1 ps
     - 18.7 ps
   * - ``clk_core`` to ``clk_dbg`` at exchanging flops
     - 40.6 ps
     - 35.9 ps
     - 36.9 ps
   * - insertion ``clk_core``
     - not kept
     - 316.6 ps
     - 312.7 ps

Placement
---------

The pin group moves the retire registers from the west fifth of the north edge to the centre.
The north band (standard-cell area above the dictionary row, 80.4 by 29.0 um on each side of
the core's centre) after global placement:

.. list-table::
   :header-rows: 1

   * - figure after global placement
     - full-07 (rebuilt to placement)
     - full-08
     - full-09
   * - north band west of centre
     - 53.1%
     - 40.1%
     - 39.5%
   * - north band east of centre
     - 33.8%
     - 48.6%
     - 49.0%
   * - half-perimeter wire, global placement
     - 208,370 um
     - 223,769 um
     - 220,126 um

Global routing
--------------

In all three runs the first global route ended with overflow after its 30 extra iterations,
at the same gcell, the top corner of the pin edge of buffer macro ``u_bank_1_high`` (x 104.9 um,
y 34.5 um). Its capacity is 3 tracks, where the records from the dictionary enter the channel
between the two east buffer macros::

   comment: capacity:3 usage:7 overflow:4
   bbox = (104.8800, 34.2000) - (105.4500, 34.7700) on Layer -

.. list-table::
   :header-rows: 1

   * - figure, first global route
     - full-07
     - full-08
     - full-09
     - full-10
   * - total overflow
     - 0
     - 42 (37 on M6)
     - 35 (31 on M6)
     - 39 (35 on M6)
   * - wire
     - 446,075 um
     - 536,743 um
     - 526,254 um
     - 524,906 um

The flow's route arguments allow the first route to end with overflow, but the stock script's
incremental route after repair does not. Repair first took 21 to 23 minutes over the detoured
wires, and then the incremental route stopped::

   [INFO RSZ-0034] Found 489 slew violations.
   [INFO RSZ-0038] Inserted 1031 buffers in 486 nets.
   Took 1367 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   [ERROR GRT-0116] Global routing finished with congestion.

Full-09 stopped the same way after 980 buffers. Full-10, with the clock layers of full-07 and
either strap pitch, overflowed at the same gcell, so the clock changes are not the cause. The pin group is
the one change that all three share over full-07. It pulls the retire logic to the centre of
the north edge, and the nets from there to the buffer macros then cross the channel mouth at
that corner. Both variants of full-10 were stopped during that repair.

None of the three reached detailed routing, so there is no routed skew, setup slack or sign-off
figure from them.

Fix
---

Two fixes were tried from commit 1c2daa3 (clock nets on M5 and M6, halved straps), at 7 threads.
Commit 1c2daa3 took the clock nets off M7 before full-10 showed that they were not the cause of
the overflow, so the routed clock of full-07's analysis above has not been tried on M7 at all.
That goes back into the next run.

Run full-11 (commit 2c49bd6) carried the tree stage of full-10 on and let the incremental routes
after repair end with overflow, as the first route may (``flow/pre_route.tcl`` wraps
``global_route``). Repair again took 21 minutes (945 buffers in 435 nets) and timing repair 18.
The stage then stopped at the parasitics estimate after power recovery, since a route that ends
with overflow leaves no routes to estimate from::

   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The wrapper alone is therefore no fix. It stays in the flow, where it changes nothing while the
routes end clean, as they do in full-12.

Run full-12 (commit e8547ed) removes the cause. Four placement blockages of 2.4 by 3 um keep
cells out of the mouths of the two buffer channels, at the top corners of the macros' pin edges,
1.5 um from each macro so that the halo's fixed end caps stay clear (a first try that covered
them stopped detailed placement with DPL-0033). The first global route then ended without
overflow, and repair needed a quarter of the time:

.. list-table::
   :header-rows: 1

   * - figure
     - full-10 (1c2daa3)
     - full-12 (e8547ed)
   * - overflow, first global route
     - 29
     - 0
   * - wire, first global route
     - 524,037 um
     - 508,818 um
   * - repair after global routing
     - not finished
     - 851 buffers in 431 nets, 308 s; timing repair 327 s

Detailed routing of full-12 was slow to converge. Its passes ended with 19,647, 2,980 and 2,221
violations, at 37, 30 and 22 minutes a pass and up to 17.6 GB at 7 threads, against 38 minutes
for the whole detailed route of full-07. The run was still in its fourth pass when this record
was written, and it ended there, so full-12 gives no routed block. The longer global wire (14%
over full-07) and the 436 slew misses that repair met after global routing, against 231 buffers
in full-07, point at the same cause as the overflow: the nets from the centred retire group and
the path builder to the buffer macros. Where those nets should go, a narrower pin group or the
path builder's own placement, was not tried.
