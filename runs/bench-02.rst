bench-02: one segment a cycle at 256/257 of four
================================================

The one-segment loop of bench run ``workload`` (three conditional branches and a return, one
segment every core cycle, ``SYNC_PERIOD`` 256) ran at 3.860 branches a cycle against the
specification's 256/257 of four (run bench-01). That miss is the reason for this RTL change,
made after the freeze. The figures below come from ``make bench`` and from ``signoff run
signoff/trenc.toml --only design,bench,mutants,coverage`` at commit 116bba1, whose RTL is that of
0e09145. The layout runs are full-16 to full-18 (runs full-16).

Cause
-----

A trace of the packetizer and the buffer around each sync showed two losses.

- The packetizer took no record in the cycles of the END with the partial beat, a spilled END
  beat (61 to 63 bits in the partial beat) and the two beats of ones. The buffer offers at most two
  records a ``clk_trc`` cycle, which is exactly the dictionary's rate in this loop, so a refused
  row was never made up. The buffer's backlog grew at every sync (about 8 records, run bench-01)
  until the reservation count reached 256 and the queue held the core.
- With that fixed, the segment queue lost one decision in every run of stalls (3.981).
  ``rt_stall_req`` rose at 5 entries and stayed 1 for five cycles, because the first group held
  back is missing from the writes four cycles later. The five missing writes emptied the queue,
  and the dictionary found it empty for one cycle::

    DBG 17729 occ=0000000000011111 issue_ok=1 issue=1 stall=1 wv=00 kind=01
    DBG 17733 occ=0000000000000001 issue_ok=1 issue=1 stall=0 wv=00 kind=00
    DBG 17734 occ=0000000000000000 issue_ok=1 issue=0 stall=0 wv=01 kind=00

Fix
---

- The packetizer takes a SYNC together with the other record of its pair. The bits ahead of the
  SYNC, closed by the END, the two beats of ones and the first body beat become up to five
  prefix beats ahead of the accumulator. The accumulator starts again with the other 52 bits of
  the body and goes on taking records while they fit in its 192 bits. The stream is unchanged bit
  for bit, and the bench's decoder checks every run.
- The segment queue's stall request counts its own last four stall cycles as writes that will
  not arrive. Each sync then costs one stall cycle, and the queue keeps its 16 entries and its
  bound (specification, section Stall threshold).
- The bench measures the loop over 40 sync periods and checks the figure from both sides,
  within one stall cycle of 256/257 of four. On an RTL copy with a plain threshold the run fails
  (``accepted 3.9805 branches a cycle, below 256/257 of four``).
- ``dbg_out_data`` changes only at an edge at which ``dbg_out_valid`` rises. The RTL already did
  so. The interface now says it and the bench asserts it, which catches the mutant that loads
  the response register at a write's command word.

Two designs were dropped on the way. A queue of ten encoded packets in the packetizer met the
figure, but synthesis gave 50,406 cells and 10,358 um2 (8,739 um2 before). A segment queue of 17
entries with a threshold of 6 met it too (commit 37ea147), but it cost 1,454 cells, and with it
the first global route overflowed at the buffer macros' corners in runs full-16 and full-17.

The change was read against the specification and the requirements three times (the packet
queue, the final packetizer, the stall request). The findings that were taken up are design
review rows S8 and S9, the specification's corrections (the limit of the claim at 192 bits, the
reset unit, the sync alignment proof, the stall request and its bound) and the two-sided figure
check. Row S10, an older overflow of the segment queue after repeated disables while the trace
bus is stopped, was found by reasoning and stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - before (bench-01)
     - after
   * - ``retire_branches_per_cycle_one_segment``
     - 3.860
     - 3.984 (40,960 branches in 10,280 cycles, 40 stall cycles)
   * - ``retire_branches_per_cycle``, ``trace_beats_per_cycle``
     - 4.000, 1.000
     - 4.000, 1.000
   * - cells by unit (``make cells``): packetizer, segment queue, all
     - 10,557, 13,194, 37,852
     - 12,169, 12,400, 38,645 (the 17-entry queue had 14,648)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20 (another draw)

Survivors and what was not done
-------------------------------

Mutant 16 is the one of bench-01 (the dictionary pointer not cleared at ``rst_core``), with the
same argument.

Mutants 12, 14 and 29 are new in this draw. Mutants 12 and 14 act on the valid bits of the
dictionary after an insert. Mutant 12 can mark way 6 valid over a stale entry, and mutant 14
marks way 0 of set 17 valid, which the first insert after a flush writes anyway, so 14 is
probably equivalent (not proved). Bench run ``random`` has a phase for the stale case (every
set filled, flushed, one insert, then ways 7 and 6 repeated). An RTL copy that ORs way 6 into
every valid update is caught there (``INDEX 784 names an empty way``), but the tool's mutant 12
passes the same run, and why was not found. Mutant 29 holds bit 1 of the set index at 0 in the
segment queue's slot for the path builder's first close. No test reaches it yet. All three stay
listed as survivors.

Timing of the new packetizer paths is judged only in the layout runs.
