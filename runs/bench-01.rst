bench-01: test mode capture, counter saturation and the rate at the reset configuration
========================================================================================

The bench gained three checks, written from the specification without changing the RTL. The
figures come from ``signoff run signoff/trenc.toml --only bench,coverage,mutants,gatesim`` with
this bench, the gate-level runs on the netlists of full-07.

Test mode capture
-----------------

Mutant 7 ties the timestamp clock mux to ``clk_ts``, which only test mode can see. Run
``poweron`` now starts with scan capture cycles: the resets are held, ``clk_ts`` is stopped,
``test_mode`` is high for seven ``clk_core`` edges and ``ts_gray`` changes at every edge. Every
sync sent while ``clk_ts`` is still stopped must carry the value taken at the last core edge. On
an RTL copy with the mux's ``clk_core`` input tied to 0 the run fails (timestamp ``...d919``,
expected ``...d920``), and mutant 7 is caught by ``test=poweron``.

Counter saturation
------------------

Run ``workload`` closes 65,836 segments with ``SYNC_PERIOD`` 0, then writes 65,535 while
idle. The bench expects the sync pattern on the bus while still idle and exactly one periodic
sync after more than 65,535 segments. It passes on the RTL (the sync follows 65,843 segments).
Two RTL copies whose counter wraps, at every close or at two closes in one cycle only, fail
with ``no sync pattern sent while idle`` and ``0 periodic syncs after more than 65,535
segments, expected 1``. The two branches that coverage had missed were these saturation arms.

The rate at the reset configuration
-----------------------------------

``FIGURE retire_branches_per_cycle`` was measured with periodic syncs off. It is now measured
with ``SYNC_PERIOD`` at its reset value of 256, on a loop of four conditional branches and a
return, which asks 0.8 segments and 0.003 syncs a cycle and so stays within the specification's
sustained-rate rule. The bench fails below 3.999. The loop that closes one segment every cycle,
with periodic syncs on, is printed as ``FIGURE retire_branches_per_cycle_one_segment`` and held
by the sign-off configuration to the specification's 256/257 of four (3.984).

That figure is missed. The packetizer takes no record in the ``clk_trc`` cycles in which it
writes the END code and the two beats of ones ahead of a sync. With one segment per core cycle,
records arrive at its full intake of two per ``clk_trc`` cycle, so the loss is never made up.
The reservation count of the recent-path buffer climbs about 8 per sync and reaches 253 after
roughly 8,000 cycles. From then on the buffer's issue grant drops 14 cycles in every 514, and
144 of every 4,112 core cycles are stalled. The specification's figure holds only for the
first 8,000 cycles or so, before the buffer fills. Reaching it needs a packetizer that takes
more than two records in a ``clk_trc`` cycle after a sync, which is an RTL change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``retire_branches_per_cycle``
     - 4.000, ``SYNC_PERIOD`` 0
     - 4.000, ``SYNC_PERIOD`` 256
   * - ``retire_branches_per_cycle_no_sync``
     - not printed
     - 4.000
   * - ``retire_branches_per_cycle_one_segment``
     - not printed
     - 3.860, against 3.984 (missed)
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 100%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Survivors
---------

Mutant 16 does not clear the dictionary pointer at ``rst_core``. It is equivalent at the ports.
After a core reset the path builder is anchoring and the queue and stages 5 to 7 are empty. Only
END markers can come before the anchor SYNC, and END makes no lookup and uses no pointer. The
anchor SYNC's flush clears every pointer at the edge after its decision, and the two decisions
that read the pointer before that edge count from 0 through the stage-6 correction
(*Towanda-TRENC Specification*, section Pending inserts). No pointer value from before the reset
is used. A formal proof would need the anchor state and the queue order and was not run.

Mutant 23 also loads the response register at a write's command word. *Towanda-TRENC Ports and
Registers*, section Debug link, defines ``dbg_out_data`` only at an edge that takes a response.
The mutant changes it only between the command word and the data word, while ``dbg_out_valid``
is 0, and the data word reloads it at the edge that raises ``dbg_out_valid``.

Mutant 108 runs the phase counter 1, 0, 3, 2. It swaps codes 0 and 2, and the counter drives only
``phase[0]`` and ``phase == 3``, which cannot tell them apart. After a load of 1 the enables agree
for ever, and they differ only before the first load, from a start of 0 or 2.
*Towanda-TRENC Specification*, section Resets, requires ``div_phase`` to be sampled high before
any reset's minimum time begins, and nothing is defined before the resets act.
