handoff-02: no views of full-08 or full-09 to read back
=======================================================

This read-back was to take the views of the final run, full-08 (retire pins on every eighth M5
track) or full-09 (every fourth track). Neither run wrote views. Both stopped in the global
routing stage, after the incremental route that follows repair::

   [INFO RSZ-0038] Inserted 1031 buffers in 486 nets.
   Took 1367 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

Run full-09 ended the same way, after ``Inserted 980 buffers in 434 nets``. No final run was
chosen, so ``make readback`` ran on the hand-off folder of full-08 and every step failed on its
first view::

   Error: readback.tcl, 520 readback: /var/cache/trenc/build/full08/handoff/trenc.lef is missing
   readback: FAIL in lef flat:SS flat:FF model:SS model:FF sdc:func sdc:shift

Nothing was compared, and there is no model-versus-flat difference at SS or FF for these runs.
The last figures of that kind are those of handoff-01, on the views of full-07.

Abstract of the placed pins
---------------------------

The pins are placed in the floorplan stage and stay where they are, so the abstract of each
run's clock-tree database already has its final pins. ``flow/handoff_lef.tcl`` wrote that
abstract for both runs, and the ``lef`` step of the read-back ran on it with a stand-in GDS,
which held only the die outline and the 12 register-file placements taken from the same
database. For full-08 it gave::

   readback: abstract 163.066 x 109.484 um, 17853.1 um2
   readback: 12 register files in the GDS
   readback: supply pin VDD on M6, 20 rectangles
   readback: pins rt_target      north M5 192 at 36.780 to 127.212 um
   readback: retire order is the lane order, lanes 0 to 3 west to east
   readback: step lef done, 0 misses

and for full-09 the same lines with its own positions.

Every pin is on its edge and layer, the trace and debug pins lie either side of the buffer
macros (49.626 to 113.306 um), and the side pins lie below the dictionary row (45.648 um). The
south, east and west pins of the two runs are identical. The north edge differs only in pitch:

.. list-table::
   :header-rows: 1

   * - figure
     - full-08
     - full-09
   * - retire pitch
     - 0.384 um (8 tracks)
     - 0.192 um (4 tracks)
   * - lane 0 first pin to lane 3 last pin
     - 35.244 to 127.212 um
     - 58.380 to 104.460 um
   * - centre group, ``rt_stall_req`` to ``rst_core_n``
     - 80.748 to 81.900 um
     - 81.132 to 81.708 um
   * - ``clk_core``
     - 81.516 um
     - 81.516 um

The lane-order check was wrong
------------------------------

With the committed script the same step missed on both abstracts::

   readback: MISS retire order is not the lane order, 3 lane changes west to east

The check compared the west-to-east list of (lane, bus) pairs with the list sorted by lane and
then by bus. ``lsort`` is stable, so the last key sorted is the first in order, and the list it
built put every ``rt_valid`` pin first, whatever the order on the edge. A lane-ordered port
could therefore never pass. ``flow/readback.tcl`` now sorts by bit, then bus, then lane, and so
also checks the bit order within each lane (``rt_type`` low bit first, ``rt_target`` bit 0
first).

.. list-table::
   :header-rows: 1

   * - abstract
     - committed check
     - corrected check
   * - full-08, clock-tree database
     - 1 miss
     - 0 misses
   * - full-09, clock-tree database
     - 1 miss
     - 0 misses
   * - full-08 with ``rt_target[100]`` and ``rt_target[101]`` swapped
     - 1 miss
     - 1 miss

Shift-mode hold at the scan outputs
-----------------------------------

handoff-01 found -103.1 ps at ``scan_out[2]`` in a fresh session, against +86.1 ps at sign-off.
The cause is the case analysis that holds ``test_mode`` at 1, and with it the test enable of
every clock gate. OpenSTA 3.1.0 and OpenROAD 26Q2 then disable the arc through the gate::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 22.00:23.88

The shift constraints create a copy of the scan clock at every gate output. With no enabled arc
to the gate, the copy finds no source path and starts at 0 ps at the gate, so every flop behind
a gate launches as early as the whole tree ahead of the gate. On the netlist of full-08's
clock-tree database at SS, without parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - ``test_mode`` held at 1
     - ``test_mode`` not held
   * - clock arrival at the output of ``u_trc_gate``
     - 0.0 ps
     - 32.6 ps
   * - clock arrival at the output of ``u_entry_gate[0]``
     - 0.0 ps
     - 130.4 ps
   * - hold at ``scan_out[2]``, from ``u_packetizer.entry[7].value_q[52]``
     - -37.8 ps
     - +71.4 ps

The launching flop of ``scan_out[2]`` sits behind a packetizer entry gate in full-08, as it did in
full-07, where the routed difference was 189.2 ps (-103.1 against +86.1 ps). Why sign-off keeps the latency was not looked into. A parent that
times mode ``shift`` from the hand-off SDC sees this miss. The integration notes now say so.

Not checked
-----------

The netlist, the parasitics, the two timing models and both hand-off SDCs were not read back,
because no run wrote them. The GDS was a stand-in, so the ``lef`` step checked the pins,
blockages and outline of the abstract only. The stand-in's register-file boxes come from the
database and not from a GDS. The shift-mode figures above come from a database without a routed
tree and parasitics, and the fix of the shift constraints is not made here.
