place-02: FIFO depth 16 and SI tied to QN
=========================================

Cell count and FIFO depth
-------------------------

At 24 entries the first synthesis gave 43,899 cells, and global placement 45,616. The plan
adds about 7,300 hold buffers (SRAM inputs and scan paths) and 4,000 setup, slew, port and clock
buffers on top of logic, so the block was heading for about 55,000 cells against the planned
48,000. One FIFO entry costs about 145 cells, so the depth was set to 16, the smallest the
architecture accepts. The design is still above 48,000 with the depth set: the segment queue
is 13,062 cells against its estimate of 6,000. Nothing was padded or cut.

Cells by unit (hierarchical synthesis, ``make cells``, FIFO 16):

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - cells
   * - ``trenc_segment_queue``
     - 6,000
     - 13,062
   * - ``trenc_packetizer``
     - 10,000
     - 10,903
   * - ``trenc_dictionary``
     - 9,000
     - 9,381
   * - ``trenc_path_builder``
     - 6,000
     - 3,351
   * - ``trenc_timestamp``
     - 800
     - 492 (plus 256 in its synchronizer)
   * - ``trenc_path_buffer``
     - 2,500
     - 488
   * - ``trenc_debug_link``
     - 2,000
     - 233
   * - ``trenc_clock_reset``
     - 200
     - about 30

Flat synthesis gave 42,330 cells (8,745 um2 with the macros) and global placement 44,424, of
which 6.0% are SLVT (placement repair swaps them in; synthesis maps to LVT alone).

Placement
---------

The core is 160.92 x 107.19 um (1.50:1). The dictionary row carries four face-to-face pairs with
15.12 um channels and 1.08 um row halos::

   region             x (um)    width area (um2)     util     rows
   core                 1.08   160.92    17249.0    54.2%    45.8%
   channel_0_1          9.44    15.12      508.0    28.7%    33.6%
   channel_2_3         41.28    15.12      508.0    47.8%    56.0%
   column              64.76    33.56     1127.6    50.5%    54.2%
   channel_4_5        106.68    15.12      508.0    49.3%    57.7%
   channel_6_7        138.52    15.12      508.0    48.5%    56.9%

Timing after global placement, SS, ideal clocks::

   mode     group                    WNS (ps)     TNS (ps)  failing
   func     clk_core                    104.9          0.0        0
   func     clk_trc                     366.3          0.0        0
   func     clk_dbg                     556.4          0.0        0
   func     clk_ts                     4644.8          0.0        0
   func     path delay                  946.1          0.0        0
   shift    clk_scan                   2134.6          0.0        0
   shift    clk_scan (trc gate)        1867.4          0.0        0
   shift    clk_scan (dbg gate)        1949.0          0.0        0

The worst ``clk_core`` path runs from the stage-1 retire registers through the lane decode,
count and closing choice of stage 2 to the target multiplexer (21 cell levels, 7 of them
placement buffers on the 96-bit select fan-out). The next is the dictionary's channel-0 compare
to the stage-6 record register. A run between these two, with the committed RTL before the
packetizer's sync change, gave +56.5 ps, so about 50 ps of the figure is placement spread.

Not run: hold repair, clock tree, routing. The picture is ``place.png``.
