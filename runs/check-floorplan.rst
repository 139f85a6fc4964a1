check-floorplan: the floorplan check on bad inputs
==================================================

``make check-floorplan`` reads the placed database and the flow settings and holds them to the
floorplan targets: utilization, aspect ratio, macro count, orientation and positions, the
channel widths, halos, rows and cells inside keep-outs, pin edges and layers, macro overlap and
supply connections.

It was seen to fail twice:

- On a copy of the placed database with dictionary way 3 turned R90 and ``rt_stall_req`` moved to
  the south edge, it reported five failures and exited non-zero.
- When the supply test was added, it failed on the real placed database of run place-02::

     check: FAIL place5083/VDD is not on a POWER net
     check: FAIL 4256 supply pins unconnected

  The buffers that global placement adds had no supply connection. The flow now runs
  ``global_connect`` after global placement (``flow/post_place.tcl``), the same run passes, and
  the slack figures of place-02 are unchanged.
