release-03: the release run of Release 1.1
==========================================

Release 1.1 is commit 66cd03e and the records that follow it. Its release run is ``make signoff
NUM_CORES=7 SIGNOFF_ARGS=--record`` on a fresh clone of main beside the lock folder, with an empty
``build/``, followed by ``signoff run signoff/trenc.toml --release`` and ``make readback`` on the
same build. ``make signoff`` rebuilt Release 1.0.1 from commit 983956d under ``build/base/`` at
seven threads, found its final DEF and netlist equal to ``eco/release-1.0.1.md5``, synthesized the
new RTL, ran the ECO on Release 1.0.1's final database, and wrote the hand-off views, the paths
through the new cells, the sign-off and the own checks. It took 3 h 02 min.

The clone was made at commit c844e26. Commit 66cd03e, which changes only ``flow/eco.tcl`` (repair
held to the nets that the change touched) and adds ``eco/compare_views.py``, was pulled into it
while Release 1.0.1 was being rebuilt, 30 minutes in and two hours before the ECO stage first read
either file. The build is therefore that of 66cd03e from an empty folder, and the summary names
that commit::

    signoff: commit 66cd03e
    signoff run: SIGNOFF PASS trenc: 30 passed; not applicable: antenna, rebuilt, levels, record
    own check scan-flush: PASS
    own check reset-x: PASS
    own check clock-report: PASS
    own check final-report: PASS

    signoff run signoff/trenc.toml --release
    SIGNOFF PASS trenc: 31 passed; not applicable: antenna, rebuilt, levels

``lock`` and ``frozen`` were judged and passed in both, and ``record`` in the second, against the
``runs/signoff.csv`` that the first wrote. ``make readback`` on the hand-off views, which are built from the ECO database, ended ``readback: PASS``.

The ECO
-------

The stage's log on Release 1.0.1's database::

    ECO change: 5 cells and 5 nets added, D of u_debug_link.in_ready_q$_SDFFE_PP0P_ moved to eco_s10_in_ready_next
    ECO: 51986 nets that the change did not touch are held from repair
    ECO: after the change, BC worst setup 222.6 ps, worst hold -31.5 ps
    ECO: 18 nets changed, their wires removed, at 162 s
    ECO: repair, round 1, route of 18 nets took 132 s, 0 violations
    ECO: check of (69820, -860, 148490, 97190) found 4 violations on this round's nets and 317 elsewhere
    ECO: repair, round 2, route of 2 nets took 89 s, 0 violations
    ECO: check of (76090, 280, 135950, 96620) found 5 violations on this round's nets and 242 elsewhere
    ECO: repair, round 3, route of 2 nets took 64 s, 0 violations
    ECO: check of (99460, 280, 130250, 31070) found 0 violations on this round's nets and 10 elsewhere
    ECO: after, WC worst setup 33.2 ps, worst hold 27.1 ps
    ECO: after, BC worst setup 222.6 ps, worst hold 4.7 ps
    ECO: took 693 s

It repeated the second trial of eco-06 line for line, apart from the boxes of the checks and the
times. The cells and how they map to the new RTL's synthesis are given there. Hold repair added
one HB4xp67 at the input of the room buffer, on the change's own net. The ten pairs "elsewhere" in
the last check are those that the block's first route left, which sign-off does not count.

Sign-off of the ECO
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Release 1.0.1 (run full-21)
     - Release 1.1 (this run)
   * - ``frozen``: ports, pins, pin order, outline, placement, clock tree
     -
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 6, 0, 0, 0
   * - nets rerouted
     -
     - 20
   * - router violations, LVS shorts and opens, DRC markers judged
     - 0
     - 0
   * - ``equiv`` (against the new RTL's synthesis)
     - 7,238 of 7,238 next states
     - 7,238 of 7,238 next states, 100 of 100 outputs
   * - ``rtl``
     - passed
     - 7,247 of 7,247 next states
   * - gate-level simulation, both netlists, four starts
     - 24 of 24
     - 24 of 24, the stall run with bench run toggle_full
   * - cells after synthesis, placed cells
     - 44,746, 51,481
     - 44,708, 51,487
   * - wire
     - 446,647 um
     - 446,880 um (+0.05%)
   * - power on the workload, IR drop
     - 105.2 mW, 0.92%
     - 105.2 mW, 0.92%

The synthesized netlist has 38 cells fewer, because a synthesis of the new RTL is a new run of
ABC. It serves only as the netlist that ``equiv`` proves the layout against. No figure of the
released block got worse by more than the record's 2%.

Timing in each mode and corner (sign-off, worst slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - check
     - Release 1.0.1
     - Release 1.1
     - worst path in Release 1.1
   * - setup, ``func``, SS / TT / FF
     - +33.2 / +186.5 / +223.8
     - +33.2 / +186.5 / +223.8
     - in ``u_dictionary`` at SS, as before
   * - hold, ``func``, SS / TT / FF
     - +35.6 / +16.8 / +5.2
     - +35.6 / +16.8 / +5.2
     - ``u_timestamp`` synchronizer scan path at SS, ``u_dictionary.valid_bits`` at TT and FF
   * - setup, ``shift``, SS / TT / FF
     - +1,636.5 / +1,834.0 / +1,943.3
     - +1,636.5 / +1,834.0 / +1,943.3
     - ``trc_ready`` into the packetizer
   * - hold, ``shift``, SS / TT / FF
     - +35.6 / +16.8 / +5.2
     - +35.6 / +16.8 / +5.2
     - as in ``func``

Paths through the new cells (``make eco-paths``, hand-off SPEF)::

    mode func at SS
    ECO paths: eco_s10_ready_gate     max slack   557.8 ps from u_segment_queue.occupied_q[14]$_SDFF_PP0_/QN to u_debug_link.in_ready_q$_SDFFE_PP0P_/D
    ECO paths: eco_s10_address_or     max slack  1941.1 ps from dbg_in_valid to u_debug_link.in_ready_q$_SDFFE_PP0P_/D
    mode func at FF
    ECO paths: eco_s10_ready_gate     min slack    44.9 ps from u_debug_link.in_ready_q$_SDFFE_PP0P_/QN to u_debug_link.in_ready_q$_SDFFE_PP0P_/D
    ECO paths: eco_s10_release_or     min slack    70.3 ps from u_debug_link.address_q[2]$_DFFE_PP_/QN to u_debug_link.in_ready_q$_SDFFE_PP0P_/D
    ECO paths: eco_s10_room_buffer    min slack   123.8 ps from u_segment_queue.occupied_q[14]$_SDFF_PP0_/QN to u_debug_link.in_ready_q$_SDFFE_PP0P_/D

The worst of them keep hundreds of ps of setup and 44.9 ps of hold, so none is near the block's
worst paths. In the Liberty views only the debug link's inputs moved by more than 1 ps
(``eco/compare_views.py`` on the views of full-21 and this run): at SS the setup time of
``dbg_in_data[31]`` grew by up to 67.6 ps and that of ``dbg_in_data[3]`` by up to 54.4 ps, and the
hold time of ``dbg_out_ready`` by 19.9 ps. doc/integration.rst gives the figures.

Not checked
-----------

- The new RTL has not been implemented from synthesis; ``make finish`` would do it.
- Resets during a held ``CTRL`` write are not run in the bench (design review H4).
