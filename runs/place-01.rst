place-01: first placement of the full design
============================================

The first run took the full RTL (output FIFO of 24 entries) through synthesis, the scan flop
swap, floorplan, macro placement, power grid and global placement on four threads.

Synthesis gave 43,899 cells and global placement 45,616. The placed timing in ``func`` at SS
missed badly on ``clk_core``::

   mode     group                    WNS (ps)     TNS (ps)  failing
   func     clk_core                   -250.5     -22380.0      101
   func     clk_trc                     318.7          0.0        0
   func     clk_dbg                     590.2          0.0        0

The worst path ended at the SI pin of a path-builder flop (``write_target[87]``). The scan swap
script had tied each SDFHx1's SI to the flop's own D net, which doubled the load on the data nets
and added SI setup checks that ``scan_en = 0`` does not switch off, because ASAP7's SDFH timing
arcs on SI are unconditional.

Fix: the swap script ties SI to the flop's own QN until the chains are stitched, and D only where
QN drives nothing. The same run also set the output FIFO depth (see place-02).

Not checked in this run: hold, clock tree, routing.
