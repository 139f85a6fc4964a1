eco-06: the change of S10 as an ECO on the released layout
==========================================================

Release 1.1 carries the hold of ``CTRL`` writes (design review S10, runs bench-03) into Release
1.0.1's routed database with a scripted ECO instead of a new implementation. These two trials ran
``make release-eco`` on the final database of run full-20, whose final DEF and netlist have the
checksums of Release 1.0.1's (``eco/release-1.0.1.md5``), at four threads, in a copy of the
working tree. The release run itself is release-03.

The change
----------

A synthesis of the new RTL puts the change into the next value of ``in_ready_q``: the data word
of a ``CTRL`` write is next (next ``expect_data_q`` 1 and next ``address_q`` 0x01), ``occupied_q[14]``
is 1, and no response is being held. ``eco/ctrl_hold.tcl`` finds the registers by their RTL names,
takes the next values from their D pins and adds five cells:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - cell
     - master
     - function
   * - ``eco_s10_room_buffer``
     - BUFx4
     - QN of ``occupied_q[14]`` (queue room), beside the register near the north edge, so that the
       long wire to the debug link stays off the queue's own net
   * - ``eco_s10_address_or``
     - OR5x1
     - next ``address_q`` bits 7 to 3
   * - ``eco_s10_write_nand``
     - NAND2x1
     - not (next ``address_q[0]`` and next ``expect_data_q``)
   * - ``eco_s10_release_or``
     - OR5x1
     - release: not a ``CTRL`` data word next, or room in the queue
   * - ``eco_s10_ready_gate``
     - OA21x2
     - (release or response held) and the old next value, into D of ``in_ready_q``

In the new synthesis the AND3 that formed the old next value became an AND4, whose new input is
an OR3 of the room, the held response and an OA21x2 over an OR4x1 and an OR5x1. Those decode the
``CTRL`` data word from the ports and the registers' outputs rather than from their next values,
so the ECO's cells map to the function and not gate for gate. Sign-off's ``equiv``
proves the ECO netlist register by register against that synthesis, and ``rtl`` against the RTL.

Trials
------

The first trial let the ECO stage's repair work on the whole block. The change's own wire estimate
read -31.5 ps of hold at ``in_ready_q`` (flow, fast corner), and hold repair with the stage's 5 ps
margin then also buffered ``dbg_in_data[13]``, whose hold at that corner was under the margin and
which the change does not reach. Its Liberty view moved by up to 86.4 ps there. Sign-off passed
every check except ``frozen``, whose exception for fill cells matched nothing, since the refill
named every fill cell as before. The exception was dropped.

Since commit 66cd03e the stage holds every net whose pins the change left alone while repair runs.
The second trial::

    ECO change: 5 cells and 5 nets added, D of u_debug_link.in_ready_q$_SDFFE_PP0P_ moved to eco_s10_in_ready_next
    ECO: 51986 nets that the change did not touch are held from repair
    ECO: after the change, BC worst setup 222.6 ps, worst hold -31.5 ps
    ECO: 18 nets changed, their wires removed, at 163 s
    ECO: repair, round 1, route of 18 nets took 170 s, 0 violations
    ECO: check of (99460, 280, 130250, 31070) found 0 violations on this round's nets and 10 elsewhere
    ECO: after, WC worst setup 33.2 ps, worst hold 27.1 ps
    ECO: after, BC worst setup 222.6 ps, worst hold 4.7 ps
    ECO: took 829 s

Repair added one hold buffer (``hold14940``, HB4xp67) at the input of the room buffer, on the
change's own net. The router's three rounds ended with no violation on the changed nets. The ten
pairs elsewhere are those that the block's first route left and sign-off does not count (runs
full-14). Sign-off of that database, with the bench of this release and ``[frozen]`` against full-20's
database, ended ``SIGNOFF PASS trenc: 30 passed; not applicable: lock, antenna, rebuilt, levels``
(``lock`` is not applicable away from the lock folder).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - full-20 (Release 1.0.1)
     - second trial
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 6, 0, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 20
   * - setup at SS, hold at FF (sign-off)
     - +33.2, +5.2 ps
     - +33.2, +5.2 ps
   * - registers proved (``equiv``, ``rtl``)
     -
     - 7,238 and 7,247 next states
   * - gate-level simulation
     - 24 of 24
     - 24 of 24 (with bench run toggle_full in the stall run)
   * - router violations, LVS opens and shorts
     - 0
     - 0

Through the new cells the worst setup path at SS runs from ``occupied_q[14]`` to ``in_ready_q``
with 557.8 ps of slack, and the worst hold path at FF from ``in_ready_q`` back to itself with
+44.9 ps (``make eco-paths``).
