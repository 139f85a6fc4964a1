===============================
Towanda-TRENC Integration Notes
===============================

You place one ``trenc`` block beside each core of the cluster, with its north
edge facing the core's commit stage and its south edge facing the cluster
funnel. This note gives what you need to hook it up and to close timing and
power around it. The ports and their behaviour are in *Towanda-TRENC Ports and
Registers*, and the design in *Towanda-TRENC Specification*.


Clocks
======

Drive ``clk_core`` (900 MHz) from the cluster's core clock on the north edge.
The block makes ``clk_trc`` (2:1) and ``clk_dbg`` (4:1) itself with clock
gates on ``clk_core``. Its trees are built to an insertion delay of at most
350 ps on ``clk_core`` and 420 ps on the divided clocks, to match the core's
tree, so you balance the cluster's core/2 and core/4 clocks at the funnel and
the debug host to the same figures.

Drive ``div_phase`` from the cluster's clock divider, registered on the core
clock. It must be high in the core cycle that ends at a common rising edge of
the cluster's core/2 and core/4 clocks, once in every four cycles, from power
on. The divided clocks then rise at exactly those edges, in any order of reset
release. Do not change the phase while the trace or debug
domain is out of reset.

``clk_ts`` (100 MHz) enters on the east edge and is asynchronous to the rest.
Drive ``ts_gray`` from the SoC counter in Gray code, launched on ``clk_ts``.


Resets
======

The three active-low resets (``rst_core_n`` on the north edge, ``rst_trc_n``
and ``rst_dbg_n`` on the south edge) may be asserted and released at any time
and in any order, with no relation to the clocks. Each must stay low for at
least four periods of its own domain clock, and the clocks must run during the
reset. The divided clocks run only after ``div_phase`` has been sampled high,
so ``div_phase`` must have been high at least once before the minimum low time
of ``rst_trc_n`` and ``rst_dbg_n`` begins to count. You can reset one domain
alone, for example the trace domain from the funnel, without losing the other
domains' state.


Port budgets
============

Budgets count from the mean clock arrival at the block's registers. Every
minimum delay is 0, every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 38 12 10 10 10

   * - interface
     - ports
     - clock
     - edge
     - in (ps)
     - out (ps)
   * - retire port
     - ``rt_valid``, ``rt_type``, ``rt_taken``, ``rt_target``,
       ``rt_stall_req``
     - ``clk_core``
     - north
     - 722
     - 722
   * - phase
     - ``div_phase``
     - ``clk_core``
     - north
     - 555
     -
   * - trace bus
     - ``trc_valid``, ``trc_data``, ``trc_ready``
     - ``clk_trc``
     - south
     - 1000
     - 1000
   * - debug link
     - ``dbg_in_*``, ``dbg_out_*``
     - ``clk_dbg``
     - south
     - 1780
     - 1780
   * - timestamp
     - ``ts_gray``
     - ``clk_ts``
     - east
     - 5000
     -
   * - scan (mode ``shift``)
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - scan clock
     - west
     - 2500
     - 2500

The retire port budgets are 65% of the core period because the commit stage
drives the port late. ``rt_stall_req`` leaves straight from a flop, and you
must register it in the core within the remaining 389 ps. The trace bus and
debug link ports are timed against the divided clocks, so the funnel and the
debug host must capture them on their own aligned core/2 and core/4 clocks.


Scan
====

Scan uses 16 chains of ``SDFHx1`` flops, stitched by location after placement,
with a lockup latch where a chain changes clock tree. The flop has only an
inverted output, so each chain inverts an odd or even number of times. The
chains are not stitched yet. The flops are swapped to ``SDFHx1`` at the
floorplan, and until stitching each flop's scan input is tied to its own
output, or to its data input where that output drives nothing. Hold
``test_mode`` at 1 and ``scan_en`` at 1 to shift at up to 200 MHz, with the
scan clock applied at ``clk_core``. In this mode every clock gate is open and
the timestamp register takes ``clk_core``. Hold ``test_mode`` at 0 in
functional operation.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - chains
     - 16
   * - flops per chain
     - not yet known, chains not stitched
   * - inversion parity of each chain
     - not yet known, chains not stitched


Power
=====

The block's supply pins sit on the top straps of its grid (M5 and M6 straps
over M1 and M2 followpins). Static IR drop inside the block is held to 3% of
0.63 V per rail (18.9 mV), assuming 3 mW for each of the 12 SRAM macros. This
is the block's share only. The chip grid adds its own drop in series, so you
budget it separately. The activity for a power estimate comes from the
testbench's sustained workload run.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - view
     - contents
     - make target
     - status
   * - GDS
     - routed layout
     - ``make gds``
     - planned
   * - LEF
     - abstract with pins and blockages
     - ``make lef``
     - planned
   * - Liberty
     - timing model at SS and FF
     - ``make liberty``
     - planned
   * - netlist
     - final Verilog netlist with scan
     - ``make netlist``
     - planned
   * - SPEF
     - extracted parasitics
     - ``make spef``
     - planned
   * - SDC
     - constraints for mode ``func`` and mode ``shift``
     - ``make sdc``
     - planned

In mode ``func`` the constraints define ``clk_core``, the two divided clocks
as generated clocks on the gate outputs, and ``clk_ts`` as asynchronous to all
of them. In mode ``shift`` every clock is the 200 MHz scan clock applied at
``clk_core``. Every timing exception in them has a written reason.

None of these views is built yet. The views are produced from the best routed
database, and the README states whether the block is signed off.


Figures
=======

The measured figures below come from run place-02 (commit c7d8811), which
reached global placement with ideal clocks. The slack rests on the
typical-only SRAM timing view and is an estimate. Hold repair, the clock tree,
routing and sign-off have not been run. *Towanda-TRENC Specification*, section
Sizes and margins, gives the figures by unit and by region.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - figure
     - target
     - measured
   * - core outline
     - about 1.5:1
     - 160.92 x 107.19 um (1.50:1)
   * - utilization
     - 54% at start
     - 54.2% after global placement
   * - cells
     - about 48,000
     - 44,424 after global placement (42,330 after synthesis)
   * - output FIFO depth
     - 16 to 28 entries
     - 16 entries
   * - SLVT share
     - 25% at most
     - 6.0% after global placement
   * - setup slack, ``func``, SS
     - 0 ps or more
     - +104.9 ps on ``clk_core`` after global placement, estimate
   * - setup slack, ``shift``, SS
     - 0 ps or more
     - +1,867.4 ps after global placement, estimate
   * - hold slack, every mode, FF
     - 0 ps or more
     - not yet run
   * - inter-clock skew at exchanging flops
     - 80 ps at most
     - not yet run
   * - static IR drop per rail
     - 3% at most
     - not yet run
   * - branches per core cycle, workload run
     - 4
     - not yet measured
   * - beats per ``clk_trc`` cycle, saturated
     - 1
     - not yet measured
