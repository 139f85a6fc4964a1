handoff-01: the full-07 views read back
=======================================

``make readback`` reads the hand-off views as a parent would. Each step runs in a fresh OpenROAD
session, one corner per session, with nothing but the views, the kit's cell LEF and Liberty and
the register file's LEF and Liberty. It ran on the views of run full-07 (``HANDOFF_DIR``), with
``READBACK_SDC`` set to ``constraints/trenc_func.sdc`` of commit 225071f, which is unchanged
since 26797a9 and so is the file that full-07 signed off. It took 3.4 minutes at 4 threads and
ended::

   readback: PASS

Abstract and GDS
----------------

::

   readback: abstract 163.066 x 109.484 um, 17853.1 um2
   readback: GDS outline 0.000 0.000 163.066 109.484
   readback: 12 register files in the GDS
   readback: blockage on M1: 0.0 0.0 163.066 109.484
   readback: supply pin VDD on M6, 20 rectangles
   readback: retire order is not the lane order, 133 lane changes west to east

The outline is the locked die. Every one of the 447 signal pins is on its edge in the
specification, on M5 at the north and south edges and on M4 at the east and west edges. The trace
pins lie between x 42.3 and 48.6 um, west of the buffer macros (49.6 to 113.3 um), and the debug
pins between 114.3 and 120.9 um, east of them. The timestamp and scan pins end at y 43.6 um, below
the dictionary row (45.6 um). The abstract blocks the implant layers and M1 to M7 over the whole
outline, so every register file that the GDS places is covered on M1 to M4. The supply pins are
the 20 M6 straps of each rail.

The 209 retire pins lie between x 1.2 and 31.3 um, and ``rt_stall_req`` at 58.6 um. They are not
in lane order. Lanes change 133 times from west to east, and the westmost pins are
``rt_target[101]``, ``rt_target[107]``, ``rt_target[15]`` and ``rt_target[11]``. The step prints
the whole order and does not fail on it.

Netlist, parasitics and constraints
-----------------------------------

The netlist links with the kit's cells and the register file's model (47,815 instances, 12
register files, each with a Liberty cell). Of the 556 drivers without parasitics none drives a
load: they are unconnected outputs and the 15 reserved ``dbg_in_data`` inputs. With the SPEF and
the functional constraints, the flat netlist gives sign-off's figures:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
     - sign-off of full-07
   * - SS
     - +11.9 ps
     - +35.5 ps
     - setup +11.9, hold +35.5 ps
   * - FF
     - +226.2 ps
     - +11.3 ps
     - hold +11.3 ps

The hand-off SDCs name 458 (``func``) and 486 (``shift``) ports, pins, cells, clocks and the
register file's library cell, and each resolves on the netlist. Neither sources a file or names
an object outside the block. Mode ``func`` read back at SS gives +11.9 and +35.5 ps, as sign-off.
Mode ``shift`` gives::

   readback: shift at SS, worst setup +1735.6 ps at u_packetizer.trc_data[61]$_SDFFE_PP0P_/D
   readback: shift at SS, worst hold -103.1 ps at scan_out[2]

Sign-off reports +1811.4 and +86.1 ps at the same two endpoints. The committed shift constraints
read by hand in the same kind of session give the same -103.1 ps, so the hand-off SDC agrees with
them, and the difference lies in the session. In it the clocks generated at the outputs of the
16 packetizer entry gates start at 0 ps at the gate, so a flop behind one launches about 189 ps
earlier than sign-off times it. The cause was not found. A parent that times mode ``shift`` from
these views sees this hold miss at ``scan_out``.

Timing model
------------

A parent netlist holds the model as its only instance. ``clk_core`` and ``clk_ts`` are clocked at
the block's pins and propagated. Each interface is budgeted against a virtual clock with the
block's mean insertion delay of its domain as source latency, which the flat step measures
(``clk_core``, ``clk_trc``, ``clk_dbg``, ``clk_ts``: 271.4, 278.6, 247.6 and 91.7 ps at SS, and
162.3, 163.1, 150.1 and 52.9 ps at FF). The trace and debug ports get multicycle paths of 2 and 4
(hold 1 and 3), and the uncertainties, derates, drivers, loads and exceptions are those of the
functional SDC. Every port's worst slack was then compared with the flat netlist's. The table
gives the model's slack minus the flat slack at the port where the two differ most:

.. list-table::
   :header-rows: 1

   * - interface
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``rt_`` (209 ports)
     - +37.8
     - +45.1
     - +26.2
     - +20.4
   * - ``trc_`` (66)
     - +45.2
     - +130.4 (``trc_valid``)
     - +30.9
     - +73.2 (``trc_valid``)
   * - ``dbg_`` (43)
     - +21.0
     - +13.9
     - +16.3
     - +3.8
   * - ``ts_`` (64)
     - +22.0
     - +18.1
     - +11.4
     - +9.7
   * - scan (32)
     - +106.4 (``scan_in[9]``)
     - +46.0
     - +63.7
     - +22.6
   * - ``div_phase``
     - +33.7
     - +41.0
     - +24.2
     - +18.4
   * - resets (3)
     - +257.2 (``rst_trc_n``)
     - not timed
     - +161.8
     - not timed

The model reads more slack than the flat netlist at every port. The worst port slacks at SS are
+150.7 against +113.5 ps (``rt_`` setup) and +104.1 against +62.3 ps (``rt_`` hold). There are
four causes:

- OpenSTA's ``write_timing_model`` sets the derates aside while it builds the model, so the
  model's checks carry no on-chip variation inside the block.
- The flat budgets count from one register near the mean arrival, at its late arrival for setup
  and its early one for hold (290.6 and 252.2 ps at SS for the register of ``rt_valid[0]``,
  against the mean of 271.4 ps).
- A clock-to-output arc holds the longest path only. ``trc_valid`` leaves through its flop
  (402.8 ps at SS, clock included) or through the reset gating (540.8 ps at 1.44 fF), and the
  model's hold check sees only the longer one.
- The resets and ``scan_in[9]`` are bounded with ``set_max_delay -ignore_clock_latency``. The
  model's check already includes the insertion delay inside the block, which the bound then
  cannot leave out.

27 signal ports have no arc: ``test_mode`` and ``scan_en``, which the functional mode holds at 0,
and the 25 reserved or constant debug bits of the sign-off configuration. The flat netlist times
none of them either. The two clock pins carry only the model's clock tree arcs.

Bad inputs
----------

A copy of the views with the abstract widened to 163.2 um, ``clk_ts`` moved to the north edge,
the arcs of ``rt_valid[0]`` taken out of the slow model and a load set on ``trc_data[99]`` in the
functional SDC gave the lines below. The wider outline also leaves the 64 ``ts_gray`` pins off
the east edge::

   readback: MISS the outline is not the locked die of 163.066 x 109.484 um
   readback: MISS the GDS outline differs from the abstract
   readback: MISS clk_ts is on the north edge on M4, specified east on M4
   readback: step lef done, 68 misses
   readback: MISS rt_valid[0] has a setup path in the netlist and none through the model
   readback: MISS func names ports trc_data[99], which is not in the block
   readback: FAIL in lef model:SS sdc:func

Not checked
-----------

The GDS is read only for its outline and the register-file placements. It is not compared with
the abstract's pin shapes, and DRC and LVS are sign-off's. The model exists for mode ``func``
only. The two SPEF files are the same extraction, because the kit has one rule set. Every path
through a register file rests on its typical-only model and is an estimate.
