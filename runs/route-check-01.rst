Route check 01: the router checker's pairs on Release 1.1
=========================================================

The ECO stage checks its rerouted nets with the detailed router's checker (``drt::check_drc``), in
a session of its own, over a box around the round's guides. It counts only the pairs that name a
net of the round. The others ("elsewhere") were left unexplained: 10 in Release 1.1's last box,
and 159 to 599 in the larger boxes of runs full-13, eco-04 and eco-06. This run checks the whole
released block, sorts the pairs and judges each class on the layout and with the kit's DRC deck.

In short, every pair is a product of the way the checker cuts the die into tiles. None names a
net that the ECO rerouted, a power net, a pin or an obstruction. 728 of the 737 pairs describe
geometry that the layout does not have. The other 9 are wire ends on M4, M5 and M6 within 16 nm
of a wire end on the next track. The kit deck flags 8 of these as a short parallel run (``M4.S.5``, ``M5.S.5``),
and it flags the same pattern 48 more times in the same windows where the checker reports nothing.

What was run
------------

The checked database is ``5_3_eco_routed.odb`` of Release 1.1's release build, copied to the build
folder. The ECO's check session reads the block that the stage writes after each round. After the
last round that block has the wiring of ``5_3_eco_routed.odb``, and the released ``6_final.odb`` is the same
block with fill cells added. ``5_2_route.odb`` is the ECO's starting block and lacks the 20 nets
that the ECO rerouted. The session mirrors the ECO's own. It reads the database, which holds the
technology and the cell and macro views, and calls ``drt::check_drc`` at four threads.

The whole die was checked once, with no ``-box``. The kernel's out-of-memory killer ended it after
3 min 14 s at 43.7 GB resident, with 43 GB available when it started::

   Command terminated by signal 9
   Maximum resident set size (kbytes): 43699864
   Out of memory: Killed process 20780 (openroad.bin) total-vm:44120172kB, anon-rss:43699068kB

The die was then checked in 4 by 3 tiles, each in a session of its own (``flow/route_check.tcl``),
which took 284 s in all at no more than 6.9 GB per tile::

   TRENC_CHECK_DB=5_3_eco_routed.odb TRENC_CHECK_TILES="4 3" TRENC_CHECK_FOLDER=tiles NUM_CORES=4 \
     openroad -no_init -no_splash -exit -threads 4 flow/route_check.tcl
   route check: tile_1_2 peak 6857824 kB, 29.97 s
   route check: 4 by 3 tiles checked

The checker builds its work tiles on one grid of 7 by 7 routing cells (3.99 um) whatever box it is
given, and it keeps the pairs that touch the box. The twelve reports together are therefore one
report of the die. They hold exactly the 10 pairs of the ECO's last box and no other pair in that
box. One tile was also checked from a DEF of the block read with the platform's tech, cell and
macro LEFs, and gave the same 42 pairs as from the database (one with its two nets named in the
other order).

The pairs were sorted with ``flow/route_check_classes.py`` (``openroad -python``) and judged on
``6_final.gds`` with ``flow/route_check_layout.py`` (``$PYTHON_EXE``, KLayout)::

   TRENC_CHECK_DB=5_3_eco_routed.odb TRENC_CHECK_FOLDER=tiles TRENC_CHECK_TABLE=pairs.tsv \
     openroad -python -no_splash -exit flow/route_check_classes.py
   TRENC_CHECK_TABLE=pairs.tsv TRENC_CHECK_GDS=6_final.gds TRENC_CHECK_DECK=deck/asap7.lydrc \
     TRENC_CHECK_FOLDER=windows TRENC_CHECK_WINDOWS="122.7 2.5 125.7 5.5" \
     TRENC_CHECK_PICTURE="route-check-pair.png 123.95 3.86 124.35 4.10" $PYTHON_EXE flow/route_check_layout.py

Sorting the pairs took 5 s at 0.3 GB, and judging them with the deck's windows took 168 s at
0.4 GB plus the deck's own sessions.

The deck is the kit's ``asap7.lydrc`` from the platform, copied with ``threads(8)`` changed to
``threads(4)``. Before the windows, the layout script runs the deck on pairs of M2 wires 10 nm
apart and stops unless it reports the diagonal pair. With M2 read from the wrong layer it stopped::

   route check layout: M2 wires 10 nm apart, diagonal: deck reports nothing
   route check layout: the deck missed the diagonal M2 pair 10 nm apart

The pairs
---------

.. list-table:: Pairs of the whole block by rule and layer (one net: signal, clock; two nets:
   signal and signal, clock and signal)
   :header-rows: 1

   * - rule
     - layer
     - one net
     - two nets
     - total
   * - Lef58EolKeepOut
     - M2, M3, M4, M5, M6
     - 220 + 10, 130 + 12, 42, 33 + 6, 0
     - 3, 19, 1, 1, 1
     - 478
   * - Metal Spacing
     - M2, M3, M4, M5
     - 53 + 3, 31 + 3, 4, 5 + 1
     - 0
     - 100
   * - Corner Spacing
     - M2, M3, M4, M5
     - 1, 0, 0, 0
     - 23 + 7, 36 + 3, 3 + 1, 2
     - 76
   * - Lef58SpacingEndOfLine
     - M2, M3, M4, M5
     - 16, 21 + 1, 11, 9 + 1
     - 0
     - 59
   * - Min Width
     - M2, M3, M4, M5
     - 2, 20, 1, 1
     - 0
     - 24
   * - all
     -
     - 600 + 37
     - 89 + 11
     - 737

Every source in the report is a net. No pair names VDD or VSS, a fill cell (the database has none),
a pin or an obstruction, and no pair lies within one spacing of a macro pin or a power wire. Three
pairs of ``clknet_leaf_359_clk_core_regs`` at (116.987, 67.842) lie within one spacing of a cell's
M2 obstruction. None of the 737 pairs names any of the 20 nets that the ECO rerouted, so all of
them lie in Release 1.0.1's wiring.

Every pair lies within 42 nm of an edge of the checker's 3.99 um tiles. A box placed at random would
lie that close with a probability of 4.2%, so the pairs follow the checker's tiles and not the
wiring.

Classes and verdicts
--------------------

**Pieces of one net, 637 pairs, artefact.** For 634 of them the reported box lies wholly on the
net's own merged metal in the GDS, so the gap, line end or narrow piece that the checker reports
is not in the layout. ``net6382`` in the ECO's last box is typical: its ``Metal Spacing`` box
(124.043, 3.960) to (124.051, 3.978) on M2 is exactly the space between its two via pads at
x = 124.029 and 124.065, and the M2 wire from 124.020 to 124.074 fills it. ``net6986`` has an
end-of-line box on M3 from y = 7.655 to 7.675 between the M3 pads of a VIA23 and a VIA34, on an
M3 wire from 7.632 to 7.701. ``_00231_`` has a ``Min Width`` box 9 nm high at (16.164, 11.974)
on M3, which is a patch that the router added below a via pad and that joins the pad in the
layout. The remaining 3 pairs (for example ``net7284`` at (29.759, 39.888) on M2) lie between two pieces of one net that run side by side
at 18 nm, which the rules allow. The boxes read as if the checker, near a tile edge, saw some of a
net's shapes (a via pad, a patch, a wire) without the others that join them.

**Two nets, rules met on the layout, 91 pairs, artefact.** These are the 69 corner-spacing pairs
on M2 and M3 and 22 end-of-line pairs on M2 and M3. In the layout every such pair of wires is
exactly 18 nm apart on adjacent tracks, which is the minimum spacing. The far corner
of each reported box is not a corner in the layout. At (124.187, 3.978) the checker reports a
corner of ``_06466_`` against ``net6986``, but the M2 of ``_06466_`` runs on under the corner of
``net6986`` from x = 124.159 to 125.478 (picture below). The corner rule applies only to a
neighbour wholly diagonal to the corner, and the end-of-line keep-out of M2 and M3 reaches 13 nm
to the side, less than the 18 nm gap. Other examples are ``clknet_3_0_0_u_packetizer.u_entry_gate[3].gclk``
against ``net8257`` at (11.471, 3.978) on M2, ``_20106_`` against ``net10486`` at (11.970, 7.421)
on M3, and ``_00231_`` against ``net7203`` at (16.182, 11.975) on M3.

.. figure:: route-check-pair.png

   M2 (blue) and M3 (orange) of the layout at (123.95, 3.86) to (124.35, 4.10), the checker's
   boxes (red) and a tile edge of the checker at y = 3.99 (black). The left box is the
   ``net6382`` gap on its own wire. The right box is the ``_06466_`` corner, where the lower wire
   runs on past the upper wire's end.

**Two nets on M4 to M6 with a wire end beside the next track's wire end, 9 pairs, real against
the deck's parallel-run rule.** On M4 and M5 the two wires overlap at their ends by 1 nm (six
pairs) or 12 nm (two pairs). The M6 pair runs side by side for 1.7 um with its ends 16 nm apart.
The tech LEF gives the end-of-line keep-out of M4 and M5 a side extension of
0.02425 um and that of M6 0.03225 um, 0.25 nm more than the gap between adjacent tracks (24 and
32 nm). By the LEF's text, a neighbour's corner on the next track therefore lies in the keep-out.
The database holds these values on its 1 nm grid as 24 and 32 nm, so the router places such a
corner on the keep-out's edge and accepts it. The checker reports these 9 only near its tile
edges, and as corner spacing for 6 of them. The kit deck reports ``M4.S.5`` or ``M5.S.5``
(parallel run under 44 nm on adjacent tracks) at 8 of them. The M6 pair breaks only the LEF's
text, since the deck's ``M6.S.5`` looks for gaps under 25 nm. The same short overlap occurs
throughout the M4 and M5 wiring. The 11 windows hold 48 further ``M4.S.5`` and 2 ``M5.S.5``
markers that no checker pair reports, so rerouting these nets would not change the picture.

.. list-table:: The 9 pairs with a wire end beside the next track's wire end
   :header-rows: 1

   * - layer
     - box corner (um)
     - checker's rule
     - nets
     - deck
   * - M4
     - (14.894, 23.928)
     - Corner Spacing
     - ``net5869``, ``u_packetizer.u_entry_gate[7].enable``
     - M4.S.5
   * - M4
     - (50.771, 55.848)
     - Corner Spacing
     - ``clknet_6_3_0_clk_core_regs`` (clock), ``net13414``
     - M4.S.5
   * - M4
     - (77.363, 59.832)
     - Corner Spacing
     - ``net7704``, ``net6870``
     - M4.S.5
   * - M4
     - (79.805, 46.200)
     - Lef58EolKeepOut
     - ``_23874_``, ``net13015``
     - M4.S.5
   * - M4
     - (119.441, 51.864)
     - Corner Spacing
     - ``net8106``, ``net13578``
     - M4.S.5
   * - M5
     - (22.344, 31.925)
     - Lef58EolKeepOut
     - ``net5892``, ``net7271``
     - M5.S.5
   * - M5
     - (55.848, 84.467)
     - Corner Spacing
     - ``_28806_``, ``head_entry[35]``
     - M5.S.5
   * - M5
     - (91.752, 16.019)
     - Corner Spacing
     - ``_40276_``, ``u_path_buffer.u_bank_1_low.read_data[49]``
     - M5.S.5
   * - M6
     - (79.797, 43.872)
     - Lef58EolKeepOut
     - ``_17407_``, ``_41801_``
     - none

The kit deck on the windows
---------------------------

The deck ran on 11 windows of 3 by 3 um clipped from ``6_final.gds``. One lies in the ECO's last
box, nine are centred on the 9 pairs above, and one holds 15 pairs of one net. Together they hold
52 pairs. Only metal and via markers from M2 up and at least 0.2 um inside a window are counted,
because shapes cut at the border and the front-end layers give markers of their own.

.. list-table::
   :header-rows: 1

   * - class
     - pairs in the windows
     - with a deck marker of their layer within 50 nm
   * - pieces of one net
     - 39
     - 6 (M4.S.5 or M5.S.5 at the same overlaps as the class below)
   * - two nets, rules met
     - 4
     - 0
   * - two nets, ends beside the next track's
     - 9
     - 8
   * - markers away from any pair
     -
     - 48 M4.S.5, 2 M5.S.5, 7 V1.S.4

The deck reports no M2 or M3 marker in any window. Note that the deck sees M2 corner-to-corner
spacing (``M2.S.6`` on the diagonal sample) but reports nothing for two M2 wires 10 nm apart side
by side or end to end, because its M2 and M3 spacing rules drop any gap that touches both a short
and a long edge. The verdicts on the first two classes therefore rest on the measured layout, and
the deck confirms only that none of them is a corner-to-corner error. Sign-off of Release 1.1
reported ``17447 markers lie in 15 rules that stock blocks break too, and are not judged`` on 38
of the die's 187 windows. Sign-off was not run here and its working files were not read, so this
record does not say which rules those are.

What the ECO records count
--------------------------

"0 router violations" in the ECO records counts the pairs that name a net of the stage's last
round, from that round's scratch route and from the checker over the box of that round's guides
widened by 2 um, and no pair of any other net in that box or anywhere else.

Since every pair outside the round's nets is a tiling product of the checker, the stage is right
to leave them out. A pair with a net of the round can be such a product too, and would then cost
a round. The check's memory also depends on the size of its box. A 41 by 36 um tile peaked at
6.9 GB, while the whole die passed 43 GB, so the stage could check a large box in tiles.

Not done
--------

- The whole die could not be checked in one session. The tiled check replaces it.
- The deck ran on 52 of the 737 pairs, in 99 um² of the die. Its front-end, M1 and via markers in
  the windows were not examined.
- The cause is read from the positions and boxes of the pairs. The checker's source was not read.
- In Release 1.1's ECO log the first two boxes held 317 and 242 pairs elsewhere, where this run
  finds 305 and 229. Those checks ran on the block in mid-ECO, and the difference was not traced.
- ``5_2_route.odb`` was not checked. How often the short M4 and M5 overlap occurs in the whole
  block was not counted.
