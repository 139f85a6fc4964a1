handoff-03: the views of full-15 read back
==========================================

``make readback`` read the hand-off views of full-15 (``build/handoff/`` of the release run's
clean checkout of commit d2afd80) in fresh OpenROAD sessions, one per step and corner, from the
views alone. It ended::

   readback: PASS

The same command on the views of full-13 at the same commit, written before the release run,
gave the same lines.

Abstract and GDS
----------------

::

   readback: abstract 163.066 x 109.484 um, 17853.1 um2
   readback: GDS outline 0.000 0.000 163.066 109.484
   readback: 12 register files in the GDS
   readback: blockage on M1: 0.0 0.0 163.066 109.484
   readback: supply pin VDD on M6, 20 rectangles
   readback: retire order is the lane order, lanes 0 to 3 west to east
   readback: step lef done, 0 misses

The outline is the locked die. Every pin is on its specified edge and layer: the retire port,
``div_phase``, ``rst_core_n``, ``rt_stall_req`` and ``clk_core`` on the north edge on M5 (58.380
to 104.460 um), the trace and debug ports and ``rst_trc_n``, ``rst_dbg_n`` on the south edge on
M5, ``clk_ts`` and ``ts_gray`` on the east edge on M4, and the scan ports and ``test_mode`` on the
west edge on M4. The retire pins run lane by lane from west to east: ``rt_valid[i]``,
``rt_type[2i:2i+1]``, ``rt_taken[i]``, ``rt_target[48i:48i+47]``, with ``rt_stall_req`` between
lanes 1 and 2. The abstract blocks the implant layers and M1 to M7 over the whole outline, so
the register files are covered.

Netlist and parasitics
----------------------

The netlist linked with the kit's cells and the register file's model (49,012 instances, 12
register files); 597 drivers have no parasitics, none of them loaded (tie cells and unloaded
outputs). With the SPEF of each corner and the functional constraints:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
     - sign-off
   * - SS
     - +18.5 ps
     - +35.7 ps
     - +18.5 ps, +35.7 ps
   * - FF
     - +236.5 ps
     - +12.0 ps
     - +236.5 ps, +12.0 ps

The flat step also measures each clock's mean insertion delay, which a parent gives the model's
far clocks as source latency: 269.5, 286.9, 286.9 and 90.5 ps at SS (``clk_core``, ``clk_trc``,
``clk_dbg``, ``clk_ts``) and 159.7, 167.5, 178.1 and 52.3 ps at FF.

Constraints
-----------

Mode ``func`` names 589 objects and creates ``clk_core``, ``clk_trc``, ``clk_dbg`` and ``clk_ts``;
mode ``shift`` names 486 and creates the scan clock with its 18 copies at the clock gates. Each
names only the block's own ports, pins, cells and clocks. Read back at SS, mode ``func`` gives
+18.5 ps setup and +35.7 ps hold, as sign-off. Mode ``shift`` gives::

   readback: shift at SS, worst setup +1499.5 ps at u_debug_link.dbg_out_data[2]$_DFFE_PP_/D
   readback: shift at SS, worst hold -99.4 ps at scan_out[2]

Sign-off reports +1,649.0 ps setup and +93.9 ps hold at ``scan_out[2]`` in that mode. As in
handoff-01, the clocks generated at the packetizer's entry gates start at 0 ps at the gate in a
plain session, and the hold miss at ``scan_out`` is that session's, not the block's.

Timing model
------------

The model was timed at the top against far clocks with the insertion delays above as source
latency, the trace and debug ports with multicycle paths of 2 and 4, and the port budgets of the
functional constraints, and every port's worst slack compared with the flat netlist's. The
table gives the model's slack less the flat slack at the port where the two differ most:

.. list-table::
   :header-rows: 1

   * - interface
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``rt_`` (209 ports)
     - +33.3 (``rt_target[150]``)
     - +44.8 (``rt_target[144]``)
     - +24.7
     - +19.9
   * - ``trc_`` (66)
     - +49.2 (``trc_ready``)
     - +136.6 (``trc_valid``)
     - +32.6
     - +74.7 (``trc_valid``)
   * - ``dbg_`` (43)
     - +37.6
     - +30.0
     - +26.5
     - +13.4
   * - ``ts_`` (64)
     - +19.7
     - +16.7
     - +10.3
     - +8.9
   * - scan (32 and 31)
     - +108.6 (``scan_in[7]``)
     - +48.5
     - +64.4
     - +23.6
   * - ``div_phase``
     - +32.7
     - +45.0
     - +24.9
     - +20.3
   * - resets (3)
     - +253.0 (``rst_trc_n``)
     - not timed
     - +154.5
     - not timed

Worst slack per interface at SS, model against flat: ``rt_`` setup +122.3 against +128.5 ps and
hold +97.1 against +55.1 ps; ``trc_`` hold +94.7 against +104.2 ps; ``dbg_`` hold +83.8 against
+98.0 ps. The largest difference on an interface is 136.6 ps, at the hold check of ``trc_valid``
at SS; the causes are those of handoff-01 (no on-chip variation inside the model, budgets
counted from one register near the mean arrival, one arc per output, bounds that ignore clock
latency). Timed in neither: ``clk_core`` and ``clk_ts``, which carry clock arcs only,
``test_mode`` and ``scan_en``, which mode ``func`` holds at 0, and the 25 reserved or constant
debug bits.
