ECO 07: the enable that waits for queue room, on Release 1.1's database
=======================================================================

This is the trial of Release 1.2's change on the routed database of Release 1.1, the build of
run release-03. ``make signoff NUM_CORES=7`` ran in a copy of the tree at commit 7ce0d74 whose
``build/base`` pointed at that build, so ``make release`` found Release 1.1 equal to the released
one by ``eco/release-1.1.md5`` and went straight to the ECO. The bench in that copy was still
Release 1.1's, so its bench, coverage, mutant and gate-level checks failed on the ``stall`` run as
expected. They were run again on the tree of commit 1fc1bd2, with the layout of this trial, and
passed (see below).

The change
----------

A synthesis of the new RTL maps the core-side enable's next value to an OA21 and an inverter::

    u_path_builder.status_enabled  D = OA21x2(A1 = INVx1(QN of status_enabled),
                                          A2 = QN of u_segment_queue.occupied_q[14],
                                          B  = AND3x1(CTRL.enable, ~rst_core, ~rst_dbg_core))

The register is named after the port it drives, ``status_enabled``, and is ``retire_enable_q`` in
the RTL. In the released layout the AND3 output reaches the register's D pin through a buffered
wire from the debug link. ``eco/enable_room.tcl`` finds every object by name or by its pins, and:

- puts the D pin of ``in_ready_q`` back on the link's own next value (the B input of
  ``eco_s10_ready_gate``), which is the debug link of Release 1.0.1;
- removes Release 1.1's five ``eco_s10`` cells and ``hold14940``, the hold buffer that the last
  ECO put between ``occupied_q[14]`` and the room buffer, and the nets that only they joined;
- adds ``eco_s12_enable_inv`` (INVx1, the synthesis's inverter) on the register's QN and
  ``eco_s12_enable_gate`` (OA21x2, the synthesis's OA21) between the buffered old next value and
  the D pin, both beside the register at (87.05, 89.10) um, about 15 um from ``occupied_q[14]``,
  so the room net needs no buffer.

::

    ECO change: D of u_debug_link.in_ready_q$_SDFFE_PP0P_ back on _11758_, removed eco_s10_ready_gate, eco_s10_release_or, eco_s10_address_or, eco_s10_write_nand, eco_s10_room_buffer, hold14940
    ECO change: next enable on net13347, enable low on _02609_, queue room on _06222_
    ECO change: 2 cells and 2 nets added, D of u_path_builder.status_enabled$_SDFF_PP0_ moved to eco_s12_enable_next
    ECO: 51984 nets that the change did not touch are held from repair
    ECO: after the change, WC worst setup 33.2 ps, worst hold 27.1 ps
    ECO: after the change, BC worst setup 222.6 ps, worst hold 4.7 ps
    ECO: 16 nets changed, their wires removed, at 147 s
    ECO: repair, round 1, route of 16 nets took 106 s, 0 violations
    ECO: check of (69820, -860, 148490, 101180) found 9 violations on this round's nets and 327 elsewhere
    ECO: repair, round 2, route of 6 nets took 123 s, 0 violations
    ECO: check of (69820, 58420, 116000, 101180) found 1 violations on this round's nets and 82 elsewhere
    ECO: repair, round 3, route of 2 nets took 74 s, 0 violations
    ECO: check of (79510, 80080, 97190, 92630) found 0 violations on this round's nets and 0 elsewhere
    ECO: after, WC worst setup 33.0 ps, worst hold 26.8 ps
    ECO: after, BC worst setup 222.6 ps, worst hold 4.9 ps

Nothing missed after the change, so the stage repaired nothing. The "violations elsewhere" are
the checker's pairs that runs route-check-01 classifies, and the stage counts only those with a
net of its round.

Sign-off
--------

``signoff run signoff/trenc.toml`` in the copy: every check passed but the four that run the old
bench (lock is not applicable there, with no lock folder beside the copy)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 6 changes
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF FAIL trenc (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels

On the same layout, with the bench of commit 1fc1bd2 (``--only bench,coverage,mutants,gatesim``)::

    PASS  coverage     4 of 4 items passed, 321 s
    PASS  bench        17 of 17 items passed, 330 s
    PASS  gatesim      26 of 26 items passed, 357 s
    PASS  mutants      2 of 2 items passed, 473 s

The own checks (scan flush, reset-x, clock report, final report) passed.

.. list-table:: ``frozen`` against Release 1.1
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 2, 6, 0, 0
   * - nets rerouted
     - 26 (16 that the edit changed, the rest rerouted by the stage's second and third rounds)
   * - router violations on the changed nets
     - 0 after round 3
   * - LVS, DRC
     - pass, pass

Timing in each mode and corner (sign-off, worst slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - check
     - Release 1.1 (release-03)
     - this trial
     - worst path
   * - setup, ``func``, SS / TT / FF
     - +33.2 / +186.5 / +223.8
     - +33.0 / +186.5 / +224.4
     - ``key_q[52]`` to ``pending_select[0][11]`` in ``u_dictionary`` at SS, as before
   * - hold, ``func``, SS / TT / FF
     - +35.6 / +16.8 / +5.2
     - +35.6 / +16.8 / +5.2
     - unchanged
   * - setup, ``shift``, SS / TT / FF
     - +1,636.5 / +1,834.0 / +1,943.3
     - +1,636.5 / +1,834.0 / +1,943.3
     - unchanged
   * - hold, ``shift``, SS / TT / FF
     - +35.6 / +16.8 / +5.2
     - +35.6 / +16.8 / +5.2
     - unchanged

The worst setup path at SS is the same path with 0.25 ps less slack. The ECO touched none of its
cells. The load on the output of ``wire13938`` reads 22.5622 fF against 22.4777 fF, which adds
0.3 ps at ``wire13937``. A rerouted wire beside that net is the likely cause; which one was not
traced. That is 0.75% of the slack, inside the record's 2%.

Paths through the new cells (``make eco-paths``, hand-off SPEF):

.. list-table::
   :header-rows: 1

   * - cell
     - worst setup
     - worst hold
   * - ``eco_s12_enable_gate``
     - +528.8 ps (SS, ``func``), from the core reset synchronizer
     - +48.6 ps (FF, ``func``) from ``occupied_q[14]``; +25.1 ps (FF, ``shift``) from ``cfg_enable``
   * - ``eco_s12_enable_inv``
     - +912.6 ps (SS, ``func``), the register's own loop
     - +49.4 ps (FF, ``func``), the same loop

The path from ``cfg_enable`` is the one that Release 1.1 already had, now one gate longer.

The Liberty views move back to Release 1.0.1's. Against Release 1.1's views (run release-03),
18 tables at SS and 12 at FF moved by more than 1 ps, all at the debug link's inputs, the largest
the setup of ``dbg_in_data[31]`` (67.5 ps at SS), ``dbg_in_data[3]`` (54.2 ps) and the hold of
``dbg_out_ready`` (19.9 ps). Against Release 1.0.1's views (run release-02), no table moved by
more than 1 ps at either corner (``eco/compare_views.py OLD NEW 1``). The clock report gives the
skew between ``clk_core`` and ``clk_dbg`` at exchanging flops as 13.7 ps at SS, as in run
full-19.

Not checked here
----------------

- The release run, which rebuilds both earlier releases from their commits, is a separate run.
- The router checker's pairs outside the changed nets are not counted by the stage; runs
  route-check-01 gives what they are.
