===============================
Towanda-TRENC Integration Notes
===============================

You place one ``trenc`` block beside each core of the cluster, with its north
edge facing the core's commit stage and its south edge facing the cluster
funnel. The ports and their behaviour are in *Towanda-TRENC Ports and
Registers*, and the design in *Towanda-TRENC Specification*. This note gives
what you need to place the block, hook it up and close timing and power
around it.

Every figure names the run that made it. Release 1.2 is laid out anew from
synthesis, and its figures come from its release run, release-04, unless a
figure names another run.


Changes in Release 1.2
======================

Release 1.2 is a new layout on Release 1.1's floorplan. The outline, the macro
places and the north and south pin groups are unchanged. The placed cells, the
clock tree, the pin order that the placer chooses inside the debug, east and
west groups, and the port timing are new, so take them from Release 1.2's
views.

The supply pins are now the block's M7 straps, which you reach from M8 (see
`Supply pins and blockages`_). In Release 1.1 they were M6 straps under the
abstract's M7 obstruction, which a parent could not reach.

The debug link no longer holds a word for the trace bus. With
``dbg_out_ready`` at 1, every command completes one ``clk_dbg`` cycle after the
edge that takes its last word, whatever ``trc_ready`` does. Your debug
transport can therefore disable, reprogram, enable and read ``STATUS`` while
the trace funnel is stopped.

An enable takes effect in the core domain only at a ``clk_core`` edge that
ends a cycle in which the segment queue holds at most 14 entries. This wait
happens only after a disable whose END waits in the queue behind a stopped or
slow trace bus. While the enable waits, ``CTRL`` reads 1 and ``STATUS`` bit 1
reads 0, and a disable sent before it takes effect leaves nothing in the
stream. Do not wait for ``STATUS`` bit 1 before you restart a stopped funnel,
because it stays 0 until the queue drains (*Towanda-TRENC Ports and
Registers*, section Requests that meet).

A waiting sync marker is now also placed at a cycle with no segment close, no
anchor, no retire rule error and no disable, ahead of the open segment. A
cycle that closes two segments is always followed by one that closes at most
one, so the stream carries a periodic sync every ``SYNC_PERIOD`` to
``SYNC_PERIOD`` + 2 segments, and a restart sync no later than the next such
cycle while the core goes on retiring branches (*Towanda-TRENC
Specification*, section Sync markers). A decoder that counted on exactly
``SYNC_PERIOD`` segments between syncs must allow the two more.


Changes in Release 1.1
======================

Release 1.1 held the data word of a ``CTRL`` write, with ``dbg_in_ready`` at 0,
while the segment queue held more than 14 entries. Release 1.2 removes that
hold. Release 1.1 was Release 1.0.1's layout with one ECO.


Outline and pins
================

The block is a rectangle of 163.066 x 109.484 um (17,853 um2) with its long
edge north. Its core is 160.866 x 107.19 um, from (1.08, 1.08) um. Every signal
pin is one rectangle on the outline, 0.024 x 0.084 um on M5 at the north and
south edges and 0.084 x 0.024 um on M4 at the east and west edges. Positions
are pin centres in um from the lower left corner: x on the north and south
edges, y on the east and west edges.

North edge
----------

The retire port is one pin group centred on the edge, over the path builder.
Lanes 0 to 3 run from west to east. Within a lane the pins run west to east in
the order ``rt_valid[i]``, ``rt_type[2i]``, ``rt_type[2i+1]``, ``rt_taken[i]``
and ``rt_target[48i]`` to ``rt_target[48i+47]``. The centre group sits between
lanes 1 and 2, with ``clk_core`` on the centre track. The pins are on every
fourth M5 track (0.192 um), with four pitches (0.768 um) between groups. A pin
that would fall on an M5 power strap moves by whole tracks away from the
centre until it is clear, so a step can be up to 0.624 um there.

.. list-table:: North edge, M5, run release-04
   :header-rows: 1
   :widths: 12 52 8 10 10 8

   * - group
     - pins, west to east
     - count
     - first x
     - last x
     - pitch
   * - lane 0
     - ``rt_valid[0]``, ``rt_type[0:1]``, ``rt_taken[0]``,
       ``rt_target[0]`` to ``rt_target[47]``
     - 52
     - 58.380
     - 68.988
     - 0.192
   * - lane 1
     - ``rt_valid[1]``, ``rt_type[2:3]``, ``rt_taken[1]``,
       ``rt_target[48]`` to ``rt_target[95]``
     - 52
     - 69.756
     - 80.364
     - 0.192
   * - centre
     - ``rt_stall_req``, ``div_phase``, ``clk_core`` (81.516),
       ``rst_core_n``
     - 4
     - 81.132
     - 81.708
     - 0.192
   * - lane 2
     - ``rt_valid[2]``, ``rt_type[4:5]``, ``rt_taken[2]``,
       ``rt_target[96]`` to ``rt_target[143]``
     - 52
     - 82.860
     - 93.036
     - 0.192
   * - lane 3
     - ``rt_valid[3]``, ``rt_type[6:7]``, ``rt_taken[3]``,
       ``rt_target[144]`` to ``rt_target[191]``
     - 52
     - 93.804
     - 104.460
     - 0.192

South edge
----------

The trace pins lie west of the buffer macros and the debug pins east of them,
on adjacent M5 tracks. The placer orders the pins inside each group, and the
abstract gives every position.

.. list-table:: South edge, M5, run release-04
   :header-rows: 1
   :widths: 12 52 8 10 10 8

   * - group
     - pins, west to east
     - count
     - first x
     - last x
     - pitch
   * - trace
     - ``rst_trc_n``, ``trc_valid``, ``trc_ready``, then ``trc_data``
       bits 9 to 6, 63 to 60, 5, 59 to 50, 4, 49 to 40, 3, 39 to 30, 2,
       29 to 20, 1, 19 to 10 and 0
     - 67
     - 42.252
     - 48.588
     - 0.096
   * - debug
     - ``dbg_in_*``, ``dbg_out_*`` and ``rst_dbg_n`` as placed, with the
       reserved ``dbg_in_data[16]`` to ``dbg_in_data[30]`` at the east end
     - 69
     - 114.348
     - 120.876
     - 0.096

East and west edges
-------------------

Both side groups lie in the south band, below the dictionary macros, which
start at y 45.648 um. The pin placer orders these pins inside their bands by
wire length to the placed cells, so they follow placement and differ from
release to release.

.. list-table:: East and west edges, M4, run release-04
   :header-rows: 1
   :widths: 12 52 8 10 10 8

   * - edge
     - pins, south to north
     - count
     - first y
     - last y
     - pitch
   * - east
     - ``clk_ts`` (23.244) and ``ts_gray`` as placed
     - 65
     - 16.908
     - 43.596
     - 0.096 or more
   * - west
     - ``scan_out`` bits 12, 0, 10, 9, 5, 3, 14, 1, 6, 2, 4, 13, 7, 8,
       11 and 15
     - 16
     - 5.004
     - 13.740
     - 0.096 or more
   * - west
     - ``test_mode``
     - 1
     - 32.556
     - 32.556
     -
   * - west
     - ``scan_in`` bits 9 to 1, 15 to 10 and 0, then ``scan_en``
     - 17
     - 42.060
     - 43.596
     - 0.096


Supply pins and blockages
-------------------------

``VDD`` and ``VSS`` are the block's top straps, on M7. They run north to south
over the height of the core in pairs, one ``VDD`` and one ``VSS`` strap
0.096 um apart, each 0.288 um wide. The pairs repeat every 10.88 um (170 M7
tracks) across the core, and every strap is joined by vias to the M6 straps
below it. These are the values that ``flow/pdn.tcl`` builds the grid with.
Every strap is one rectangle of its pin in the abstract, so take the number of
pairs, the net of each strap and its exact extent from the abstract of the
release that you integrate. The M6 and lower straps are not pins.

In run release-04 there are 15 pairs. Each strap runs from y 1.071 to
108.279 um. The first ``VSS`` strap lies at x 3.584 to 3.872 um with its
``VDD`` strap at 3.968 to 4.256 um, and the last pair at 155.904 to 156.192 um
(``VSS``) and 156.288 to 156.576 um (``VDD``).

Connect your grid on M8. Run M8 straps across the block and land V7 vias on
the M7 straps where they cross them. A V7 cut with its M7 enclosure fits
anywhere along a strap, so the M8 positions are free within your own grid's
rules.

The abstract blocks the implant layers and M1 to M7 over the whole outline,
except on M7 inside the supply pin rectangles. The only M7 metal inside those
rectangles is the strap itself, and the block's own M7 signal and clock wires
keep their spacing from the straps. No signal of yours may use M7 or any layer
below it over the block, so you cross the block on M8 and above.

The supply step of ``make readback`` reads the abstract as a parent would and
fails when a supply net has no pin rectangle on which a V7 cut with its M7 and
M8 enclosures lies clear of every obstruction.


Clocks
======

Drive ``clk_core`` (900 MHz) from the cluster's core clock. The block makes
``clk_trc`` (2:1) and ``clk_dbg`` (4:1) itself with clock gates on
``clk_core``, and its trees are built to an insertion delay of at most 350 ps
on ``clk_core`` and 420 ps on the divided clocks, to match the core's tree.
``clk_ts`` (100 MHz) is asynchronous to the rest. Drive ``ts_gray`` from the
SoC counter in Gray code, launched on ``clk_ts``.

Divider phase
-------------

Drive ``div_phase`` from the cluster's clock divider, registered on the core
clock. It must be high in the core cycle that ends at a common rising edge of
the cluster's core/2 and core/4 clocks, once in every four cycles, from power
on. Take edge n as the ``clk_core`` edge that samples ``div_phase`` high. The
block's ``clk_trc`` then rises at edges n+2, n+4 and every second edge after,
and ``clk_dbg`` at n+4, n+8 and every fourth edge after, so they rise together
with the funnel's core/2 clock and the debug host's core/4 clock. The phase
holds in any order of reset release. Never change it while the trace or debug
domain is out of reset, because that shortens a divided clock cycle.

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's registers.
When you time the block's timing model against a clock that stands for the far
side (the core, the funnel, the debug host or the counter), give that clock
the mean insertion delay of the block's own domain as source latency. In a
parent that clocks both sides from one tree, balance the far registers to the
block's ``clk_core`` pin plus that delay.

.. list-table:: Insertion delay in ps, run release-04
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - clock
     - SS, source latency
     - SS, registers
     - FF, source latency
     - FF, registers
   * - ``clk_core``
     - 261.8
     - 269.9 to 292.2
     - 158.4
     - 161.8 to 178.5
   * - ``clk_trc``
     - 270.9
     - 273.4 to 316.9
     - 161.1
     - 160.8 to 194.5
   * - ``clk_dbg``
     - 259.3
     - 275.6 to 277.0
     - 161.9
     - 171.8 to 173.0
   * - ``clk_ts``
     - 93.1
     - 100.7 to 102.6
     - 54.3
     - 58.1 to 59.9

The register ranges come from the clock report (``make clock-report``), which
takes the late arrival at every clock pin with the SDC's derates. The source
latency is the mean arrival that the port budgets count from, as the flat
netlist gives it with its parasitics in a fresh timing session (the flat step
of ``make readback``). The register files' clock pins are listed apart: the
latest, on ``clk_trc``, is at 327.5 ps at SS, which is the insertion delay that
the clock report holds to 420 ps.


Resets
======

The three active-low resets (``rst_core_n`` on the north edge, ``rst_trc_n``
and ``rst_dbg_n`` on the south edge) may be asserted and released at any time
and in any order, with no relation to the clocks. Each must stay low for at
least four periods of its own domain clock, and the clocks must run during the
reset. The divided clocks run only after ``div_phase`` has been sampled high,
so ``div_phase`` must have been high at least once before the minimum low time
of ``rst_trc_n`` or ``rst_dbg_n`` begins to count. You can reset one domain
alone, for example the trace domain from the funnel, without losing the other
domains' state. What each reset clears is given in *Towanda-TRENC
Specification*, section Resets.

At power-on, hold all three low together for at least the minimum time of
each, with ``clk_core`` running and ``div_phase`` high once in every four
cycles. ``rst_dbg_n`` must fall no later than ``rst_core_n`` rises, so that the
core domain never traces with the power-on value of the enable register.

The tester holds all three resets inactive (high) through scan shift. The shift
constraints assume it, and a reset pulse during shift would corrupt the chains.


Port budgets
============

Each budget is the external delay at the port, counted from the mean clock
arrival at the block's registers of that clock. Every minimum delay is 0, every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. Setup
uncertainty is 3% of the clock period and hold uncertainty 8 ps, with derates
of 0.95 and 1.05 (0.90 and 1.10 on the register files).

.. list-table:: Mode ``func``
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - interface
     - ports
     - clock
     - in (ps)
     - out (ps)
   * - retire port
     - ``rt_valid``, ``rt_type``, ``rt_taken``, ``rt_target`` in,
       ``rt_stall_req`` out
     - ``clk_core``
     - 722
     - 722
   * - phase
     - ``div_phase``
     - ``clk_core``
     - 555.5
     -
   * - trace bus
     - ``trc_ready`` in, ``trc_valid`` and ``trc_data`` out
     - ``clk_trc``
     - 1000
     - 1000
   * - debug link
     - ``dbg_in_valid``, ``dbg_in_data``, ``dbg_out_ready`` in,
       ``dbg_in_ready``, ``dbg_out_valid``, ``dbg_out_data`` out
     - ``clk_dbg``
     - 1780
     - 1780
   * - timestamp
     - ``ts_gray``
     - ``clk_ts``
     - 5000
     -
   * - test ports, held static
     - ``test_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 555.5
     - 555.5
   * - resets
     - ``rst_core_n``, ``rst_trc_n``, ``rst_dbg_n``
     - none
     - 1111, 2222, 4444
     -

The retire port budgets are 65% of the core period, because the commit stage
drives the port late. ``rt_stall_req`` leaves straight from a flop, and you
must register it in the core within the remaining 389 ps. The resets are
asynchronous and reach only their two-flop synchronizers, so each is bounded
by one period of its own domain from the pin, with the clock latency ignored,
and has no hold check. ``test_mode`` and ``scan_en`` are held at 0 in this mode.

In mode ``shift`` every port, the tester's and the functional ones alike, has
a budget of 2500 ps in and out against the 200 MHz scan clock applied at
``clk_core``.


Timing model
============

The Liberty models (``trenc_ss.lib`` and ``trenc_ff.lib``) cover mode
``func``. A timing model can only name clocks at the block's ports, so every
arc of the trace and debug ports refers to ``clk_core``, traced through the
block's clock gates. The block launches and captures these ports only at
divided-clock edges, which ``div_phase`` aligns with your core/2 and core/4
clocks. You therefore give them a multicycle path against ``clk_core`` of 2
(trace) and 4 (debug) for setup, and of 1 and 3 for hold, so that hold is
checked at the launch edge. Clock ``clk_core`` and ``clk_ts`` at the block's
pins and propagate them, since the model's arcs include the block's own tree.

The example below times the model alone in a parent whose ports are the
block's, with one clock for each far side. Its source latencies are the SS
figures of the table above, from the same run.

.. code-block:: tcl

   create_clock -name clk_core -period 1111 [get_ports clk_core]
   create_clock -name clk_ts -period 10000 [get_ports clk_ts]
   set_propagated_clock [get_clocks {clk_core clk_ts}]

   # Far sides, rising with clk_core at time 0
   create_clock -name core_far -period 1111
   create_clock -name trace_far -period 2222 -waveform {0 555.5}
   create_clock -name debug_far -period 4444 -waveform {0 555.5}
   create_clock -name timestamp_far -period 10000
   set_clock_latency -source 261.8 [get_clocks core_far]
   set_clock_latency -source 270.9 [get_clocks trace_far]
   set_clock_latency -source 259.3 [get_clocks debug_far]
   set_clock_latency -source 93.1 [get_clocks timestamp_far]

   # Trace bus
   set_input_delay -clock trace_far -max 1000 [get_ports trc_ready]
   set_input_delay -clock trace_far -min 0 [get_ports trc_ready]
   set_output_delay -clock trace_far -max 1000 [get_ports {trc_valid trc_data[*]}]
   set_output_delay -clock trace_far -min 0 [get_ports {trc_valid trc_data[*]}]

   # The model times the trace ports at every clk_core edge, but the block
   # moves them only at clk_trc edges, so setup spans two core periods and
   # hold stays at the launch edge.
   set_multicycle_path -setup -end 2 -from [get_clocks trace_far] -to [get_clocks clk_core]
   set_multicycle_path -hold -end 1 -from [get_clocks trace_far] -to [get_clocks clk_core]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks trace_far]
   set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks trace_far]

   # Debug link, moved only at clk_dbg edges
   set_multicycle_path -setup -end 4 -from [get_clocks debug_far] -to [get_clocks clk_core]
   set_multicycle_path -hold -end 3 -from [get_clocks debug_far] -to [get_clocks clk_core]
   set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_clocks debug_far]
   set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks debug_far]

   # Resets, asynchronous into their synchronizers
   set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
   set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_trc_n]
   set_max_delay 4444 -ignore_clock_latency -from [get_ports rst_dbg_n]
   set_false_path -hold -from [get_ports {rst_core_n rst_trc_n rst_dbg_n}]

   # Test ports off
   set_case_analysis 0 [get_ports {test_mode scan_en}]

The debug ports get their budgets against ``debug_far`` in the same way, the
retire port and ``div_phase`` against ``core_far`` and ``ts_gray`` against
``timestamp_far``. Uncertainties, derates, drivers and loads are those of the
port budgets above, with the setup uncertainty of ``trace_far`` and
``debug_far`` applied on the paths into the block.

The model and the flat netlist were compared port by port, at SS and FF, by
the model and flat steps of ``make readback`` in run release-04. The largest
difference on a functional interface was 199.7 ps, at the hold check of
``trc_valid`` at SS (the model reads more slack), 110.7 ps at the setup check
of ``scan_in[12]`` at SS, and 231.8 ps at the bound of ``rst_trc_n``. At SS the
model's worst retire port setup slack was +123.7 ps against +137.2 ps flat, and
its worst retire hold slack +86.9 ps against +50.5 ps flat. The model carries
no on-chip variation inside the block, and a clock-to-output arc keeps only the
longest path through the block. Close your final timing on the netlist with its
parasitics, or keep that margin. The 25 reserved or constant debug bits,
``test_mode`` and ``scan_en`` have no arcs.

.. list-table:: Worst slack in ps at the ports with the budgets above, flat
   netlist (model in brackets), run release-04
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - retire port, ``rt_`` (209)
     - +137.2 (+123.7)
     - +50.5 (+86.9)
     - +239.2 (+231.6)
     - +18.1 (+34.8)
   * - ``div_phase``
     - +348.3 (+383.5)
     - +55.1 (+91.4)
     - +427.8 (+452.6)
     - +19.5 (+36.4)
   * - trace bus, ``trc_`` (66)
     - +579.7 (+628.6)
     - +83.2 (+76.2)
     - +835.4 (+866.4)
     - +37.8 (+36.7)
   * - debug link, ``dbg_`` (43)
     - +1,964.9 (+1,997.9)
     - +97.1 (+89.0)
     - +2,233.0 (+2,255.2)
     - +47.6 (+45.5)
   * - timestamp, ``ts_gray`` (64)
     - +4,551.3 (+4,570.8)
     - +49.6 (+66.1)
     - +4,619.8 (+4,630.5)
     - +18.1 (+27.1)
   * - scan ports (32 setup, 31 hold)
     - +151.4 (+262.1)
     - +42.2 (+76.3)
     - +303.4 (+369.2)
     - +16.4 (+33.4)
   * - resets (3)
     - +1,053.5 (+1,281.7)
     - not timed
     - +1,080.7 (+1,225.5)
     - not timed


Scan
====

Scan uses 16 chains of ``SDFHx1`` flops, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after global placement. The flops are taken by clock tree
in the order timestamp, trace, debug, core, and then cut into chains that
differ by at most one flop, so only the chains at the joins change tree. The
chains whose outputs lie furthest south take the first flops. Within a chain
the flops of each tree are stitched in a serpentine toward the next tree. No
chain ends on a timestamp capture flop, and no synchronizer's first stage ends
a chain or feeds a lockup latch. A ``DLLx1`` lockup latch, open while the
launching clock is low, sits wherever a chain passes from one tree to the
next. Each chain ends in a buffer at its ``scan_out`` pin. The flop has only an
inverted output, so a chain of an odd length inverts the shifted data and one
of an even length does not.

To shift, hold ``test_mode`` and ``scan_en`` at 1, hold the resets as given in
`Resets`_ and apply the scan clock, at up to 200 MHz, at ``clk_core``. In this
mode every clock gate is open and the timestamp register takes ``clk_core``.
Hold ``test_mode`` at 0 in functional operation.

A chain's length follows the flop count and its membership follows placement.
The table is the chain report of run release-04, which ``make scan-flush`` checks
by shifting a pattern through every chain of the final netlist.

.. list-table:: Scan chains, run release-04
   :header-rows: 1
   :widths: 15 25 25 35

   * - chain
     - flops
     - lockup latches
     - data at ``scan_out``
   * - 0
     - 453
     - 0
     - inverted
   * - 1 to 4
     - 452 each
     - 0
     - not inverted
   * - 5
     - 452
     - 2
     - not inverted
   * - 6 to 8
     - 452 each
     - 0
     - not inverted
   * - 9 and 10
     - 453 each
     - 0
     - inverted
   * - 11
     - 452
     - 0
     - not inverted
   * - 12
     - 453
     - 1
     - inverted
   * - 13 to 15
     - 452 each
     - 0
     - not inverted

Power
=====

Static IR drop inside the block is held to 3% of 0.63 V per rail (18.9 mV),
assuming 3 mW for each of the 12 register files. This is the block's share
only. Your grid adds its own drop in series, so budget it separately.

.. list-table:: Power and IR drop, run release-04
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power on the testbench's sustained workload, typical corner
     - 105.2 mW, of which 90.9 mW in the register files and 6.4 mW in the
       clock network (sign-off's power analysis)
   * - static IR drop, worst rail, at that power, fed over the 15 M7 pin
       straps of each net
     - 7.60 mV on ``VDD`` and 7.90 mV on ``VSS``, which sign-off counts as
       1.09% and 1.13% of its 0.7 V supply


Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow. Each Liberty corner is written in an OpenROAD session of
its own, which loads only that corner's cells, so that the fast model never
takes the slow corner's delays. ``make readback`` reads them back as a parent
would, one session per step and corner.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - view
     - contents
     - make target
   * - GDS
     - routed layout (``trenc.gds``), with the register files as empty cells
       because the kit ships no layout for them
     - ``make gds``
   * - LEF
     - abstract with pins and blockages (``trenc.lef``)
     - ``make lef``
   * - Liberty
     - timing models at SS and FF (``trenc_ss.lib``, ``trenc_ff.lib``)
     - ``make liberty``
   * - netlist
     - final Verilog netlist with scan, without taps and fillers (``trenc.v``)
     - ``make netlist``
   * - SPEF
     - extracted parasitics (``trenc_ss.spef``, ``trenc_ff.spef``), the same
       extraction twice, because the kit has one set of rules
     - ``make spef``
   * - SDC
     - constraints for mode ``func`` and mode ``shift``
     - ``make sdc``
   * - clock report
     - insertion delay, skew and the skew between ``clk_core`` and each
       divided clock at the flops that exchange data, per corner
       (``trenc_clock_skew_ss.rpt``, ``trenc_clock_skew_ff.rpt``)
     - ``make clock-report``

In mode ``func`` the constraints define ``clk_core``, the two divided clocks
as generated clocks on the gate outputs, and ``clk_ts`` as asynchronous to all
of them. In mode ``shift`` every clock is the 200 MHz scan clock applied at
``clk_core``, with a copy of it at the output of every clock gate. Every
timing exception in the project's SDC has a written reason. The hand-off SDCs
are written by the timer from them, so they carry the resolved port budgets
but not the comments.

Note that in an OpenROAD or OpenSTA session of your own, mode ``shift`` shows
a hold miss at some ``scan_out`` pins (-93.4 ps at ``scan_out[12]`` at SS in
run release-04, where sign-off's worst scan output hold at SS is +96.4 ps, at
the same pin). The case analysis that holds ``test_mode`` at 1 disables the arc
through each clock gate, so the scan clock copies at the gate outputs start at
0 ps and lose the tree delay ahead of the gates.


Figures
=======

The figures below come from run release-04, the routed block with extracted
parasitics, whose sign-off ended SIGNOFF PASS at commit 732cdff. The limits
are those of *Towanda-TRENC Specification*.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - figure
     - target
     - run release-04
   * - die outline
     - about 1.5:1
     - 163.066 x 109.484 um
   * - utilization of the core, macros and taps included
     - 54% at start
     - 59.8% after routing
   * - placed cells
     - about 48,000
     - 50,509 (44,981 after synthesis)
   * - output FIFO depth
     - 16 to 28 entries
     - 16 entries
   * - SLVT share
     - 25% at most
     - 0.58%
   * - setup slack, ``func``, SS
     - 0 ps or more
     - +28.6 ps
   * - hold slack, ``func``, SS, TT and FF
     - 0 ps or more
     - +35.1, +19.4 and +8.8 ps
   * - setup and hold slack, ``shift``
     - 0 ps or more
     - +1,760.9 ps setup, hold as in ``func``
   * - skew between ``clk_core`` and ``clk_trc``, ``clk_dbg`` at exchanging
       flops
     - 80 ps at most
     - 10.6 and 12.1 ps at SS, 8.6 and 6.3 ps at FF
   * - static IR drop per rail
     - 3% at most
     - 1.13%
   * - branches per core cycle, workload run
     - 4
     - 4.000
   * - beats per ``clk_trc`` cycle, saturated
     - 1
     - 1.000

Every figure that rests on a path, a pin or the power of a register file is an
estimate, because the register file has a typical-only timing model and no
layout. That covers the setup and hold slacks, the timing model's arcs through
the register files, the power, of which the register files make up most, and
the IR drop, which assumes 3 mW for each of them.
