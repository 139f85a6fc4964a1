eco-03: routing the changed nets in a scratch session
=====================================================

In eco-02 the stage routed two changed nets clean with every other net held as special wires,
and then stopped with signal 11 in ``dbITerm::setAccessPoint`` while the router wrote its
access points back to the routed database. This run tried a stage that routes the changed nets
in a second session read from DEF and reads only their new wiring back. It was not shown on
the block, because no routed database of the block could be built, and the stage in the tree
stays as it was after eco-02.

Stage as tried
--------------

A scripted change is named by ``TRENC_ECO_CHANGE``. The test case ``tests/cases/eco_resize.tcl``
takes the first buffer or inverter below drive strength 6 on the 20 worst setup paths whose
output feeds cells, upsizes it to drive strength 6 in its own threshold voltage and moves it to
the middle of its loads, so that its input and output nets must be routed again. It finds the
cell through the timer because instance names change with each rebuild.

After the change, each repair (slew and load, setup, hold) runs only when its kind of miss
remains. Legalization moves only new, resized and moved cells, and every net whose pins changed
loses its wires and gets guides from the incremental global route. The stage then writes the
block as DEF and the guides of the changed nets. A second session reads the kit's LEFs, that
DEF and the guides, holds every other net as special wires and runs ``detailed_route``. In that
session the changed nets are the only regular nets with wires, so it writes them, with any via
that the router added, as a DEF of their own. The stage reads that DEF with
``read_def -floorplan_initialize``, which replaces the wires of the nets that it lists and
leaves every other net alone. ``global_connect``, ``design_is_routed``, ``check_antennas``, the
extraction and the slacks per corner follow.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - tool's lines
     - cause
   * - full-08, full-09
     - ``repair_design`` at global routing took 1,367 s (``Inserted 1031 buffers in 486 nets``),
       then ``[ERROR GRT-0116] Global routing finished with congestion.`` and
       ``Error: global_route.tcl, 121 GRT-0116``
     - The first global route ends with 42 overflows (37 on M6) and is allowed to, but the
       incremental routes after repair are not. Neither run reached detailed routing.
   * - full-08's clock-tree database, global route without the incremental repair
     - ``Took 492 seconds: pin_access``, ``Took 628 seconds: global_route ...``, then the same
       ``GRT-0116`` after power recovery, 19 minutes in
     - The same congestion stops the incremental route after power recovery. There was
       no time left for a detailed route of the block at four threads.
   * - gcd, the flow's example design, at a 1,500 ps clock
     - ``ECO: 4 nets changed``, ``ECO route: 4 changed nets, 428 nets held as special wires``,
       ``ECO route: detailed route took 6 s, 0 violations``,
       ``ECO: route of 4 nets took 7 s, 0 violations, 0 unrouted``
     - The change upsized ``_287_`` from INVx2 to INVx6 and moved it about 0.4 um. The stage ran
       to the end in 8 s, and hold repair added one buffer. A DEF of the result differs from
       the routed database in the wiring of exactly the 4 changed nets (the inverter's two
       and the hold buffer's two).
   * - gcd at its own 310 ps clock (worst setup -785.6 ps)
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_311_/Y' and net
       'net43' at grid (7695, 2565): found route to 1 pins, expected 2``
     - Setup repair rebuffers from the stored global routes, and one of them misses a pin.
   * - gcd with a 25 ps slew limit (457 slew misses)
     - ``repair_design`` stayed in its first iteration for 18 minutes, then
       ``Command terminated by signal 11``
     - Not diagnosed.

With no change script and nothing to repair, the tried stage printed
``ECO: nothing to repair, the routed database is kept`` as before.

Result
------

The scratch session removes the write-back crash of eco-02 and keeps every unchanged net's
wiring as it was, but it was checked on the example design only. On the block it must repeat
pin access for every cell, which took 8 minutes at four threads in the global-route stage. The
repair commands fail in the stage's session on a database that misses timing or slew (RSZ-0074
and signal 11 above), so a change is safe only where the block meets its limits before it.
The reroute stays open, and the stage in the tree is the version of eco-02, which keeps the
routed database when nothing misses.

.. list-table::
   :header-rows: 1

   * - figure (block)
     - before the ECO
     - after the ECO
   * - router violations
     - not measured
     - not measured
   * - worst setup, SS and FF
     - not measured
     - not measured
   * - worst hold, SS and FF
     - not measured
     - not measured
   * - LVS
     - not run
     - not run

Not run
-------

The stage did not run on a routed database of the block, so there are no figures of the block
after a change, no DRC check and no GDS. LVS was not run, because there was no GDS of a changed
block. The congestion that stops global routing was not worked on here.
