route-check-02: the router checker's pairs on Release 1.2's implementation
==========================================================================

This run repeats route-check-01 on Release 1.2, on ``5_3_eco_routed.odb`` and ``6_final.gds`` of
run full-22 (the clone at commit 8d551f6). As on Release 1.1, every pair lies within 50 nm of an
edge of the checker's 3.99 um work tiles, which a point placed at random would do with a probability
of 5.0%. Of the 772 pairs, 764 describe geometry that the layout does not have or that the rules
allow, and 2 on M1 were not judged. Four pairs, at three places on M4, are wire ends that overlap
the next track's wire end by 1 nm, and the kit deck reports ``M4.S.5`` at all four. The last two
pairs name ``VSS`` at a macro pin.

What was run
------------

The commands are those of route-check-01, section What was run, at ``NUM_CORES=4`` and
``-threads 4``. The die (163.066 by 109.484 um) was checked in 4 by 3 tiles in 326 s, at no more
than 6.5 GB per tile. Sorting the pairs took 5 s at 0.3 GB::

   route check: tile_2_2 peak 6534660 kB, 30.32 s
   route check classes: 772 pairs from 12 tile reports
   route check classes: worker edge 3990 by 3990 dbu, farthest pair 50 dbu from one

The twelve reports hold exactly the 13 pairs that the ECO stage's check of its last box,
(100.030, -2.000) to (133.670, 15.110), reported in run full-22, and no other pair in that box.
``flow/route_check_layout.py`` stopped at the first M1 pair (``KeyError: 'M1'`` at line 59), since
its layer table began at M2. It now reads M1 from GDS layer 19 and marks a pair off the metal on a
layer without rule values (M1) ``not judged``, and the layout step ran with that change. The deck places its report beside the window's GDS, so ``TRENC_CHECK_FOLDER`` had to
be an absolute path. The deck (the kit's ``asap7.lydrc`` with ``threads(4)``) reported the diagonal
M2 sample as ``M2.S.6``. The step took 107 s at 0.4 GB, plus about 10 s at 0.4 GB per deck session.

The pairs
---------

Two nets are signal and signal, plus clock and signal, plus ``VSS`` and signal:

=====================  ======================  ===========================  ==========================  =====
rule                   layers                  one net (signal + clock)     two nets                    total
=====================  ======================  ===========================  ==========================  =====
Lef58EolKeepOut        M2, M3, M4, M5, M6      258 + 3, 124, 36, 36 + 6, 6  2, 19 + 3, 1 + 1 VSS, 0, 0  495
Metal Spacing          M1, M2, M3, M4, M5, M6  2 + 2, 66 + 1, 31, 3, 8, 1   0, 0, 0, 1 VSS, 0, 0        115
Corner Spacing         M2, M3, M4, M5          1, 0, 0, 0                   16 + 2, 36 + 2, 6, 1        64
Lef58SpacingEndOfLine  M2, M3, M4, M5, M6      26 + 1, 20, 10, 11 + 1, 2    0                           71
Min Width              M2, M3, M4              1, 25, 1                     0                           27
all                                            668 + 14                     81 + 7 + 2 VSS              772
=====================  ======================  ===========================  ==========================  =====

Every source is a net, and no pair names ``VDD``, a pin or an obstruction. Seven one-net pairs on
M2 lie within one spacing of a cell's M2 obstruction, all on their net's own metal. By wire length
and shape count against ``5_2_route.odb``, 92 nets changed in the ECO stage, and no pair names one.

Classes and verdicts
--------------------

================================================  ===========  ===========  ============================
class                                             Release 1.1  Release 1.2  verdict
================================================  ===========  ===========  ============================
pieces of one net                                 637          682          artefact, 2 on M1 not judged
two nets, rules met on the layout                 91           84           artefact
two nets on M4 to M6, wire end beside a wire end  9            4            real against ``M4.S.5``
two nets at a macro pin (``VSS``)                 0            2            in the macro's abstract
================================================  ===========  ===========  ============================

**Pieces of one net.** 674 boxes lie wholly on the net's own merged metal. Six on M2 and M3 lie
between two pieces of one net 18 nm apart, which the rules allow. The M1 pairs lie at two VIA12 on
cell pins (windows 2 and 3): one box below the via's M1 pad, on metal, the other 9 nm wide off the
pad's corner. The deck reports no M1 marker within 50 nm of either place.

**Two nets, rules met.** 80 are on M2 and M3. In window 0 the M3 wires of ``net6633`` and
``_25276_`` run 18 nm apart, ends overlapping by 1 nm, outside the keep-out's 13 nm. The
other 4, on M4 and M5, are wire ends beside a wire that runs on along the next track.

**Wire end beside a wire end.** All 4 pairs are on M4, 24 nm apart with the ends overlapping by
1 nm. The tech LEF gives the M4 keep-out a side extension of 0.02425 um, which the database holds as
24 nm, so only the LEF's value reaches the other wire's corner. No such pair is on M5 or M6.

======  =================  ===============  ============================  ======  ======
layer   box corner (um)    checker's rule   nets                          window  deck
======  =================  ===============  ============================  ======  ======
M4      (59.177, 23.928)   Corner Spacing   ``_24748_``, ``net687``       4       M4.S.5
M4      (59.181, 23.928)   Corner Spacing   ``_24748_``, ``net687``       4       M4.S.5
M4      (127.669, 36.552)  Lef58EolKeepOut  ``_23144_``, ``_23692_``      6       M4.S.5
M4      (140.465, 55.848)  Corner Spacing   ``net9127``, ``_43192_``      5       M4.S.5
======  =================  ===============  ============================  ======  ======

**Macro pin.** Both pairs (``Lef58EolKeepOut``, ``Metal Spacing``, at (153.587, 51.888) on M4,
18 nm from a tile edge) name ``u_dictionary.u_way_7.read_data[43]`` and ``VSS``. In the abstract of
``fakeregfile_128x64``, pin ``rdata_out[43]`` meets a ``VSS`` pin 96 nm wide corner to corner, 24 nm
apart, where M4's spacing table asks 72 nm beside a wire 25 nm wide or wider. The routed wire ends
on the signal pin. The abstract has the same corner at 26 signal pins, and the checker reports only
this one. The macro's cell in the GDS is empty, so the deck's ``M4.S.5`` in window 7 lies between
two M4 pieces of the signal net itself.

The kit deck on the windows
---------------------------

The deck ran on 9 windows of 3 by 3 um, counted as in route-check-01. Windows 0 to 3 were given
(0 and 1 in the ECO stage's last box), and the script added 4 to 8. A pair is marked when the deck
reports a marker of its layer within 50 nm of it.

======  =================  ===========================================  =====  ======  =========
window  lower corner (um)  centred on                                   pairs  marked  away
======  =================  ===========================================  =====  ======  =========
0       (122.187, 2.343)   ``net6633``, ``_25276_`` (rules met)         1      0       6 M4.S.5
1       (114.663, 2.469)   ``_06437_`` (one net)                        4      0       4 M4.S.5
2       (30.437, 21.820)   ``_19501_`` on M1                            2      0       none
3       (146.114, 9.943)   ``clknet_leaf_442_clk_core_regs`` on M1      2      0       none
4       (57.678, 22.440)   ``_24748_``, ``net687``                      2      2       2 M5.S.5
5       (138.975, 54.360)  ``net9127``, ``_43192_``                     17     5       14 M4.S.5
6       (126.169, 35.064)  ``_23144_``, ``_23692_``                     12     2       10 M4.S.5
7       (152.110, 50.388)  ``read_data[43]``, ``VSS``                   2      2       none
8       (125.175, 30.423)  ``net6953`` (one net, Corner Spacing)        10     0       2 M4.S.5
======  =================  ===========================================  =====  ======  =========

The five marked one-net pairs (four of ``_43192_``, one of ``_23144_``) lie within 50 nm of the
marker of their window's wire-end pair. ``M4.S.5`` marks one edge on each wire, so two markers mark
one place. The deck reports no M2, M3 or via marker in any window.

Not done
--------

- The whole die was not checked in one session. The tiled check replaces it.
- The deck ran on 52 of the 772 pairs, in 81 um² of the die. Its front-end markers, and its M1
  markers away from the two M1 places, were not examined.
- The macro pin pairs were judged from the macro's LEF only. The checker's source was not read.
- The ECO's nets were found by wire length and shape count, not by comparing shapes. How often
  the 1 nm overlap occurs in the whole block was not counted.
- ``flow/route_check_layout.py`` has no M1 rule values, so it judges an M1 pair only when the box
  lies on the net's own metal.
