eco-04: a scripted change routed on the release block
=====================================================

The ECO stage of commit d2afd80 was run once more with a change that needs routing, on a copy of
the routed database of the release flow: a clean clone of d2afd80 got the results of full-13 at
that commit up to detailed routing (the same inputs as full-15's, at the same thread count), and
ran::

   TRENC_ECO_CHANGE=tests/cases/eco_resize.tcl make finish NUM_CORES=7
   signoff run signoff/trenc.toml --only routing,lvs,equiv,slack,electrical,clocks,drc --out ...

The change script takes the first buffer or inverter below drive strength 6 on the 20 worst
setup paths. It found the buffer on the worst path, upsized it and moved it to the middle of its
26 loads::

   eco_resize: place5989 (BUFx2_ASAP7_75t_SL) on a path of slack 18.5 ps
   eco_resize: place5989 is BUFx6f_ASAP7_75t_SL instead of BUFx2_ASAP7_75t_SL, moved from 79164 94230 to 69099 102731, 26 loads on net5983

The stage's own repairs (hold of mode ``shift`` at the trace and debug inputs, the clock sinks
over the slew limit) ran as in full-15, so 103 nets changed, 2 more than without the change. The
stage routed them in the scratch session and checked the block with every net regular::

   ECO: round 1, route of 103 nets took 957 s, 1 violations
   ECO: check of (33340, -2000, 149630, 108590) found 8 violations on this round's nets and 557 elsewhere
   ECO: round 2, route of 8 nets took 50 s, 0 violations
   ECO: check of (114850, -2000, 149630, 6560) found 2 violations on this round's nets and 1 elsewhere
   ECO: round 3, route of 4 nets took 58 s, 0 violations
   ECO: check of (133660, -860, 149060, 7130) found 0 violations on this round's nets and 0 elsewhere
   ECO: after, WC worst setup 27.4 ps, worst hold 35.7 ps
   ECO: after, BC worst setup 239.1 ps, worst hold 4.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - full-15, no change
     - with the change
   * - router violations after the stage
     - 0 (three rounds)
     - 0 (three rounds)
   * - sign-off routing, DRC, LVS, equivalence, clocks, electrical
     - pass
     - pass
   * - setup at SS (sign-off)
     - +18.5 ps
     - +27.4 ps
   * - hold at FF (sign-off)
     - +12.0 ps
     - +12.0 ps
   * - wire
     - 380,440 um
     - 380,460 um

The change moved the worst setup slack by 8.9 ps, and the worst path is then another. Sign-off
ran only the groups named above on the changed block, so its verdict is SIGNOFF PARTIAL.

Findings
--------

- The first try of this record started while the release run was in detailed routing. The
  check session, which reads the whole block into the router's checker, reached 27.6 GB and was
  ended by the kernel's out-of-memory killer (``child killed: kill signal``). The check needs
  that much memory free, so the ECO stage should not run beside another large route.
- The router's checker reports hundreds of pairs elsewhere in the block (557 in the first box
  here) that the block's first route left. Sign-off does not count them. The stage counts only
  pairs with a net of its round.
- Round 1 takes about 15 minutes, most of it in the router's 64 iterations against one
  violation with a held net that it cannot move. A net of such a violation is routed again in
  round 2 with the held net, and three rounds were enough each time it ran (full-13 at d2afd80,
  full-15 and this change). Three is the limit, after which the stage stops with an error.
